# Setup and hold slack of every timed endpoint of a routed level
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}

# The flow's own extraction, which final.tcl writes beside the database
set spef [file rootname $::env(STAGE_IN)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Worst path to each endpoint over every path group. A list as long as the
# limit may have been cut short, so it stops the script.
proc endpoint_rows {corner side} {
  set limit 1000000
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count $limit -endpoint_path_count 1]
  if {[llength $ends] >= $limit} {
    error "more than $limit endpoints at $corner $side"
  }
  set worst [dict create]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      dict set worst $pin [list $slack [$end check_role] [get_full_name [$end startpoint]]]
    }
  }
  set rows {}
  dict for {pin entry} $worst {
    lassign $entry slack role start
    lappend rows [join [list $corner $side $role [format %.4f $slack] $pin $start] \t]
  }
  return $rows
}

set out [open $::env(STAGE_OUT).tsv.part w]
puts $out [join {corner side check slack_ns endpoint startpoint} \t]
foreach corner {slow fast} {
  foreach side {max min} {
    set rows [endpoint_rows $corner $side]
    puts "$corner $side: [llength $rows] endpoints"
    puts $out [join $rows \n]
  }
}
close $out
file rename -force $::env(STAGE_OUT).tsv.part $::env(STAGE_OUT).tsv
timing_line "endpoint slacks"
