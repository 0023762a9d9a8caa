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
puts $output "mode\tcorner\tinstance\tpin\tdirection\tearly\tlate\tmean\tperiod"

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
    # required times that the top's paths set at the pin.
    set timed 0
    foreach pin [get_pins $instance/*] {
      set name [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$name eq "clk"} {
        continue
      }
      set times [data_times $pin $corner]
      if {$times eq ""} {
        puts $output "$mode\t$corner\t$instance\t$name\t$direction\t-\t-\t$mean\t$period"
        continue
      }
      lassign $times early late hold setup
      if {$direction eq "output"} {
        set early $hold
        set late $setup
      }
      puts $output "$mode\t$corner\t$instance\t$name\t$direction\t$early\t$late\t$mean\t$period"
      incr timed
    }
    puts [format "%s %s %s: mean clock arrival %.3f ns, %d pins timed" $mode $corner $instance $mean $timed]
  }
}
close $output
puts "PORT TIMES DONE"
