# Top level, metal-only base of the 150 MHz grade (release 1.3): the grade's
# settings, then those of the base
source [file join [file dirname [info script]] hackberry_acq_150.tcl]
source [file join [file dirname [info script]] spare_pool.tcl]

# Setup margin from the timing correlation of the first base layout, which
# kept the grade's 0.3 ns. Over the 200 endpoints with the lowest of
# sign-off's and flat timing's slack, the flow read up to 0.483 ns more setup
# slack at the slow corner (a data pin of u_cand's memory) and up to 0.043 ns
# more hold slack at the fast corner, which the 0.05 ns hold margin covers.
set setup_margin 0.49
