# Correlator partition settings

# Floorplan
# The core holds the cells and memories at 52% utilization once routed:
# 265,621 um2 of cells (routed at RTL freeze) and four memories of
# 93,180 um2 over 1,227,621 um2. Its height fits 303 rows of 3.78 um and
# sets the top's 4:1 strip (see the top's settings); its width is 2,233
# sites of 0.48 um. The die adds the core ring of 0.96 um at the sides and
# one row at the bottom and the top.
set core_width 1071.84
set core_height 1145.34
set core_margin_x 0.96
set core_margin_y 3.78

# Memories, south to north: each facing pair shares the channel between
# its two members, and both members' pins face into it
set macro_halo 8.0
set pin_channel 80.0
set back_gap 20.0
set channel_mouth 16.0
set macro_stack {
  {*u_gr0*  MX}
  {*u_gr1*  R0}
  {*u_dl0*  MX}
  {*u_dl1*  R0}
}

# Pins: one group on the north edge, at the east end, which faces the
# column in the upright copies (the mirrored copies face it with their
# west end turned east): 355 um of edge for 82 pins at 4 um, ending 8 um
# short of the corner
set pin_layers {Metal3 Metal4}
set pin_spacing 4.0
set pin_groups {
  {north high -363 -8 {clk rst_n scan_en test_mode bc_* ro_* scan_in* scan_out*}}
}

# Power grid
set core_strap_pitch 75.6
set core_strap_width 2.2
set macro_strap_pitch 10.0
set macro_strap_width 2.0

# Scan
set scan_chains 4
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_split x

# Placement and routing
set signal_layers Metal1-Metal5
# Metal2 keeps 70% of its tracks: the wires of a memory pair's channel turn
# north and south in the gcell columns at the channel's ends, which the
# memories' edges already cut short
set routing_adjustments {Metal1 0.4 Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set place_density 0.50
set place_timing_driven 1
set capture_masters RM_IHPSG13_*
set port_path_prefixes {bc_ ro_}

# Longest wire that repair leaves unbuffered before global routing: no
# limit in the partition, whose nets are short
set max_wire_length 0

# Rounds of setup repair at global route: one, before the last design repair
set route_repair_rounds 1

# Clock tree and repair
set cts_cluster_size 8
set cts_max_skew 0.2
set cts_root_buffer sg13g2_buf_16
set cts_buffers {}
# Sign-off extracts the slow corner with 12% more capacitance than the
# flow's nominal rules, which took 0.26 ns off a partition path
set setup_margin 0.3
set hold_margin 0.05
set memory_hold_margin 0.1
set design_margin 15
set memory_clock_buffer sg13g2_buf_4

# Routing
set pin_diodes 1
set antenna_cell sg13g2_antennanp
set antenna_pin A
set antenna_margin 10
set routed_antenna_margin 45
set route_slack_floor -0.1
# No Metal1 clearance round the memories here: the pin channels' ends
# are at the global route's limit without it, and the partition's DRC has
# shown no wire near a memory's wide Metal1
set memory_metal1_clearance 0.0
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
