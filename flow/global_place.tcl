# Global placement
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers go before placement, and repair rebuilds what the
# placed wires need. Nothing is clocked through a tree yet.
remove_buffers
repair_tie_fanout -separation 2 $tie_high_cell/$tie_high_pin
repair_tie_fanout -separation 2 $tie_low_cell/$tie_low_pin

# Read capture flops at the memories' pins
# Each memory output is captured by a flop with no logic in between, and the
# read path has little slack beyond the macro's clock-to-output, so these
# flops are set against their pins, just outside the halo, and held there
# while the rest is placed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [expr {round($macro_halo * $dbu)}]
set captured {}
foreach memory [$block getInsts] {
  if {![string match $capture_masters [[$memory getMaster] getName]]} {
    continue
  }
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    if {[[$flop getMaster] findMTerm $flop_clock_pin] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {(([$pin xMin] + [$pin xMax]) / 2 - $width / 2) / $site_width * $site_width}]
    if {([$pin yMin] + [$pin yMax]) / 2 > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {int(ceil(([$box yMax] + $margin) / double($row_height))) * $row_height}]
    } else {
      set y [expr {(([$box yMin] - $margin) / $row_height - 1) * $row_height}]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend captured $flop
  }
}
puts "capture flops set at memory pins: [llength $captured]"

# Broadcast copies at their partition's pins
# The four copies of a bus bit share their data net, so wire length does
# not care where along the north channel a copy sits, and the column's
# logic that spills into the channel at the top's density can push a copy
# millimetres from its partition, past the partition's input budget. Each
# copy is set in rows right north of its partition's pin band, centred over
# the pins it drives, and held there while the rest is placed. A gap of one
# copy's width between copies keeps their pins from crowding the channel's
# routing: packed in rows as wide as the pin group they made the channel's
# tightest area.
set copies {}
if {[info exists broadcast_copies]} {
  set core [$block getCoreArea]
  foreach entry $partitions {
    set partition [$block findInst [lindex $entry 0]]
    set driven {}
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match $broadcast_copies [[$driver getInst] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      lappend driven [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$driver getInst]]
    }
    if {[llength $driven] == 0} {
      error "no broadcast copies drive [$partition getName]"
    }
    set driven [lsort -integer -index 0 $driven]
    set pitch 0
    foreach pair $driven {
      set pitch [expr {max($pitch, 2 * [[[lindex $pair 1] getMaster] getWidth])}]
    }
    set per_row [expr {int(ceil([llength $driven] / double($broadcast_copy_rows)))}]
    set row_width [expr {$per_row * $pitch}]
    set centre [expr {([lindex $driven 0 0] + [lindex $driven end 0]) / 2}]
    set left [expr {min(max($centre - $row_width / 2, [$core xMin]), [$core xMax] - $row_width)}]
    set left [expr {$left / $site_width * $site_width}]
    set y [expr {int(ceil(([[$partition getBBox] yMax] + $pin_band * $dbu) / double($row_height))) * $row_height}]
    set index 0
    foreach pair $driven {
      set flop [lindex $pair 1]
      $flop setLocation [expr {$left + ($index % $per_row) * $pitch}] [expr {$y + ($index / $per_row) * $row_height}]
      $flop setPlacementStatus FIRM
      lappend copies $flop
      incr index
    }
    puts "broadcast copies set over the pins of [$partition getName]: [llength $driven]"
  }
}

if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

foreach flop [concat $captured $copies] {
  $flop setPlacementStatus PLACED
}

# Static test nets
# Timing-driven placement strings the scan enable's thousands of loads into a
# chain of buffers. Those buffers are taken out here, and repair then gives
# each test net a fanout tree. The list is never empty when remove_buffers
# runs, since without names it strips every buffer.
proc buffers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *buf* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[buffers_behind [$out getNet]]
        }
      }
    }
  }
  return $found
}
set chain {}
foreach port $test_ports {
  set net [[$block findBTerm $port] getNet]
  if {$net ne "NULL"} {
    lappend chain {*}[buffers_behind $net]
  }
}
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}
puts "test net buffers removed: [llength $chain]"

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

save_stage
