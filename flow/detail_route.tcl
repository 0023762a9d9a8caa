# Detailed route, then timing repair on extracted wires
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Estimates miss the routed clock by tenths of a nanosecond, which the
# memories' long input hold cannot absorb, so hold and setup are repaired
# again on extracted wires, with rerouting of what changed (the procedure
# of tools/routed_repair.tcl).
source [file join $flow_dir .. tools routed_repair.tcl]
memory_hold_margin 1
repair_on_routed_wires $setup_margin $hold_margin $design_margin $::env(STAGE_OUT).drc.rpt
memory_hold_margin 0
timing_line "detailed route"

# Antennas on the routed wires
# Sign-off counts a memory pin's own Metal2 shape into the net's ratio, about
# 90 of the 200 allowed, which the router's check leaves out. So nets are
# repaired once more on their routed wires, to the lower ratio set here.
if {[info exists routed_antenna_margin]} {
  repair_antennas $antenna_cell -ratio_margin $routed_antenna_margin
  global_connect
  detailed_placement
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
  timing_line "antenna repair"
}

check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

# Routing must end clean
set report [open $::env(STAGE_OUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detailed route: $violations DRC violations"
if {$violations > 0} {
  error "detailed routing left $violations DRC violations"
}
save_stage
