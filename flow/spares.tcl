# Spare cells of a metal-only base, after global placement
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre_um {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc median_place {insts} {
  if {[llength $insts] == 0} {
    error "no cells to anchor a spare region on"
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre_um $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [median $xs] [median $ys]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm $::flop_clock_pin] ne "NULL" && [$master findMTerm $::flop_output_pin] ne "NULL"
        && [lsearch $::clock_gate_cells [$master getName]] < 0 && ![$master isBlock]}
}

# The flop behind a net, through buffers and inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The flops that a net reaches, through buffers and inverters
proc loading_flops {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] ne $::scan_data_pin} {
        lappend found $inst
      }
      continue
    }
    set outputs [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}]
    set inputs [lmap in [$inst getITerms] {expr {[$in isInputSignal] ? $in : [continue]}}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend found {*}[loading_flops [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Anchors of one region, one for each cluster
proc region_anchors {kind objects clusters} {
  set block [ord::get_db_block]
  set anchors {}
  switch $kind {
    modules {
      set places {}
      foreach module $objects {
        set flops {}
        foreach inst [$block getInsts] {
          if {[string match "$module.*" [$inst getName]] && [is_flop $inst]} {
            lappend flops $inst
          }
        }
        lappend places [median_place $flops]
      }
      set offsets {{-0.5 -0.5} {0.5 -0.5} {-0.5 0.5} {0.5 0.5} {-1.5 0} {1.5 0}}
      for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        lassign [lindex $places [expr {$cluster % [llength $places]}]] x y
        lassign [lindex $offsets [expr {$cluster / [llength $places]}]] dx dy
        lappend anchors [list [expr {$x + $dx * $::spare_cluster_spacing}] [expr {$y + $dy * $::spare_cluster_spacing}]]
      }
    }
    pin_edges {
      # The channel between the two memories, whose pins face each other
      set boxes {}
      foreach inst [$block getInsts] {
        if {[string match $::capture_masters [[$inst getMaster] getName]]} {
          lappend boxes [box_um [$inst getBBox]]
        }
      }
      if {[llength $boxes] != 2} {
        error "expected two memories in the column, found [llength $boxes]"
      }
      set boxes [lsort -real -index 1 $boxes]
      lassign [lindex $boxes 0] x0 - x1 low_top
      set high_bottom [lindex [lindex $boxes 1] 1]
      set y [expr {($low_top + $high_bottom) / 2.0}]
      for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        lappend anchors [list [expr {$x0 + ($x1 - $x0) * ($cluster + 0.5) / $clusters}] $y]
      }
    }
    partition {
      set partition [$block findInst $objects]
      if {$partition eq "NULL"} {
        error "no partition $objects"
      }
      set copies {}
      set captures {}
      foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan* [[$iterm getMTerm] getName]]} {
          continue
        }
        if {[$iterm isInputSignal]} {
          set flop [driving_flop $net]
          if {$flop ne ""} {
            lappend copies $flop
          }
        } elseif {[$iterm isOutputSignal]} {
          lappend captures {*}[loading_flops $net]
        }
      }
      puts "spares $objects: [llength $copies] broadcast copy pins, [llength $captures] readout capture pins"

      # The readout captures can sit in the column, so each anchor is held
      # over its partition, north of the pin band
      lassign [box_um [$partition getBBox]] x0 - x1 y1
      set channel_y [expr {$y1 + $::pin_band + 2 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($::dbu)}]
      foreach flops [list $copies $captures] {
        lassign [median_place $flops] x y
        lappend anchors [list [expr {min(max($x, $x0 + 20.0), $x1 - 20.0)}] [expr {max($y, $channel_y)}]]
      }
      if {$clusters != 2} {
        error "a north-channel region takes two clusters, one at the broadcast copies and one at the readout capture"
      }
    }
    default {
      error "unknown kind of spare region $kind"
    }
  }
  return $anchors
}

# The top's own flop nearest a place, not behind a clock gate
proc nearest_free_flop {place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach inst $::top_flops {
    lassign [centre_um $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc new_inst {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::spare_insts $inst
  return $inst
}

# A net that a port drives, through buffers, such as the raw reset ahead of
# its synchronizer
proc from_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Registers whose clock, reset and scan enable a spare flop can share: free
# of clock gates, and reset from the synchronizer, not from rst_n itself or
# from a tie cell (a register without reset has its pin tied)
set top_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [behind_gate $inst] || [$inst findITerm $spare_flop_reset_pin] eq "NULL"} {
    continue
  }
  set reset [[$inst findITerm $spare_flop_reset_pin] getNet]
  if {$reset eq "NULL" || [from_port $reset] || [$reset getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[[$reset getFirstOutput] getInst] getMaster]
  if {[$driver getName] ni [list $tie_high_cell $tie_low_cell]} {
    lappend top_flops $inst
  }
}

# Clusters
set spare_insts {}
set targets {}
set counts {}
set cluster_index 0
foreach region $spare_regions {
  lassign $region name kind objects flops_per_cluster
  set anchors [region_anchors $kind $objects [llength $flops_per_cluster]]
  set cluster 0
  foreach anchor $anchors flops $flops_per_cluster {
    set prefix spare_${name}_$cluster
    set cells {}

    # Gates, their inputs for the ties
    set high_inputs {}
    set low_inputs {}
    set gate_number 0
    foreach {master count} $spare_gates {
      if {$cluster_index % 2 == 1 && [dict exists $spare_gate_swaps $master]} {
        set master [dict get $spare_gate_swaps $master]
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [new_inst $master ${prefix}_[string map {sg13g2_ {}} $master]_$copy]
        lappend cells $inst
        incr gate_number
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            if {[lsearch $spare_tied_high $master] >= 0} {
              lappend high_inputs $iterm
            } else {
              lappend low_inputs $iterm
            }
          }
        }
      }
    }

    # Flops on the clock, reset and scan-enable nets of the nearest free
    # register, D tied low; the stitch joins them to a chain
    set neighbour [nearest_free_flop $anchor]
    for {set flop 0} {$flop < $flops} {incr flop} {
      set inst [new_inst $spare_flop_cell ${prefix}_flop_$flop]
      lappend cells $inst
      foreach pin [list $flop_clock_pin $spare_flop_reset_pin $scan_enable_pin] {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
      }
      lappend low_inputs [$inst findITerm $spare_flop_data_pin]
    }

    # Ties, eight inputs at most each
    set ties 0
    foreach {inputs tie_cell tie_pin} [list $high_inputs $tie_high_cell $tie_high_pin $low_inputs $tie_low_cell $tie_low_pin] {
      for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set tie [new_inst $tie_cell ${prefix}_tie_$ties]
        lappend cells $tie
        set net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        incr ties
      }
    }

    # Diodes, unconnected
    set diodes [dict get $spare_diodes $name]
    if {$diodes eq "inputs"} {
      set diodes [expr {[llength $high_inputs] + [llength $low_inputs]}]
    }
    for {set diode 0} {$diode < $diodes} {incr diode} {
      lappend cells [new_inst $spare_diode_cell ${prefix}_diode_$diode]
    }

    # Rows of cells centred on the anchor, flops first
    lassign $anchor x y
    set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
    set cells [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    set rows {}
    set row {}
    set width 0.0
    foreach inst $cells {
      set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {$width + $cell_width > $spare_row_width && [llength $row] > 0} {
        lappend rows $row
        set row {}
        set width 0.0
      }
      lappend row $inst
      set width [expr {$width + $cell_width}]
    }
    lappend rows $row
    set row_y [expr {$y - [llength $rows] * $row_height / 2.0}]
    foreach row $rows {
      set row_x [expr {$x - $spare_row_width / 2.0}]
      foreach inst $row {
        $inst setLocation [expr {round($row_x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set row_x [expr {$row_x + [[$inst getMaster] getWidth] / double($dbu)}]
        dict set targets [$inst getName] [list $x $y]
      }
      set row_y [expr {$row_y + $row_height}]
    }

    puts [format "spares %s: %d gates, %d flops, %d ties, %d diodes at %.1f %.1f next to %s" \
      $prefix $gate_number $flops $ties $diodes $x $y [$neighbour getName]]
    dict incr counts $name [llength $cells]
    incr cluster
    incr cluster_index
  }
}
puts "spare cells: [llength $spare_insts] in [dict size $counts] regions ($counts)"

global_connect
detailed_placement
check_placement -verbose

# Hold the spares where they landed. Gates, ties and diodes are not to be
# touched; flops stay free for the tree builder, which stops on a flop that
# is not to be touched.
set moved 0.0
foreach inst $spare_insts {
  lassign [centre_um $inst] x y
  lassign [dict get $targets [$inst getName]] tx ty
  set moved [expr {max($moved, abs($x - $tx) + abs($y - $ty))}]
  $inst setPlacementStatus FIRM
  if {![is_flop $inst]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spare cells placed, at most %.1f um from their cluster's anchor" $moved]

# A data input port that drives one buffer keeps it. The clock tree's design
# repair once moved rst_n's buffer behind the test-mode select, leaving that
# gate on the port, which sign-off refuses.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr held_ports
}
puts "spare stage: the nets of $held_ports input ports held"

save_stage
