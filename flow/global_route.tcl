# Global route, antenna repair and timing repair on routed estimates
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Diodes at the input pins
# The top's wires to a block's input reach gates that the top's antenna
# check sees only as the abstract states them. A diode on each input net,
# set just inside the pin, protects those wires whatever the top routes.
if {$pin_diodes} {
  set diode [[ord::get_db] findMaster $antenna_cell]
  set inset [expr {round(4 * $dbu)}]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} "pin_diode_[$bterm getName]" _]
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm $antenna_pin] connect $net
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [$diode getHeight] - $inset}]
    $inst setPlacementStatus PLACED
    incr count
  }
  global_connect
  detailed_placement
  puts "pin diodes: $count"
}

# Metal1 clearance round the memories
# A memory's Metal1 obstruction is wide metal, which needs 0.22 um of space
# (M1.e), but the router holds wires to the plain 0.18 um. A thin Metal1
# blockage round each memory keeps them off; its pins are on Metal2.
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set clearance [expr {round($memory_metal1_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {$clearance == 0 || ![string match $capture_masters [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]
}

set overflow [global_route_counted -congestion_report_file $::env(STAGE_OUT).congestion.rpt]
estimate_parasitics -global_routing
timing_line "global route"

# Repair on routed estimates
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Setup repair leaves new buffers on long wires, so load and slew are held
# to the margin once more. Where that repair also rebuffers the reset tree
# (against switching neighbours), setup is repaired again after it.
repair_design -slew_margin $design_margin -cap_margin $design_margin
for {set round 1} {$round < $route_repair_rounds} {incr round} {
  timing_line "design repair, round $round"
  repair_timing -setup -setup_margin $setup_margin
  repair_hold
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_line "repaired"

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect

# Detailed routing starts only from a clean global route that nearly meets
# setup
set overflow [global_route_counted]
estimate_parasitics -global_routing
check_antennas
timing_line "final global route"
# The worst ends of each group, for the run record
report_checks -path_delay max -group_path_count 5 -format end
set worst [sta::worst_slack_cmd max]
puts "global route: overflow $overflow, setup WNS [sta::format_time $worst 3] ns"
# An edge over its derated capacity that still has free tracks is only into
# the share kept for pin access, which the detailed router may use, and the
# router's DRC count is checked after it. Any other overflow stops the flow.
if {$overflow > 0 && $overflow == $::overflow_with_free_tracks} {
  puts "global route: the overflow of $overflow is over the derated capacity only, on edges with free tracks"
} elseif {$overflow > 0} {
  error "global route overflows by $overflow"
}
if {$worst < $route_slack_floor * 1e-9} {
  error "setup WNS [sta::format_time $worst 3] ns is below $route_slack_floor ns"
}

check_placement -verbose
report_clock_sinks
save_stage
