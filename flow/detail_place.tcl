# Detailed placement
source [file join [file dirname [info script]] common.tcl]
open_stage

# The chain wires are new loads on the flops' outputs
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

detailed_placement
optimize_mirroring
check_placement -verbose
check_placed_design

save_stage
write_verilog $::env(STAGE_OUT).v
