# Synthesis of one level, run by make: gatesyn tools/synth.tcl LEVEL OUT_DIR
# Sources, libraries and cells to avoid come from the environment (see flow.mk).

lassign $argv level out_dir
file mkdir $out_dir $out_dir/reports

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set_thread_count $::env(SYNTH_THREADS)

# Libraries: the slow corner's cells first, since the first sets the units
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use -quiet [env_list SYNTH_DONT_USE]

# Sources; a hardened partition stays an instance
set blackboxes {}
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend blackboxes -blackbox $box
}
# The grade's define, where there is one, goes to every file
set defines {}
foreach define [env_list SYNTH_DEFINES] {
  lappend defines -define $define
}
read_rtl -top $level {*}$blackboxes {*}$defines [env_list SYNTH_RTL]

# Registers keep their names and values so that the equivalence and sign-off
# checks can pair them with the RTL, constant and equal ones included.
set_reset_inputs $::env(SYNTH_RESET)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints, with the helper that sign-off supplies for port budgets
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates of the RTL stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v
write_register_record $out_dir/reports/registers.tsv

# Reports
set cells [llength [get_cells *]]
set buffers [llength [get_cells -filter "is_buffer == 1" *]]
set registers 0
foreach cell [all_registers -cells] {
  if {![string is true [get_property $cell is_macro]]} {
    incr registers
  }
}
set area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
set summary [open $out_dir/reports/summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "registers $registers"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary

report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 -digits 3 > $out_dir/reports/timing.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_check_types -violators > $out_dir/reports/electrical.txt
report_self_check > $out_dir/reports/self_check.txt
