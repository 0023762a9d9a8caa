# Spare pool of the top, for changes in metal only, read by flow/spares.tcl

# Cell types of a cluster
# The gates follow the top's own logic (a22oi, inv, nand2, o21ai, nor2 and
# a21oi are its six commonest) and ECO 1's cells, with the mux, an XOR or
# XNOR and a NOR3 or NAND3 in turn, and a buffer of drive 4 for a repair on
# a new net. ECO 1's or4, nor4 and nor3 cells are made of NOR2s, and its
# nand2b, nor2b and extra a22oi cells take a mux each, so a column region of
# 12 gates a cluster (96) could not hold ECO 1's 83 gates; with a second NOR2
# and the three-input gates it holds 112, and ECO 1 fits. Every input is
# tied, outputs are open.
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_flop_data_pin D
set spare_flop_reset_pin RESET_B
set spare_gates {
  sg13g2_a22oi_1 2
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_nor3_1 1
  sg13g2_buf_4 1
}
# Every other cluster takes an XNOR and a NAND3 in place of the XOR and NOR3
set spare_gate_swaps {sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_nor3_1 sg13g2_nand3_1}

# Inputs of these cells go to a tie-high cell, all others to a tie-low cell,
# so that each cluster has both; a tie cell drives at most eight inputs, the
# library's fanout limit
set spare_tied_high {sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_o21ai_1}
set spare_tie_loads 8
set spare_diode_cell sg13g2_antennanp

# Regions
# Each entry: name, how its anchors are found, the anchors' objects,
# clusters and flops per cluster. The column regions hold 12 flops and 112
# gates each, enough for a change of ECO 1's size (11 flops, 83 gates) in
# one region, and each north-channel region about a quarter.
#   modules: the median place of each module's flops, in turn
#   pin_edges: along the channel between the memories' facing pin edges
#   partition: the top's flops that drive the partition's inputs
#     (broadcast copies) and that capture its outputs (readout capture)
set spare_regions {
  {north modules {u_decode u_ingress u_sequencer u_peak} {2 1 2 1 2 1 2 1}}
  {memories pin_edges {} {2 1 2 1 2 1 2 1}}
  {south modules {u_refine u_egress} {2 1 2 1 2 1 2 1}}
  {channel0 partition u_corr0 {2 1}}
  {channel1 partition u_corr1 {2 1}}
  {channel2 partition u_corr2 {2 1}}
  {channel3 partition u_corr3 {2 1}}
}

# Antenna diodes: one a cluster in the column, and in the north channel one
# for every tied input, since a partition output could drive any of them
set spare_diodes {north 1 memories 1 south 1 channel0 inputs channel1 inputs channel2 inputs channel3 inputs}

# Clusters of a region sit apart by this much around their anchors (um)
set spare_cluster_spacing 40.0
set spare_row_width 36.0
