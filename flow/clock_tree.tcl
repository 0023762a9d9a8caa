# Clock tree, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
open_stage {slow fast}

# Port buffers
# Registers at the ports would otherwise meet them with no cell between, and
# sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# Tree
# Memory clock pins are sinks of the register tree, with no early tap, so
# the memories are clocked level with the flops that launch into them and
# capture their read data. Leaves drive at most eight pins, the library's
# fanout limit on IHP, which also binds clock nets at sign-off.
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -root_buf $cts_root_buffer -apply_ndr none]
if {[llength $cts_buffers] > 0} {
  lappend tree_options -buf_list $cts_buffers
}
clock_tree_synthesis {*}$tree_options
report_cts

# Memory clock pins
# The tree gives each memory a leaf of its own, which arrives ahead of the
# flops' leaves. A buffer at each memory's clock pin brings it level with
# them.
if {$memory_clock_buffer ne ""} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $capture_masters [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_um [[$inst findITerm A_CLK] getBBox]] x y
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list [$inst getName]/A_CLK] \
      -location [list $x $y] -buffer_name ${name}_clock -net_name ${name}_clock
  }
}

# Port budgets now count from the propagated arrivals
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Slew and load, then setup
# Sign-off reads the slow corner with maximum RC, about a tenth above the
# flow's extraction, so slew and load keep a margin.
repair_design -slew_margin $design_margin -cap_margin $design_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

repair_hold

detailed_placement
check_placement -verbose

timing_line "clock tree"
report_clock_sinks

save_stage
