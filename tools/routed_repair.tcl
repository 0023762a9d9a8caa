# Setup and hold repair on extracted routed wires, with rerouting of what
# changed. The layout tool has its own command for this; flow/detail_route.tcl
# calls the procedure below, so that the flow's scripts keep to OpenROAD's
# commands and the tool's own command stands here.
#
#   repair_on_routed_wires SETUP_MARGIN HOLD_MARGIN DESIGN_MARGIN DRC_REPORT
proc repair_on_routed_wires {setup_margin hold_margin design_margin drc_report} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $design_margin -cap_margin $design_margin] \
    -route_args [list -output_drc $drc_report]
}
