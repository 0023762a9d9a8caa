# Correlator partition, 150 MHz grade: settings that differ from the
# partition's own (flow/settings/acq_corr.tcl), read after them

# Setup margin. Sign-off extracts the slow corner with 12% more capacitance
# than the flow's nominal rules. At 6.6667 ns, the first routed layout of the
# grade met by +0.157 ns in the flow and missed by -0.029 ns at sign-off, on
# the round shift from u_slot_ctrl.tag[7] to the lanes' rounded registers,
# where two small gates drive 150 and 175 fF: 0.33 ns or more between the
# two, more than the 0.3 ns that the flow keeps in hand.
set setup_margin 0.45
