# Electrical repair on the extracted routed wires of a base
# Timing repair on the routed wires can leave a new buffer on a long wire
# that the design repair before it never saw, and sign-off reads that wire's
# load at maximum RC, about 12% above the flow's extraction. Slew and load
# are repaired once more here, to the flow's design margin, only the nets of
# cells that changed are routed again, and setup and hold are repaired after
# it.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}

# The database holds each cut layer's resistance at a tenth of the
# technology LEF's (2 ohms a Via1 cut against 20), so extraction found long
# wires with many vias three times less resistive than sign-off does, and
# their far ends up to 2.5 times faster. The LEF's values are set again
# before the routed wires are extracted here.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "routed repair: $layer cut resistance $ohms ohms"
  }
}
close $lef

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every cell that was placed before stays where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin

# Cells that are new or resized, and their nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "routed repair: [llength $changed] cells new or resized"

if {[llength $changed] > 0} {
  foreach inst $changed {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  puts "routed repair: [dict size $nets] nets routed again"
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

  set report [open $::env(STAGE_OUT).drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "routed repair: $violations DRC violations"
  if {$violations > 0} {
    error "routing after the repair left $violations DRC violations"
  }
  check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
} else {
  global_route -end_incremental
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Setup and hold are repaired once more on these wires
source [file join $flow_dir .. tools routed_repair.tcl]
memory_hold_margin 1
repair_on_routed_wires $setup_margin $hold_margin $design_margin $::env(STAGE_OUT).drc.rpt
memory_hold_margin 0

set report [open $::env(STAGE_OUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "routed timing repair: $violations DRC violations"
if {$violations > 0} {
  error "routing after the timing repair left $violations DRC violations"
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
timing_line "routed repair"
report_check_types -max_slew -max_capacitance -violators
