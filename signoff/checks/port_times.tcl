# Times at the boundary pins of every partition instance, from the top's side
# of the flat design: arrivals at inputs, required times at outputs, and the
# instance's mean clock arrival at its flops, for one mode
source [file join [file dirname [info script]] load_design.tcl]

set mode [env_value CHECK_MODE]
set memories [env_value CHECK_MEMORY_CELLS "RM_IHPSG13_*"]
set output [open [env_value CHECK_TIMES] w]

if {[catch {
  load_design
  read_mode_constraints [env_value CHECK_SDC]
} message]} {
  puts "PORT TIMES FAIL: $message"
  exit 1
}

set period [get_property [lindex [all_clocks] 0] period]
puts $output "mode\tcorner\tinstance\tpin\tdirection\tearly\tlate\tmean\tperiod\ttop_clock_early\ttop_clock_late\tnote"

foreach instance [env_value CHECK_BLOCK_INSTANCES] {
  set flops {}
  foreach pin [clock_sinks] {
    if {[string match $instance/* [get_full_name $pin]]
        && ![string match $memories [get_property [$pin instance] ref_name]]} {
      lappend flops $pin
    }
  }
  if {[llength $flops] == 0} {
    puts "PORT TIMES FAIL: $instance has no flops"
    exit 1
  }

  foreach corner $check_corners {
    set sum 0.0
    foreach pin $flops {
      lassign [clock_arrival $pin $corner] early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [llength $flops]}]

    # Inputs: earliest and latest arrival. Outputs: the hold and setup
    # required times that the top's paths set at the pin. Both are read at
    # the leaf pins inside the instance. Beside them, the clock arrivals of
    # the top's registers that launch an input or capture an output.
    set timed 0
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$name eq "clk"} {
        continue
      }
      set clocks {}
      foreach clock_pin [top_registers $pin $direction] {
        set arrival [clock_arrival $clock_pin $corner]
        if {$arrival ne ""} {
          lappend clocks {*}$arrival
        }
      }
      if {$clocks eq ""} {
        set clock_times [list - -]
      } else {
        set clock_times [list [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
      }
      set times [data_times $instance $name $corner]
      if {$times eq ""} {
        if {$direction eq "output" && [llength [leaf_pins [get_nets -quiet -of_objects $pin] input]] == 0} {
          set note "drives nothing in the top"
        } elseif {$direction eq "input" && [llength [leaf_pins [get_nets -quiet "$instance/$name"] input]] > 0} {
          set note "held constant in this mode"
        } elseif {$direction eq "input"} {
          set note "read by nothing inside"
        } else {
          set note "no timed path"
        }
        puts $output "$mode\t$corner\t$instance\t$name\t$direction\t-\t-\t$mean\t$period\t-\t-\t$note"
        continue
      }
      lassign $times early late hold setup
      if {$direction eq "output"} {
        set early $hold
        set late $setup
      }
      puts $output "$mode\t$corner\t$instance\t$name\t$direction\t$early\t$late\t$mean\t$period\t[join $clock_times \t]\t-"
      incr timed
    }
    puts [format "%s %s %s: mean clock arrival %.3f ns, %d pins timed" $mode $corner $instance $mean $timed]
  }
}
close $output
puts "PORT TIMES DONE"
