# Hackberry-ACQ top level, 150 MHz grade: clock, ports and derates for every mode
# (the 137.5 MHz file with the grade's period and port budgets)

# The flow reads this file alone, with scan_en and test_mode left free so that
# placement and repair also see the shift paths. Sign-off reads the mode files,
# which set sdc_mode to func or shift.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set scan_shift [expr {$sdc_mode eq "shift"}]

# Clock
if {$scan_shift} {
  set period 40.0
} else {
  set period 6.6667
}
create_clock -name clk -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drive and load
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_type* out_data*}]

# Mode
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift and the test bypasses are off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$scan_shift} {
  # Scan shift: the chains shift, and the tester drives the reset directly
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set scan_budget [expr {0.4 * $period}]
if {$scan_shift} {
  set ingress_budget $scan_budget
  set egress_budget $scan_budget
} else {
  set ingress_budget 2.6667
  set egress_budget 3.0
}

# Ingress, from the carrier loop
set ingress_inputs [get_ports {in_valid in_type* in_data*}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0.0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Egress, to the symbol synchronizer
set egress_outputs [get_ports {out_valid out_type* out_data*}]
set_input_delay {*}$outside -max $egress_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0.0 $egress_outputs

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset, with the scan ports' budget
set_input_delay {*}$outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# In functional mode rst_n reaches only the reset synchronizer and, through
# its port reset, the clears of in_ready, out_valid and the partitions, which
# must come within one period of the port. In test mode the tester drives it past the
# synchronizer to every reset pin, between scan operations on the 40 ns
# shift clock, so the flow, where test_mode is free, gives it five periods
# as it gives scan_en. It needs no hold check.
set reset_periods [expr {$sdc_mode eq "flow" ? 5 : 1}]
set_max_delay -ignore_clock_latency [expr {$reset_periods * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The synchronizer's own flops keep the functional period in the flow too,
# so that placement and repair see the path that sign-off times.
if {$sdc_mode eq "flow"} {
  set_max_delay -ignore_clock_latency $period -from [get_ports rst_n] -to [get_cells -quiet {u_reset_sync.*}]
}

# Lockup latches take the partitions' scan outputs. A partition's scan_out
# hold budget counts from the partition's mean clock arrival, while the
# flow's hold check sees the launching flop's own, later arrival, and at
# 137.5 MHz met hold by +0.035 ns where the budget was missed by 0.014 ns.
# The latches' clock pins get 0.1 ns more hold uncertainty in the flow, so
# that hold repair keeps the budget. They exist from the scan stitch on.
if {$sdc_mode eq "flow"} {
  set lockup_clocks [get_pins -quiet scan_lockup_*/GATE_N]
  if {[llength $lockup_clocks] > 0} {
    set_clock_uncertainty -hold 0.15 $lockup_clocks
  }
}

# In the flow, scan_en and test_mode are timed rather than held. They change
# only between scan operations, which run on the 40 ns shift clock, so their
# setup paths get five functional periods while hold stays at the same edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}
