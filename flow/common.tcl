# Shared set-up for every stage script

set level $::env(DESIGN_NAME)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$level.tcl
# A speed grade's settings, read after the level's own where make names one
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $flow_dir/settings/$level$::env(FLOW_GRADE).tcl
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_views {corner} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_or ADDITIONAL_LEFS {}] {
    read_lef $lef
  }
  foreach lib [env_or ${corner}_LIB_FILES {}] {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the stage
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  if {$failed} {
    error $message
  }
  set unmatched [lsearch -all -inline -regexp [split $said \n] {not found|does nothing}]
  if {[llength $unmatched] > 0} {
    error "constraints that match nothing: [join $unmatched {; }]"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Timing corners in one session, each with its own libraries
proc read_corner_views {corners} {
  define_corners {*}$corners
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_or ADDITIONAL_LEFS {}] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [env_or [string toupper $corner]_LIB_FILES {}] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the previous stage's checkpoint, at the slow corner or at the
# corners given
proc open_stage {{corners {}}} {
  if {[llength $corners] > 0} {
    read_corner_views $corners
  } else {
    read_views SLOW
  }
  read_db $::env(STAGE_IN)
  read_constraints
}

# Checkpoint and DEF of this stage
proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Instances of a kit macro whose hierarchical name matches a pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Pins by group, each held to a stretch of its edge. A stretch is given by
# an anchor on the edge (low: the west or south end, centre, high: the east
# or north end) and two offsets from it in um, so that it follows the
# outline: {north centre -100 100 {patterns}}
proc edge_span {edge anchor begin end} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {north south}} {
    set length [expr {[$die dx] / double($dbu)}]
  } else {
    set length [expr {[$die dy] / double($dbu)}]
  }
  switch $anchor {
    low { set origin 0.0 }
    centre { set origin [expr {$length / 2.0}] }
    high { set origin $length }
    default { error "unknown anchor $anchor" }
  }
  set from [expr {$origin + $begin}]
  set to [expr {$origin + $end}]
  if {$from < 0 || $to > $length || $from >= $to} {
    error "pin stretch $edge $anchor $begin $end lies off the edge (0 to $length)"
  }
  return [list $from $to]
}

proc place_port_groups {groups layers spacing} {
  array set side {north top south bottom west left east right}
  foreach group $groups {
    lassign $group edge anchor begin end patterns
    lassign [edge_span $edge $anchor $begin $end] from to
    puts [format "pins %-5s %.2f to %.2f: %s" $edge $from $to $patterns]
    set_io_pin_constraint -region $side($edge):$from-$to -pin_names [get_ports $patterns]
  }
  place_pins -hor_layers [lindex $layers 0] -ver_layers [lindex $layers 1] -min_distance $spacing
}

# Die and core from a core size and the margins between them, in um
proc outline_areas {core_width core_height margin_x margin_y} {
  set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
  set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  return [list $die $core]
}

proc behind_gate {inst} {
  set net [[$inst findITerm $::flop_clock_pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[lsearch $::clock_gate_cells [[$cell getMaster] getName]] >= 0} {
      return 1
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return 0
}

# Faults that stop the flow: an unconstrained endpoint, a macro off the
# core, off the grid or on another, and a supply pin on no net
proc check_placed_design {} {
  set block [ord::get_db_block]
  set faults {}

  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  set said [string trim [sta::redirect_string_end]]
  if {$said ne ""} {
    lappend faults $said
  }

  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }

  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    lappend faults "$open supply pins on no net"
  }

  if {[llength $faults] > 0} {
    error "placed design: [join $faults {; }]"
  }
}

# Clock arrivals at the slow corner by kind of sink: memory clock pins,
# flops behind a clock gate, free flops, and hardened blocks' clock pins,
# whose internal latency comes on top
proc report_clock_sinks {} {
  set groups {memories gated free blocks}
  foreach group $groups {
    set arrivals($group) {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm [expr {[$master findMTerm A_CLK] ne "NULL" ? "A_CLK" : "clk"}]]
      set group [expr {[$master findMTerm A_CLK] ne "NULL" ? "memories" : "blocks"}]
    } elseif {[$master findMTerm $::flop_clock_pin] ne "NULL" && [$master findMTerm $::flop_output_pin] ne "NULL"
              && [lsearch $::clock_gate_cells [$master getName]] < 0} {
      set pin [$inst findITerm $::flop_clock_pin]
      set group [expr {[behind_gate $inst] ? "gated" : "free"}]
    } else {
      continue
    }
    set sta_pin [get_pins -quiet "[$inst getName]/[[$pin getMTerm] getName]"]
    if {$sta_pin eq ""} {
      continue
    }
    set arrival [get_property $sta_pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      lappend arrivals($group) $arrival
    }
  }
  set all {}
  foreach group $groups {
    if {[llength $arrivals($group)] == 0} {
      continue
    }
    set sorted [lsort -real $arrivals($group)]
    lappend all {*}$sorted
    puts [format "clock sinks %-8s %5d  arrival %.3f to %.3f ns" $group [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }
  set sorted [lsort -real $all]
  puts [format "clock sinks all      %5d  arrival %.3f to %.3f ns, spread %.3f ns" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Larger hold margin at the memories' inputs
# The memories' input hold is long and moves with the clock wires, so their
# pins get more margin than the flops. It is held as extra hold uncertainty
# on the memory clock pins while a repair runs, so the SDC keeps the plan's
# 50 ps.
proc memory_hold_margin {on} {
  set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ $::capture_masters"] -filter "name == A_CLK"]
  if {[llength $pins] == 0} {
    return
  }
  if {$on} {
    set_clock_uncertainty -hold [expr {0.05 + $::memory_hold_margin - $::hold_margin}] $pins
  } else {
    set_clock_uncertainty -hold 0.05 $pins
  }
}

proc repair_hold {} {
  memory_hold_margin 1
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10
  memory_hold_margin 0
}

proc timing_line {label} {
  puts "$label: setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] ns, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] ns"
}

# Global route, with its overflow returned from the final congestion table
proc global_route_counted {args} {
  sta::redirect_string_begin
  set failed [catch {global_route -allow_congestion -verbose -congestion_iterations 100 {*}$args} message]
  set said [sta::redirect_string_end]
  puts -nonewline $said
  if {$failed} {
    error $message
  }
  set overflow 0
  set ::overflow_with_free_tracks 0
  foreach line [split $said \n] {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} $line -> edges tracks]} {
      set ::overflow_with_free_tracks $tracks
    }
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}
