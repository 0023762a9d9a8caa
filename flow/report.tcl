# Placement report
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(STAGE_OUT).rpt

# Cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Congestion estimate
sta::redirect_file_begin $::env(STAGE_OUT).groute.log
global_route -allow_congestion -verbose
sta::redirect_file_end
set congestion {}
set in_table 0
set groute [open $::env(STAGE_OUT).groute.log]
while {[gets $groute line] >= 0} {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  }
  if {$in_table || [string match "*GRT-9011*" $line]} {
    lappend congestion $line
  }
  if {$in_table && [string match "Total*" $line]} {
    set in_table 0
  }
}
close $groute
estimate_parasitics -global_routing

sta::redirect_file_begin $report
puts "$level placed: slow corner, ideal clocks, 5% OCV, global-route parasitics"
puts [format "core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $core_area $cell_area $macro_area $utilization]
puts "setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts "hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
puts [join $congestion \n]
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
check_placement -verbose
sta::redirect_file_end
