# Scan chain stitching by location
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drop cells left driving nothing, such as the tie behind a scan output
proc sweep_net {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_net $input
    }
  }
  odb::dbNet_destroy $net
}

# Chain order: ungated heads and tails next to their ports, and a nearest
# neighbour walk in between
proc order_chain {flops start end} {
  set head ""
  set tail ""
  foreach inst $flops {
    if {[behind_gate $inst]} {
      continue
    }
    set point [centre $inst]
    if {$head eq "" || [distance $point $start] < [distance [centre $head] $start]} {
      set head $inst
    }
  }
  foreach inst $flops {
    if {$inst eq $head || [behind_gate $inst]} {
      continue
    }
    if {$tail eq "" || [distance [centre $inst] $end] < [distance [centre $tail] $end]} {
      set tail $inst
    }
  }
  if {$head eq ""} {
    set head [lindex $flops 0]
  }
  set rest {}
  foreach inst $flops {
    if {$inst ne $head && $inst ne $tail} {
      lappend rest [list $inst {*}[centre $inst]]
    }
  }
  set order [list $head]
  set here [centre $head]
  while {[llength $rest] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $rest {
      set d [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set entry [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend order [lindex $entry 0]
    set here [lrange $entry 1 2]
  }
  if {$tail ne ""} {
    lappend order $tail
  }
  return $order
}

# A flop on the falling edge takes its bit half a shift cycle after the flop
# ahead of it. Next to a lockup latch, which opens on that same edge, it
# would race the latch, so it is moved one place in from either end.
proc falling_edge {inst} {
  set driver [[[$inst findITerm $::flop_clock_pin] getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match $::clock_inverter_cells [[[$driver getInst] getMaster] getName]]}
}

proc inner_falling_edge {order} {
  set last [expr {[llength $order] - 1}]
  foreach end [list 0 $last] inner [list 1 [expr {$last - 1}]] {
    if {[falling_edge [lindex $order $end]]} {
      set moved [lindex $order $end]
      set order [lreplace $order $end $end [lindex $order $inner]]
      set order [lreplace $order $inner $inner $moved]
    }
  }
  return $order
}

# Chain one list of flops from a net to a net
proc stitch {order from_net} {
  set net $from_net
  foreach inst $order {
    set iterm [$inst findITerm $::scan_data_pin]
    $iterm disconnect
    $iterm connect $net
    set net [pin_net $inst $::flop_output_pin]
  }
  return $net
}

# Drive a scan output port from a net
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep_net $old
  }
  $bterm connect $net
}

# Net of an input port, made if the port drives nothing yet
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Lockup latch between two clock trees, placed midway
proc lockup {name from_net clock_net location} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_cell] $name]
  set tie [odb::dbInst_create $block [$db findMaster $::tie_high_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm $::tie_high_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $from_net
  [$latch findITerm GATE_N] connect $clock_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $out
}

# Scan flops of this level
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm $scan_data_pin] ne "NULL"} {
    lappend flops $inst
  }
}

# Split into chains by location
# Chains take equal runs of flops along one axis: strips from west to east
# in the partition, bands from south to north in the top's column, so each
# chain covers its own part of the level and its wire stays local.
set axis [expr {$scan_split eq "x" ? 0 : 1}]
set by_axis {}
foreach inst $flops {
  lappend by_axis [list $inst [lindex [centre $inst] $axis]]
}
set sorted {}
foreach entry [lsort -integer -index 1 $by_axis] {
  lappend sorted [lindex $entry 0]
}
set per_chain [expr {int(ceil([llength $sorted] / double($scan_chains)))}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  source $flow_dir/scan_stitch_$level.tcl
  lappend lengths [llength $members]
}
puts "scan stitch: [llength $flops] flops in chains of $lengths"

save_stage
