# Floorplan and scan check of a placed level
# Reads the level's DEF with the kit views and the flow's settings, and holds
# both to the plan. Prints one line per item and fails on any miss.
source [file join [file dirname [info script]] common.tcl]

# Targets of the plan
# The partition's routed utilization lands at 52%, within one point either
# way; before the clock tree and hold repair, only the ceiling applies
set utilization_low 51.0
set utilization_high 53.0
set aspect_target 4.0
set aspect_tolerance 0.02
set channel_max 30.0
set centre_tolerance 0.02
set chain_target 4
set edge_plan(acq_corr) {
  {north * {clk rst_n scan_en test_mode bc_* ro_* scan_in* scan_out*}}
}
set edge_plan(hackberry_acq) {
  {north centre {clk rst_n in_*}}
  {south centre {out_*}}
  {west * {scan_en test_mode scan_in*}}
  {east * {scan_out*}}
}

set passed 0
set failed 0
proc item {ok name figure} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $figure]
  }
}

proc finish {} {
  puts "floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# Inputs: kit views, the DEF and the locked limits
foreach name {DEF_FILE LIMITS_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    item 0 inputs "cannot read $name [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    finish
  }
}
if {[catch {
  read_views SLOW
  read_def $::env(DEF_FILE)
  set limits_file [open $::env(LIMITS_FILE)]
  set limits [read $limits_file]
  close $limits_file
} message]} {
  item 0 inputs $message
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization, cells and macros over the core, fill left out
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock] || [$master isCore]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "acq_corr"} {
  if {$routed} {
    item [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
      [format "%.2f %% of %.0f um2, routed (%.1f to %.1f %%)" $utilization $core_area $utilization_low $utilization_high]
  } else {
    item [expr {$utilization <= $utilization_high}] utilization \
      [format "%.2f %% of %.0f um2, not routed (at most %.1f %%; the band %.1f to %.1f %% applies once routed)" \
        $utilization $core_area $utilization_high $utilization_low $utilization_high]
  }
} else {
  puts [format "INFO  %-22s %.1f %% of %.0f um2, partitions included (no target)" utilization $utilization $core_area]
}

# The top's strip: 4:1, and plain channels of at most 30 um between the
# outer and inner partitions
if {$level eq "hackberry_acq"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  item [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect-ratio \
    [format "%.2f x %.2f um, %.3f:1 (%.1f:1 within %.2f)" [um [$die dx]] [um [$die dy]] $aspect $aspect_target $aspect_tolerance]
  set widths {}
  set wide {}
  foreach {west east} {u_corr0 u_corr1 u_corr2 u_corr3} {
    set width [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
    lappend widths [format %.2f $width]
    if {$width > $channel_max || $width <= 0} {
      lappend wide $west/$east
    }
  }
  item [expr {[llength $wide] == 0}] channels "$widths um (at most $channel_max) [join $wide]"
}

# Keep-outs: a halo round every macro, the level's own keep-outs, and no
# cell inside any of them
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    lappend hard [[$blockage getBBox] getBox]
  }
}
proc covered {llx lly urx ury} {
  foreach box $::hard {
    if {[$box xMin] <= $llx && [$box yMin] <= $lly && [$box xMax] >= $urx && [$box yMax] >= $ury} {
      return 1
    }
  }
  return 0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bare {}
foreach inst $macros {
  set halo [expr {[[$inst getMaster] getName] eq "acq_corr" ? $partition_halo : $macro_halo}]
  set margin [expr {round($halo * $dbu)}]
  set box [$inst getBBox]
  if {![covered [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
                [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]} {
    lappend bare [$inst getName]
  }
}
item [expr {[llength $macros] > 0 && [llength $bare] == 0}] halos \
  "[expr {[llength $macros] - [llength $bare]}] of [llength $macros] macros [expr {[llength $bare] ? "(missing: $bare)" : ""}]"

set gaps {}
if {$level eq "acq_corr"} {
  # Between the two facing pairs
  set stack [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] yMin]}]]
  set lower [[lindex $stack 1 0] getBBox]
  set upper [[lindex $stack 2 0] getBBox]
  lappend gaps [list pairs [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
} else {
  # Plain channels between the outer and inner partitions
  foreach {west east} {u_corr0 u_corr1 u_corr2 u_corr3} {
    set a [[$block findInst $west] getBBox]
    set b [[$block findInst $east] getBBox]
    lappend gaps [list $west/$east [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
  }
}
set open_gaps {}
foreach gap $gaps {
  lassign $gap name llx lly urx ury
  if {![covered $llx $lly $urx $ury]} {
    lappend open_gaps $name
  }
}
item [expr {[llength $open_gaps] == 0}] keep-outs \
  "[expr {[llength $gaps] - [llength $open_gaps]}] of [llength $gaps] closed [expr {[llength $open_gaps] ? "(open: $open_gaps)" : ""}]"

set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $hard {
    if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
      incr intruders
      break
    }
  }
}
item [expr {$intruders == 0}] keep-out-cells "$intruders cells inside keep-outs"

# Pins on their planned edges
if {$level eq "hackberry_acq"} {
  set column [list [[[$block findInst u_corr1] getBBox] xMax] [[[$block findInst u_corr2] getBBox] xMin]]
} else {
  set column [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die xMax]]
}
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set planned 0
set bterms [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]
foreach bterm $bterms {
  set name [$bterm getName]
  set edge ""
  foreach group $edge_plan($level) {
    lassign $group group_edge span patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $group_edge
        set where $span
      }
    }
  }
  if {$edge eq ""} {
    lappend misplaced "$name (no plan)"
    continue
  }
  incr planned
  set actual [pin_edge $bterm]
  set box [$bterm getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$actual ne $edge} {
    lappend misplaced "$name ($actual, not $edge)"
  } elseif {$where eq "centre" && ($middle < [lindex $column 0] || $middle > [lindex $column 1])} {
    lappend misplaced "$name (outside the column)"
  }
  if {$where eq "centre"} {
    lappend centred($edge) $middle
  }
}
# Groups that the plan centres: the middle of each group's span at the
# middle of its edge
foreach edge [array names centred] {
  set low [tcl::mathfunc::min {*}$centred($edge)]
  set high [tcl::mathfunc::max {*}$centred($edge)]
  set offset [expr {($low + $high) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]
  if {abs($offset) > $centre_tolerance * [$die dx]} {
    lappend misplaced [format "%s group %.1f um off centre" $edge [um $offset]]
  }
}
if {$level eq "acq_corr"} {
  foreach bterm $bterms {
    set box [$bterm getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < [lindex $column 0]} {
      lappend misplaced "[$bterm getName] (west half)"
    }
  }
}
item [expr {[llength $misplaced] == 0}] pin-edges \
  "[llength $bterms] pins, [llength $misplaced] off plan [lrange $misplaced 0 4]"

# Supply pins on the level's top supply layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
item [expr {$supply_layers eq [list $supply_layer]}] supply-pins "on $supply_layers (plan $supply_layer)"

# Macro orientation: facing pairs, and the outer partitions mirrored
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  expr {$sum > 0 ? "north" : "south"}
}
set memories [lsort -integer -index 1 [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "acq_corr" ? [continue] : [list $inst [[$inst getBBox] yMin]]}
}]]
set faults {}
foreach {lower upper} $memories {
  set lower [lindex $lower 0]
  set upper [lindex $upper 0]
  set lower_side [pin_side $lower]
  set upper_side [pin_side $upper]
  set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {$lower_side ne "north" || $upper_side ne "south" || $channel <= 0} {
    lappend faults "[$lower getName] [$lower getOrient] pins $lower_side, [$upper getName] [$upper getOrient] pins $upper_side"
  }
}
set pairs [expr {[llength $memories] / 2}]
if {$level eq "hackberry_acq"} {
  foreach {name orient} {u_corr0 R0 u_corr1 R0 u_corr2 MY u_corr3 MY} {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient} {
      lappend faults "$name [$inst getOrient], not $orient"
    }
  }
}
item [expr {$pairs > 0 && [llength $faults] == 0}] macro-orientation \
  "$pairs facing pairs[expr {$level eq "hackberry_acq" ? ", partitions R0 R0 MY MY" : ""}] [join $faults {; }]"

# Scan chains: every flop on exactly one of the chains
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm $scan_data_pin] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[dict exists $scan_twins [$master getName]]} {
    lappend plain_flops $inst
  }
}
# Chain loads of a net, looking through the buffers that repair added
proc pass_through {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      set out $iterm
    }
  }
  if {$inputs == 1 && $outputs == 1 && [[$inst getMaster] isCore]} {
    return [$out getNet]
  }
  return NULL
}
proc chain_next {net chain {depth 0}} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $::scan_data_pin && [$master findMTerm $::scan_data_pin] ne "NULL"} {
      lappend next [list flop $inst]
    } elseif {[$master getName] eq $::lockup_cell && $pin eq "D"} {
      lappend next [list lockup $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend next [list block $inst $pin]
    } elseif {$depth < 20 && [set through [pass_through $inst]] ne "NULL"} {
      lappend next {*}[chain_next $through $chain [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next [list port [$bterm getName]]
    }
  }
  return $next
}
set on_chain [dict create]
set chain_faults {}
set chain_lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set tree port
  set latched 0
  set ended 0
  set trees {}
  for {set step 0} {$step < 100000 && !$ended} {incr step} {
    set next [chain_next $net $chain]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain: [llength $next] successors on [$net getName]"
      break
    }
    lassign [lindex $next 0] kind inst pin
    switch $kind {
      flop - block {
        set this [expr {$kind eq "flop" ? "top" : [$inst getName]}]
        if {$tree ne "port" && $tree ne $this && !$latched} {
          lappend chain_faults "chain $chain: no lockup from $tree to $this"
        }
        if {$this ne $tree} {
          lappend trees $this
        }
        set tree $this
        set latched 0
        if {$kind eq "flop"} {
          if {[dict exists $on_chain $inst]} {
            lappend chain_faults "chain $chain: [$inst getName] twice"
            break
          }
          dict set on_chain $inst $chain
          incr length
          set net [[$inst findITerm $flop_output_pin] getNet]
        } else {
          if {$pin ne "scan_in\[$chain\]"} {
            lappend chain_faults "chain $chain enters [$inst getName] at $pin"
          }
          set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        }
      }
      lockup {
        incr lockups
        set latched 1
        set net [[$inst findITerm Q] getNet]
      }
      port {
        if {$inst ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $inst"
        }
        set ended 1
      }
    }
    if {!$ended && $net eq "NULL"} {
      lappend chain_faults "chain $chain breaks after $length flops"
      break
    }
  }
  lappend chain_lengths $length
  if {$level eq "hackberry_acq" && $trees ne [concat $chain_west top $chain_east]} {
    lappend chain_faults "chain $chain runs through $trees"
  }
}
set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
item [expr {$scan_chains == $chain_target && [llength $chain_faults] == 0 && $missed == 0 && [llength $plain_flops] == 0}] \
  scan-chains "$chain_target chains of $chain_lengths flops, $lockups lockups, $missed scan flops and [llength $plain_flops] plain flops off chains [lrange $chain_faults 0 3]"

# Routing layers: the flow's signal layers and the pins under the limit
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest [lindex [split $signal_layers -] 1]
set above {}
if {[[$tech findLayer $highest] getRoutingLevel] > $limit_level} {
  lappend above "signal layers $signal_layers"
}
foreach bterm $bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      lappend above [$net getName]
      break
    }
  }
}
item [expr {[llength $above] == 0}] routing-layers \
  "signals on $signal_layers, pins and wires at most $top_layer [lrange $above 0 4]"

# Port registers on the free clock tree
set gated {}
set port_registers {}
foreach bterm $bterms {
  set name [$bterm getName]
  set watched 0
  foreach prefix $port_path_prefixes {
    if {[string match $prefix* $name]} {
      set watched 1
    }
  }
  if {!$watched} {
    continue
  }
  set port [get_ports $name]
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm $flop_clock_pin] eq "NULL"
        || [[$inst getMaster] findMTerm $scan_data_pin] eq "NULL"} {
      continue
    }
    dict set port_registers $inst 1
    if {[behind_gate $inst]} {
      lappend gated "[$inst getName] ($name)"
    }
  }
}
item [expr {[dict size $port_registers] > 0 && [llength $gated] == 0}] port-registers \
  "[dict size $port_registers] registers on $port_path_prefixes paths, [llength $gated] behind a clock gate [lrange $gated 0 3]"

finish
