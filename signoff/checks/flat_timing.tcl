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

# Every endpoint's worst setup and hold slack for the timing correlation, one
# file a mode and corner in the folder that CHECK_ENDPOINTS_DIR names
set endpoints_dir [env_value CHECK_ENDPOINTS_DIR]
if {$endpoints_dir ne ""} {
  set endpoints_file [file join $endpoints_dir "[env_value CHECK_MODE]_[env_value CHECK_CORNERS].tsv"]
  if {[catch {
    set limit 1000000
    set rows {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1]
      if {[llength $ends] >= $limit} {
        error "more than $limit endpoints on the $side side"
      }
      set worst [dict create]
      foreach end $ends {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
          dict set worst $pin [list $slack [$end check_role] [get_full_name [$end startpoint]]]
        }
      }
      dict for {pin entry} $worst {
        lassign $entry slack role start
        lappend rows [join [list [env_value CHECK_CORNERS] $side $role [format %.4f $slack] $pin $start] \t]
      }
    }
    file mkdir $endpoints_dir
    set out [open $endpoints_file.part w]
    puts $out [join {corner side check slack_ns endpoint startpoint} \t]
    puts $out [join $rows \n]
    close $out
    file rename -force $endpoints_file.part $endpoints_file
  } message]} {
    puts "FLAT TIMING FAIL: endpoint slacks of $name not written: $message"
    exit 1
  }
  puts "endpoint slacks: [llength $rows] in $endpoints_file"
}

if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FLAT TIMING FAIL: negative slack in $name"
  exit 1
}
puts "FLAT TIMING PASS"
