# Top level, 150 MHz grade: settings that differ from the top's own
# (flow/settings/hackberry_acq.tcl), read after them

# Setup margin. The 137.5 MHz top kept 0.05 ns in hand, which left small
# gates on long wires: in the grade's second layout the path from
# u_cand.read_data to u_refine.not_weaker met by +0.095 ns at sign-off but
# missed by -0.042 ns in flat timing, where a buf_1, an inv_1 and an o21ai_1
# each drive 75 to 93 fF. The top now keeps 0.3 ns, as the partition did at
# 137.5 MHz.
set setup_margin 0.3
