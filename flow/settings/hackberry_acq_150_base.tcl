# Top level of the 150 MHz grade with its spare pool: the grade's settings,
# then those of the pool
source [file join [file dirname [info script]] hackberry_acq_150.tcl]
source [file join [file dirname [info script]] spare_pool.tcl]

# Margins from the timing correlation (make SPEED=150
# timing-correlation). With the grade's 0.3 ns the flow read up to 0.48 ns
# more setup slack than the lower of sign-off and flat timing, at a data pin
# of u_cand's memory, and 0.49 ns then left u_refine.cand_freq3[23] at
# -0.147 ns after global route. The second layout's table asked for 0.42 ns
# of setup and 0.08 ns of hold margin, which the final layout's table
# confirmed. With the host copy of the bests the top met 0.42 ns in the flow
# and missed sign-off by 0.006 ns on a broadcast copy's wire to u_corr0,
# where a weak inverter drives 160 fF, so the setup margin is 0.6 ns.
set setup_margin 0.6
set hold_margin 0.08

# Placement density. The top's 624 flops of the host copy of the bests went
# into the column between the memories, where a global route at 0.55
# overflowed by 1,538 tracks.
set place_density 0.50
