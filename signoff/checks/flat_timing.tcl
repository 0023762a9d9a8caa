# Setup and hold of the flat design across both levels, one mode and corner
source [file join [file dirname [info script]] load_design.tcl]

set name "[env_value CHECK_MODE] [env_value CHECK_CORNERS]"
if {[catch {
  load_design
  read_mode_constraints [env_value CHECK_SDC]
} message]} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set summary [format "flat %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
  $name $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary

# Worst endpoints of each side, for the report
sta::redirect_file_begin [env_value CHECK_REPORT]
puts $summary
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
check_setup -verbose
sta::redirect_file_end

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT TIMING FAIL: negative slack in $name"
  exit 1
}
puts "FLAT TIMING PASS"
