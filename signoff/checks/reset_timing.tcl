# Timing of the reset's assertion at the top's memories
#
# The clocked reset clears the flops in front of the memories after a clock
# edge, and their outputs reach the memories' inputs through logic a few
# nanoseconds later. Static timing leaves the clear-to-output arcs out by
# default, so they are turned on here. The clears must hold at the edge where
# the reset asserts (hold at the fast corner, every input pin of both
# memories), and from the next edge on the synchronizer's last stage must
# keep A_MEN low whatever the clears do: with that flop at 0, A_MEN must be
# a constant 0. The last stage's own path to A_MEN is an ordinary one, which
# sign-off times.
source [file join [file dirname [info script]] load_design.tcl]

if {[catch {
  load_design
  read_mode_constraints [env_value CHECK_SDC]
} message]} {
  puts "RESET TIMING FAIL: $message"
  exit 1
}

sta::set_preset_clr_arcs_enabled 1

# a flop of the synchronizer, not the tie cell of its clear
proc synchronizer_flop {pattern} {
  set found {}
  foreach cell [get_cells -quiet -regexp $pattern] {
    if {[get_pins -quiet -of_objects $cell -filter "name == CLK"] ne ""} {
      lappend found $cell
    }
  }
  return $found
}

set start [synchronizer_flop {u_reset_sync\.stages\[1\].*}]
set macros [get_cells -quiet {u_sched.u_macro u_cand.u_macro}]
if {[llength $start] != 1 || [llength $macros] != 2} {
  puts "RESET TIMING FAIL: found [llength $start] last stage and [llength $macros] memories, not 1 and 2"
  exit 1
}
set ends [get_pins -of_objects $macros -filter "direction == input"]
set failed 0

sta::redirect_file_begin [env_value CHECK_REPORT]

# hold of the clears at the edge where the reset asserts
set paths [find_timing_paths -from $start -to $ends -through [get_pins -hierarchical */RESET_B] \
  -path_delay min -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "reset timing hold: no path from the synchronizer through a clear to a memory"
  set failed 1
} else {
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  set slack [sta::time_sta_ui [$worst slack]]
  puts [format "reset timing hold: %d memory pins, worst slack %.3f ns at %s" \
    [llength $paths] $slack [get_full_name [$worst pin]]]
  if {$slack < 0} {
    set failed 1
  }
  report_checks -from $start -to [$worst pin] -through [get_pins -hierarchical */RESET_B] \
    -path_delay min -digits 3
}

# A_MEN held low by the last stage
set_case_analysis 0 [get_pins -of_objects $start -filter "name == Q"]
foreach macro $macros {
  set pin [get_pins -of_objects $macro -filter "name == A_MEN"]
  set value [sta::pin_sim_logic_value $pin]
  puts "reset timing enable: [get_full_name $pin] is $value with the last stage at 0"
  if {$value ne "0"} {
    set failed 1
  }
}

sta::redirect_file_end

set report [open [env_value CHECK_REPORT]]
puts [read $report]
close $report
if {$failed} {
  puts "RESET TIMING FAIL"
  exit 1
}
puts "RESET TIMING PASS"
