# Routing of the nets that the ECO touched; every other net keeps its wires
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}

set block [ord::get_db_block]
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle

# Incremental global route of the touched nets alone. The router takes a net
# as changed when its pins change, which happened in the placement stage's
# session, so each touched net loses its wires and has one pin connected
# again; every other net keeps its wires and guides.
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
sta::redirect_string_begin
global_route -end_incremental -verbose
set said [sta::redirect_string_end]
puts -nonewline $said
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getGuides]] == 0} {
    lappend unrouted "$name ([llength [$net getITerms]] pins, [$net getSigType])"
  }
}
if {[llength $unrouted] > 0} {
  error "ECO global route left [llength $unrouted] touched nets without guides: [join $unrouted {, }]"
}
puts "ECO: $rerouted nets rerouted"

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
