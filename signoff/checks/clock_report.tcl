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

# Sink groups
# Each memory and each block clock pin stands alone. The flops of the level
# and of each partition instance form one group, and with their memories a
# second one, whose insertion and skew are the instance's. The block clock
# pins of a level form a group of their own and are kept out of its skew,
# because each is only the root of the block's own tree.
set sinks [clock_sinks]
if {[llength $sinks] == 0} {
  puts "CLOCK REPORT FAIL: no clock sinks"
  exit 1
}
set own [[ord::get_db_block] getName]
set clock_ports [get_property [lindex [all_clocks] 0] sources]
set groups_of {}
set parent_of {}
set order {}
foreach pin $sinks {
  set instance [$pin instance]
  set full [get_full_name $instance]
  set cell [get_property $instance ref_name]
  set parent [expr {[string first / $full] > 0 ? [lindex [split $full /] 0] : $own}]
  set rank [expr {$parent eq $own ? 0 : 1}]
  if {$cell eq $blocks} {
    set group "$full clock pin"
    dict set groups_of $pin [list $group "partition clock pins"]
    dict set order $group [list 1 $full 3 $group]
    dict set order "partition clock pins" [list 1 "" 2 ""]
  } elseif {[string match $memories $cell]} {
    dict set groups_of $pin [list $full "$parent flops and memories"]
    dict set parent_of $full $parent
    dict set order $full [list $rank $parent 2 $full]
    dict set order "$parent flops and memories" [list $rank $parent 0 ""]
  } else {
    dict set groups_of $pin [list "$parent flops" "$parent flops and memories"]
    dict set order "$parent flops" [list $rank $parent 1 ""]
    dict set order "$parent flops and memories" [list $rank $parent 0 ""]
  }
}

# Groups of a level without memories would only repeat its flops
foreach group [dict keys $order] {
  if {[string match "* flops and memories" $group]} {
    set parent [lindex [dict get $order $group] 1]
    if {$parent ni [dict values $parent_of]} {
      dict unset order $group
    }
  }
}
set listed {}
foreach entry [lsort -index 1 [lmap {group key} $order {list $group [join $key \t]}]] {
  lappend listed [lindex $entry 0]
}

# Sink counts by kind
set memory_count [llength [dict keys $parent_of]]
set block_count [llength [lsearch -all -inline [dict keys $order] "* clock pin"]]
set kinds [list "[expr {[llength $sinks] - $memory_count - $block_count}] flops"]
if {$memory_count > 0} {
  lappend kinds "$memory_count memories"
}
if {$block_count > 0} {
  lappend kinds "$block_count partition clock pins"
}
set parents [lsort -unique [lmap group [dict keys $order] {
  expr {[string match "* flops" $group] ? [lindex [dict get $order $group] 1] : [continue]}
}]]
set scope [expr {[llength $parents] > 1 ? "all" : "$own"}]

say "clock report of $name: [llength $sinks] clock sinks ([join $kinds {, }]), each from its active edge, propagated,\
  from the clock port [join [lmap port $clock_ports {get_full_name $port}] {, }]"

# Spare flops of a base, counted among the top's flops
set spare_pattern [env_value CHECK_SPARE_PATTERN]
if {$spare_pattern ne ""} {
  set spares [lmap pin $sinks {expr {[string match $spare_pattern [get_full_name [$pin instance]]] ? $pin : [continue]}}]
  if {[llength $spares] == 0} {
    puts "CLOCK REPORT FAIL: no spare flop matches $spare_pattern"
    exit 1
  }
  say "[llength $spares] of the flops are spare flops ($spare_pattern), clocked like the others"
}
set design [env_value CHECK_NETLISTS]
if {$design eq ""} {
  set design [env_value CHECK_LAYOUT]
}
set extraction {}
foreach corner $check_corners {
  lappend extraction {*}[env_value CHECK_SPEF_$corner]
  if {[env_value CHECK_BLOCK_INSTANCES] ne ""} {
    lappend extraction {*}[env_value CHECK_BLOCK_SPEF_$corner]
  }
}
if {[llength $extraction] < [llength $check_corners]} {
  set extraction [list "estimated from the placement"]
}
say "design [join $design {, }]; parasitics [join $extraction {, }]"
say "arrival = midway between early and late; first, last, mean and skew are of arrivals;\
  insertion = latest late arrival; memory offset = arrival - its level's flop mean"
foreach corner $check_corners {
  set arrivals {}
  set latest {}
  set late_all {}
  foreach pin $sinks {
    set times [clock_arrival $pin $corner]
    if {$times eq ""} {
      puts "CLOCK REPORT FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lassign $times early late
    foreach group [dict get $groups_of $pin] {
      dict lappend arrivals $group [expr {($early + $late) / 2.0}]
      if {![dict exists $latest $group] || $late > [dict get $latest $group]} {
        dict set latest $group $late
      }
    }
    lappend late_all $late
  }

  set means {}
  dict for {group values} $arrivals {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  say ""
  say "corner $corner"
  say [format "%-36s %6s %8s %8s %8s %8s %9s %8s" group sinks first last mean skew insertion offset]
  set offsets {}
  foreach group $listed {
    set values [dict get $arrivals $group]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set skew ""
    if {[llength $values] > 1} {
      set skew [format %8.3f [expr {$last - $first}]]
    }
    set offset ""
    if {[dict exists $parent_of $group] && [dict exists $means "[dict get $parent_of $group] flops"]} {
      set value [expr {[dict get $means $group] - [dict get $means "[dict get $parent_of $group] flops"]}]
      set offset [format %8.3f $value]
      lappend offsets $value
    }
    say [format "%-36s %6d %8.3f %8.3f %8.3f %8s %9.3f %8s" $group [llength $values] $first $last \
      [dict get $means $group] $skew [dict get $latest $group] $offset]
  }

  set registers [concat {*}[lmap group $listed {
    expr {[string match "* flops" $group] || [dict exists $parent_of $group] ? [dict get $arrivals $group] : [continue]}
  }]]
  if {[llength $registers] == 0} {
    puts "CLOCK REPORT FAIL: no flops or memories, only partition clock pins"
    exit 1
  }
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  set insertion [tcl::mathfunc::max {*}$late_all]
  if {[llength $offsets] > 0} {
    say [format "%d memories, offset from their level's flop mean %.3f to %.3f ns" [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  if {[dict exists $arrivals "partition clock pins"]} {
    set values [dict get $arrivals "partition clock pins"]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    say [format "%d partition clock pins, arrival %.3f to %.3f ns, spread %.3f ns, not judged at this level" \
      [llength $values] $first $last [expr {$last - $first}]]
  }
  set verdict [expr {$insertion <= $max_insertion ? "met" : "MISSED"}]
  say [format "insertion of all %d sinks %.3f ns, limit %.3f: %s" [llength $sinks] $insertion $max_insertion $verdict]
  if {$verdict ne "met"} {
    lappend misses "insertion $corner [format %.3f $insertion]"
  }
  if {$max_skew ne ""} {
    set verdict [expr {$skew <= $max_skew ? "met" : "MISSED"}]
    say [format "skew of %s flops and memories %.3f ns, limit %.3f: %s" $scope $skew $max_skew $verdict]
    if {$verdict ne "met"} {
      lappend misses "skew $corner [format %.3f $skew]"
    }
  } else {
    say [format "skew of %s flops and memories %.3f ns, not judged at this level" $scope $skew]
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
  say [format "hold cells of %s: %d, %.0f um2 of %.0f um2 standard-cell area, %.2f %%, limit under %.1f %%: %s" \
    $own $hold_cells $hold_area $cell_area $share $max_hold_share $verdict]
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
