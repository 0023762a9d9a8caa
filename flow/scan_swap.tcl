# Scan flop swap
# The platform's scan insertion crashes on IHP once the power grid exists,
# and adds no lockup latches, so the flops are swapped here by database
# edits before the grid, and stitched after global placement.
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap each flop for its twin, keeping its name and connections
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}

# Flops left without a twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm $flop_clock_pin] ne "NULL" && [$master findMTerm $scan_data_pin] eq "NULL"
      && [$master getName] ne $lockup_cell && [lsearch $clock_gate_cells [$master getName]] < 0} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops swapped, [llength $kept] left"
if {[llength $kept] > 0} {
  error "flops without a scan twin: [lrange $kept 0 9]"
}

save_stage
