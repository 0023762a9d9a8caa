# Abstract and timing view of the partition, one corner per session
# With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
read_views [string toupper $corner]
read_db $::env(STAGE_IN)

# The top drives the ports itself, so the views leave the SDC's driving
# cell out; it would otherwise count once more in every arc. A routed
# database is timed with its propagated clock, so the views carry the tree's
# latency to every register, and with extracted wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::views_without_drivers 1
set ::clock_tree_built $routed
read_constraints
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${level}_$corner $::env(VIEWS_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
}
