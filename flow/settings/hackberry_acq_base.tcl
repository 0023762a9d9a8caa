# Top level, metal-only base of the 137.5 MHz grade (release 1.3): settings
# that differ from the top's own, read after them
source [file join [file dirname [info script]] spare_pool.tcl]

# Margins from the timing correlation of the first base layout, which kept
# the top's 0.05 ns. Over the 200 endpoints with the lowest of sign-off's and
# flat timing's slack, the flow read up to 0.404 ns more setup slack at the
# slow corner (u_peak's clock-gate enables among the worst) and
# up to 0.096 ns more hold slack at the fast corner (the ingress word
# registers behind in_data). The margins cover both.
set setup_margin 0.41
set hold_margin 0.1
