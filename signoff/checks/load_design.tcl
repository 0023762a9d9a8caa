# Design loading shared by the clock, port budget and flat timing checks
#
# A level is read from its layout (CHECK_LAYOUT, .odb or .def, with
# CHECK_LEFS), and the flat design from netlists (CHECK_NETLISTS, linked with
# hierarchy under CHECK_TOP) with the top's SPEF and each block instance's
# SPEF by -path. Libraries come by corner (CHECK_LIBS_slow, CHECK_LIBS_fast).

proc env_value {name {default ""}} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return $default
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "cannot read '$path'"
  }
  return $path
}

set check_corners [env_value CHECK_CORNERS "slow fast"]

proc read_corner_libraries {} {
  define_corners {*}$::check_corners
  foreach corner $::check_corners {
    set libraries [env_value CHECK_LIBS_$corner]
    if {$libraries eq ""} {
      error "no libraries for corner $corner"
    }
    foreach library $libraries {
      read_liberty -corner $corner [need_file $library]
    }
  }
}

# Parasitics from a SPEF file a corner, or estimated from the placement
proc read_parasitics {} {
  set estimated 0
  foreach corner $::check_corners {
    set spef [env_value CHECK_SPEF_$corner]
    if {$spef eq ""} {
      set estimated 1
      continue
    }
    read_spef -corner $corner [need_file $spef]
    foreach instance [env_value CHECK_BLOCK_INSTANCES] {
      read_spef -corner $corner -path $instance [need_file [env_value CHECK_BLOCK_SPEF_$corner]]
    }
  }
  if {$estimated} {
    if {[env_value CHECK_NETLISTS] ne ""} {
      error "a netlist without SPEF has no placement to estimate parasitics from"
    }
    source [need_file [env_value CHECK_SETRC]]
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
  } else {
    puts "parasitics: [join [lmap corner $::check_corners {env_value CHECK_SPEF_$corner}] {, }]"
  }
}

proc load_design {} {
  read_corner_libraries
  set netlists [env_value CHECK_NETLISTS]
  if {$netlists ne ""} {
    foreach netlist $netlists {
      read_verilog [need_file $netlist]
    }
    link_design -hier [env_value CHECK_TOP]
    puts "design: [env_value CHECK_TOP] linked flat from $netlists"
  } else {
    foreach lef [env_value CHECK_LEFS] {
      read_lef [need_file $lef]
    }
    set layout [need_file [env_value CHECK_LAYOUT]]
    if {[file extension $layout] eq ".def"} {
      read_def $layout
    } else {
      read_db $layout
    }
    puts "design: $layout"
  }
  read_parasitics
}

# Constraints of one mode, timed on the built tree. Nets that no SPEF
# annotates, tie cells and outputs that drive nothing aside, mean that the
# parasitics belong to another layout, so the check stops there.
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  if {[env_value CHECK_SPEF_[lindex $::check_corners 0]] eq ""} {
    return
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set said [sta::redirect_string_end]
  set missing 0
  foreach line [split $said \n] {
    set line [string trim $line]
    if {[string match */* $line] && ![string match */L_HI $line] && ![string match */L_LO $line]
        && [loads_of $line] > 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing driven nets have no parasitics, so the SPEF does not fit this netlist"
  }
}

# Pins and ports that a driver's net reaches besides the driver
proc loads_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net]]
  return $loads
}

# Early and late arrival of the rising clock edge at a pin, in ns
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 5 $pin
  set said [sta::redirect_string_end]
  foreach line [split $said \n] {
    if {[regexp {^\s*\(\S+ \^\)\s+r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }

  # A sink behind a clock inverter takes the falling edge, which reaches it
  # as a rising transition; its arrival counts from that edge, half a period
  # in on the constraints' clocks, which keep the default waveform
  foreach line [split $said \n] {
    if {[regexp {^\s*\((\S+) v\)\s+r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      set fall [expr {[get_property [get_clocks $clock] period] / 2.0}]
      return [list [expr {$early - $fall}] [expr {$late - $fall}]]
    }
  }
  return {}
}

# Earliest and latest arrival (report_arrival) or the binding hold and
# setup required times (report_required) over both edges of leaf pins, in
# ns, or nothing if none of them is timed
proc leaf_times {command pins corner} {
  set early {}
  set late {}
  foreach pin $pins {
    sta::redirect_string_begin
    set failed [catch {$command -scene $corner -digits 5 $pin}]
    set said [sta::redirect_string_end]
    if {$failed} {
      error "$command failed on [get_full_name $pin]: [string trim $said]"
    }
    foreach {- first second} [regexp -all -inline {(-?[0-9.]+):(-?[0-9.]+)} $said] {
      lappend early $first
      lappend late $second
    }
  }
  if {[llength $early] == 0} {
    return {}
  }
  if {$command eq "report_arrival"} {
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
}

# Leaf pins of a net, by direction, hierarchical pins left out
proc leaf_pins {net direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Times at a block instance's pin, taken at the leaf pins inside the
# instance that its port net reaches, since the hierarchical pin itself
# carries no timing in a flat design: for an input, the earliest and latest
# arrival at the first cells inside; for an output, the hold and setup
# required times at the cell inside that drives it. Returns {} when nothing
# inside reads the input or drives the output.
proc data_times {instance port corner} {
  set net [get_nets -quiet "$instance/$port"]
  if {$net eq ""} {
    return {}
  }
  set loads [leaf_pins $net input]
  set drivers [leaf_pins $net output]
  set arrival [leaf_times report_arrival [concat $loads $drivers] $corner]
  if {[llength $drivers] > 0} {
    set required [leaf_times report_required $drivers $corner]
  } else {
    set required [leaf_times report_required $loads $corner]
  }
  if {$arrival eq "" || $required eq ""} {
    return {}
  }
  return [concat $arrival $required]
}

# The registers on the top's side of a block pin: for an input, the one that
# launches it, found back through single-input cells; for an output, those
# that capture it, found forward through them. Returns their clock pins.
proc single_input {instance} {
  set inputs {}
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  return $inputs
}
proc register_clock_pin {instance} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}
proc top_registers {pin direction} {
  set net [get_nets -quiet -of_objects $pin]
  set found {}
  for {set depth 0} {$depth < 12 && $net ne ""} {incr depth} {
    if {$direction eq "input"} {
      set drivers [leaf_pins $net output]
      if {[llength $drivers] != 1} {
        return {}
      }
      set cell [[lindex $drivers 0] instance]
      set clock [register_clock_pin $cell]
      if {$clock ne ""} {
        return [list $clock]
      }
      set inputs [single_input $cell]
      if {[llength $inputs] != 1} {
        return {}
      }
      set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    } else {
      set next ""
      foreach load [leaf_pins $net input] {
        set cell [$load instance]
        set clock [register_clock_pin $cell]
        if {$clock ne ""} {
          lappend found $clock
        } elseif {[llength [single_input $cell]] == 1} {
          foreach out [get_pins -quiet -of_objects $cell] {
            if {[get_property $out direction] eq "output"} {
              set next [get_nets -quiet -of_objects $out]
            }
          }
        }
      }
      set net $next
    }
  }
  return $found
}

# Clock pins of the edge-triggered sinks: flops and memories, not clock gates
proc clock_sinks {} {
  set gates [env_value CHECK_CLOCK_GATES "sg13g2_slgcp_1 sg13g2_lgcp_1"]
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni $gates} {
      lappend sinks $pin
    }
  }
  return $sinks
}
