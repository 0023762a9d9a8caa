# Functional ECO on the routed top: netlist delta, scan and clock hook-up,
# placement of the new cells with every released cell locked
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}
source $::env(ECO_CHANGES)

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Pins of every net, to find the nets that the ECO touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set released_pins [dict create]
foreach net [$block getNets] {
  dict set released_pins [$net getName] [net_pins $net]
}
set released_names [lmap inst [$block getInsts] {$inst getName}]

# Fill gives way to the new cells; the final stage fills again
remove_fillers

# New cells, then their connections
set new_insts {}
foreach entry [concat $eco_flops $eco_cells] {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

proc eco_net {connection} {
  set block [ord::get_db_block]
  lassign $connection kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: released net $name is not in the routed database"
      }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin - newpin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_.]} "${name}_$pin" _]]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "ECO: unknown connection $connection"
    }
  }
  return $net
}

set like_pins {}
foreach entry [concat $eco_flops $eco_cells] {
  lassign $entry name master_name pins
  set inst [find_inst $name]
  foreach {pin connection} $pins {
    if {[lindex $connection 0] eq "like"} {
      lappend like_pins [list $inst $pin [lrange $connection 2 end]]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $connection]
  }
}

# Changed sinks of released cells take the new cones, and released logic
# left driving nothing is removed
set orphans {}
foreach entry $eco_reconnect {
  lassign $entry name pin connection
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $connection]
  lappend orphans [$old getName]
}

set removed {}
proc sweep {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm $::flop_clock_pin] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach name $orphans {
  sweep $name
}
set released_insts {}
foreach name $released_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend released_insts $inst
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $eco_reconnect] pins moved, [llength $removed] released cells removed"
foreach name $removed {
  puts "ECO: removed $name"
}

# First places: the mean of each new cell's placed neighbours, in rounds,
# since some cells see only other new cells
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell isPlaced] && [lsearch -exact $unplaced $cell] < 0} {
          lassign [centre $cell] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    lappend placed_now [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

# Clock, reset and scan enable of the new flops from their nearest released
# twin whose net has room, so that each joins an existing leaf of its tree.
# Sign-off holds every driver to 8 loads, which the clock tree's leaves were
# built to.
set leaf_fanout 8

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc join_twin {inst pin names} {
  set ranked {}
  foreach name $names {
    set other [find_inst $name]
    lappend ranked [list $other [distance [centre $inst] [centre $other]]]
  }
  foreach entry [lsort -integer -index 1 $ranked] {
    set net [[[lindex $entry 0] findITerm $pin] getNet]
    if {$net ne "NULL" && [loads $net] < $::leaf_fanout} {
      [$inst findITerm $pin] connect $net
      puts "ECO: [$inst getName]/$pin joins [$net getName] of [[lindex $entry 0] getName]"
      return
    }
  }
  error "ECO: no net with room for [$inst getName]/$pin"
}

# The clock leaves next to the decoder are full, so the new flops get leaf
# buffers of their own, each a twin of the nearest released leaf buffer on
# that buffer's input net, which keeps them at the same depth of the tree
set clock_pins {}
foreach entry $like_pins {
  lassign $entry inst pin names
  if {$pin eq $flop_clock_pin} {
    lappend clock_pins $entry
  } else {
    join_twin {*}$entry
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set groups {}
set rest $clock_pins
while {[llength $rest] > 0} {
  set seed [lindex $rest 0]
  set here [centre [lindex $seed 0]]
  set ranked [lsort -integer -index 1 [lmap entry $rest {list $entry [distance $here [centre [lindex $entry 0]]]}]]
  set group [lmap item [lrange $ranked 0 [expr {$leaf_fanout - 1}]] {lindex $item 0}]
  lappend groups $group
  set rest [lmap item [lrange $ranked $leaf_fanout end] {lindex $item 0}]
}

set leaf_index 0
foreach group $groups {
  set xs {}
  set ys {}
  foreach entry $group {
    lassign [centre [lindex $entry 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set spot [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set ranked {}
  foreach name [lindex $group 0 2] {
    set other [find_inst $name]
    lappend ranked [list $other [distance $spot [centre $other]]]
  }
  set leaf ""
  foreach item [lsort -integer -index 1 $ranked] {
    set driver [driver_of [[[lindex $item 0] findITerm $flop_clock_pin] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input ne "" && $input ne "NULL" && [loads $input] < $leaf_fanout} {
      set leaf $buffer
      break
    }
  }
  if {$leaf eq ""} {
    error "ECO: no clock leaf buffer with room on its input net"
  }
  set name "eco1_clkbuf_leaf_$leaf_index"
  set new_leaf [odb::dbInst_create $block [$leaf getMaster] $name]
  lappend new_insts $new_leaf
  set out [odb::dbNet_create $block "eco1_clknet_leaf_$leaf_index"]
  $out setSigType CLOCK
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      [$new_leaf findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$new_leaf findITerm [[$iterm getMTerm] getName]] connect $out
    }
  }
  $new_leaf setLocation {*}$spot
  $new_leaf setPlacementStatus PLACED
  foreach entry $group {
    [[lindex $entry 0] findITerm $flop_clock_pin] connect $out
  }
  puts "ECO: $name ([[$leaf getMaster] getName], twin of [$leaf getName]) drives [llength $group] new flops"
  incr leaf_index
}

set scan_flops {}
foreach inst $released_insts {
  if {[[$inst getMaster] findMTerm $scan_enable_pin] ne "NULL" && [[$inst getMaster] findMTerm $scan_data_pin] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set new_flops [lmap entry $eco_flops {find_inst [lindex $entry 0]}]
set scan_names [lmap inst $scan_flops {$inst getName}]
foreach inst $new_flops {
  join_twin $inst $scan_enable_pin $scan_names
}

# Scan: the new flops join the chain of the nearest released flop whose
# output feeds exactly one scan input, right behind it, in nearest-neighbour
# order; the chain grows by their number
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
      lappend loads $iterm
    }
  }
  return $loads
}

set anchor ""
set best_distance -1
set group_centre [centre [lindex $new_flops 0]]
foreach other $scan_flops {
  if {[behind_gate $other]} {
    continue
  }
  set q [[$other findITerm $flop_output_pin] getNet]
  if {$q eq "NULL" || [llength [scan_loads $q]] != 1} {
    continue
  }
  set d [distance $group_centre [centre $other]]
  if {$best_distance < 0 || $d < $best_distance} {
    set anchor $other
    set best_distance $d
  }
}
if {$anchor eq ""} {
  error "ECO: no released flop to stitch behind"
}
set anchor_net [[$anchor findITerm $flop_output_pin] getNet]
set next_scan [lindex [scan_loads $anchor_net] 0]
set order {}
set rest $new_flops
set here [centre $anchor]
while {[llength $rest] > 0} {
  set best 0
  set best_distance -1
  set index 0
  foreach inst $rest {
    set d [distance $here [centre $inst]]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  set inst [lindex $rest $best]
  set rest [lreplace $rest $best $best]
  lappend order $inst
  set here [centre $inst]
}
set net $anchor_net
foreach inst $order {
  [$inst findITerm $scan_data_pin] connect $net
  set net [[$inst findITerm $flop_output_pin] getNet]
}
$next_scan disconnect
$next_scan connect $net
puts "ECO: [llength $order] flops stitched behind [$anchor getName], before [[$next_scan getInst] getName]"

# Legal places for the new cells alone
set locked {}
foreach inst $released_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Timing on placement estimates, with every released cell and net kept as it
# is, so that repair can touch only the ECO's own cells and nets
foreach inst $locked {
  $inst setDoNotTouch 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[dict exists $released_pins [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
timing_line "ECO placed"
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
foreach inst $locked {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
timing_line "ECO repaired"

# Nets for the router: every signal net whose pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set list [open $::env(STAGE_OUT).nets w]
puts $list [join [lsort $touched] \n]
close $list
puts "ECO: [llength $touched] nets to route"
save_stage
