# Top level settings

# Floorplan
# The outline follows from the partition's abstract: the four copies in one
# row, 19.2 um of margin at the west and east ends, two plain channels of
# 30 um between the outer and inner copies, and the top's column between
# the inner copies; one row under the partitions and a channel of 79.38 um
# over them for the pin wires and the clock trunk. The strip is 4:1, so the
# column takes the width that is left; the floorplan stops if that is not
# between column_min and column_max.
set aspect_ratio 4.0
set core_margin_x 0.96
set core_margin_y 3.78
set partition_row_x 19.2
set partition_row_y 3.78
set partition_channel 30.0
set north_channel 79.38
set column_min 500.0
set column_max 600.0
set partitions {
  {u_corr0 R0}
  {u_corr1 R0}
  {u_corr2 MY}
  {u_corr3 MY}
}
set partition_halo 5.0
set pin_band 30.0

# Memories: one facing pair low in the column
# The top's logic then lies in one piece north of the pair, under the
# ingress, and only the egress wires pass the pair's sides, which are
# about 50 um wide.
set macro_halo 8.0
set pin_channel 60.0
set column_pair_centre 250.0
set macro_pair {
  {*u_sched*  MX}
  {*u_cand*   R0}
}

# Pins
set pin_layers {Metal3 Metal4}
set pin_spacing 2.0
# Ingress, reset and clock centred on the north edge, egress centred on the
# south edge, both over the column; scan on the short edges, level with the
# north channel, 7.5 to 77.5 um below the north edge
set pin_groups {
  {north centre -100 100 {clk rst_n in_valid in_ready in_type* in_data*}}
  {south centre -100 100 {out_valid out_ready out_type* out_data*}}
  {west high -77.5 -7.5 {scan_en test_mode scan_in*}}
  {east high -77.5 -7.5 {scan_out*}}
}

# Power grid
set core_strap_pitch 75.6
set core_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_width 2.2
set top_strap_offset 20.0
set macro_strap_pitch 10.0
set macro_strap_width 2.0

# Scan
set scan_chains 4
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_split y
set chain_west {u_corr0 u_corr1}
set chain_east {u_corr2 u_corr3}

# Placement and routing
set signal_layers Metal1-Metal5
# Metal2 keeps 80% of its tracks. The wires of the memory pair's channel
# turn north in the 60 um strips beside the pair, where the via stacks of a
# TopMetal1 strap also take a third of the vertical tracks. With the grown
# refinement logic those strips overflowed by 41 at 60% and by 13 at 70%,
# while Metal2 carries 18% of its tracks overall.
# Metal3 keeps 90%: the north channel over u_corr2's pin group carries
# every wire from the east pair to the column, and it overflowed by 44
# horizontal tracks there at 80% once repair added buffers
# Metal4 keeps 95% for the wires that pass the memory pair in its side
# strips on their way to the south pins
set routing_adjustments {Metal1 0.4 Metal2 0.2 Metal3 0.1 Metal4 0.05 Metal5 0.1}
set place_density 0.55
set place_timing_driven 1
set capture_masters RM_IHPSG13_*
set port_path_prefixes {in_ out_}
# Registers of the broadcast bus that global placement sets over the pins
# of the partition each drives
set broadcast_copies u_broadcast.*
set broadcast_copy_rows 4

# Longest wire that repair leaves unbuffered before global routing. The
# reset and broadcast nets run 1 to 2 mm along the north channel to the
# outer partitions, over the inner ones where no cell stands; repair
# otherwise piled up to nine repeaters in series at the column's corner,
# where the channel begins (-1.05 ns at global route), instead of spacing
# them along the wire
set max_wire_length 0

# Rounds of setup repair at global route. The last design repair rebuffers
# the reset tree against switching neighbours with single-drive buffers and
# took the recovery paths to an outer partition from +0.30 ns, as setup
# repair had left them, to -0.24 ns; a second round of setup repair follows it
set route_repair_rounds 2

# Clock tree and repair
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_root_buffer sg13g2_buf_16
# Only strong buffers, so the trunk along the north channel drives its
# 1.5 mm runs to the outer partitions with sharp edges
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
# The top's worst paths run into the partitions, which the flow times by
# their views and sign-off flat; the first full pass read +0.27 ns here and
# +0.83 ns at sign-off. A margin of 0.3 ns crowded the north channel (global
# route overflow 8 to 44) for nothing.
set setup_margin 0.05
set hold_margin 0.05
set memory_hold_margin 0.1
set design_margin 15
set memory_clock_buffer {}

# Routing
set pin_diodes 0
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 10
set route_slack_floor -0.1
set memory_metal1_clearance 0.3
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
