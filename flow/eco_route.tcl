# Routing of the nets that the ECO touched; every other net keeps its wires
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}

set block [ord::get_db_block]
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle

# Global routes of every net give the router its guides; only the touched
# nets lose their wires
set overflow [global_route_counted]
puts "ECO global route: overflow $overflow"
if {$overflow > $overflow_with_free_tracks} {
  error "ECO global route overflows by $overflow tracks"
}
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets lose their wires"

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

# Antennas on the routed wires, repaired where a new wire needs a diode
sta::redirect_string_begin
check_antennas
set said [sta::redirect_string_end]
puts -nonewline $said
if {![regexp {Found 0 net violations} $said]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
}
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

set report [open $::env(STAGE_OUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO detailed route: $violations DRC violations"
if {$violations > 0} {
  error "ECO routing left $violations DRC violations"
}
save_stage

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
timing_line "ECO routed"
