# Clock insertion and skew from propagated arrivals, and hold cell area
source [file join [file dirname [info script]] load_design.tcl]

set name [env_value CHECK_NAME]
set max_insertion [env_value CHECK_MAX_INSERTION_NS]
set max_skew [env_value CHECK_MAX_SKEW_NS]
set memories [env_value CHECK_MEMORY_CELLS "RM_IHPSG13_*"]
set blocks [env_value CHECK_BLOCK_CELL acq_corr]
set report [env_value CHECK_REPORT]
set misses {}
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

if {[catch {
  load_design
  read_mode_constraints [env_value CHECK_SDC]
} message]} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

# Sink groups: each memory and each block clock pin alone, and the flops of
# each partition instance and of the top
set sinks [clock_sinks]
if {[llength $sinks] == 0} {
  puts "CLOCK REPORT FAIL: no clock sinks"
  exit 1
}
set own [[ord::get_db_block] getName]
set group_of {}
set parent_of {}
foreach pin $sinks {
  set instance [$pin instance]
  set full [get_full_name $instance]
  set cell [get_property $instance ref_name]
  set parent [expr {[string first / $full] > 0 ? [lindex [split $full /] 0] : $own}]
  if {$cell eq $blocks} {
    dict set group_of $pin "$full clock pin"
  } elseif {[string match $memories $cell]} {
    dict set group_of $pin $full
    dict set parent_of $full $parent
  } else {
    dict set group_of $pin "$parent flops"
  }
}

say "clock report of $name: [llength $sinks] flop and memory clock pins, rising edge, propagated"
say "arrival = midway between early and late; insertion = latest late arrival; memory offset = arrival - its level's flop mean"
foreach corner $check_corners {
  set arrivals {}
  set late_all {}
  foreach pin $sinks {
    set times [clock_arrival $pin $corner]
    if {$times eq ""} {
      puts "CLOCK REPORT FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lassign $times early late
    dict lappend arrivals [dict get $group_of $pin] [expr {($early + $late) / 2.0}]
    lappend late_all $late
  }

  set means {}
  dict for {group values} $arrivals {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  say ""
  say "corner $corner"
  say [format "%-34s %6s %8s %8s %8s %8s %8s" group sinks first last mean skew offset]
  foreach group [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $group]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set offset ""
    if {[dict exists $parent_of $group] && [dict exists $means "[dict get $parent_of $group] flops"]} {
      set offset [format %8.3f [expr {[dict get $means $group] - [dict get $means "[dict get $parent_of $group] flops"]}]]
    }
    say [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f %8s" $group [llength $values] $first $last \
      [dict get $means $group] [expr {$last - $first}] $offset]
  }

  set everything [concat {*}[dict values $arrivals]]
  set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
  set insertion [tcl::mathfunc::max {*}$late_all]
  set verdict [expr {$insertion <= $max_insertion ? "met" : "MISSED"}]
  say [format "insertion %.3f ns, limit %.3f: %s" $insertion $max_insertion $verdict]
  if {$verdict ne "met"} {
    lappend misses "insertion $corner [format %.3f $insertion]"
  }
  if {$max_skew ne ""} {
    set verdict [expr {$skew <= $max_skew ? "met" : "MISSED"}]
    say [format "skew %.3f ns, limit %.3f: %s" $skew $max_skew $verdict]
    if {$verdict ne "met"} {
      lappend misses "skew $corner [format %.3f $skew]"
    }
  } else {
    say [format "skew %.3f ns, not judged at this level" $skew]
  }
}

# Hold cells: what hold repair inserted (named hold*) and every delay cell,
# as a share of the standard-cell area without fill and decap
set max_hold_share [env_value CHECK_MAX_HOLD_SHARE_PCT]
if {$max_hold_share ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match *fill* $master_name] || [string match *decap* $master_name]} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$instance getName]] || [string match [env_value CHECK_DELAY_CELLS "sg13g2_dlygate*"] $master_name]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
  set verdict [expr {$share < $max_hold_share ? "met" : "MISSED"}]
  say ""
  say [format "hold cells %d, %.0f um2 of %.0f um2 standard-cell area, %.2f %%, limit under %.1f %%: %s" \
    $hold_cells $hold_area $cell_area $share $max_hold_share $verdict]
  if {$verdict ne "met"} {
    lappend misses [format "hold cells %.2f%%" $share]
  }
}

set output [open $report w]
puts $output [join $lines \n]
close $output
if {[llength $misses] > 0} {
  puts "CLOCK REPORT FAIL: [join $misses {, }]"
  exit 1
}
puts "CLOCK REPORT PASS"
