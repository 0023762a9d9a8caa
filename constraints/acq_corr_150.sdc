# Correlator partition, 150 MHz grade: clock, ports and derates for every mode
# (the 137.5 MHz file with the grade's period; budgets as shares of it)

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

# Mode
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift and the test bypasses are off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$scan_shift} {
  # Scan shift: the chains shift, with the top in test mode
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every partition input is captured at its pin and every output leaves from a
# register, so the top takes 60% of the period at the boundary. The derivation
# for the four placed copies is in the sign-off configuration.
set boundary_budget [expr {0.6 * $period}]
set scan_budget [expr {0.4 * $period}]
# The top hands a chain into the partition from a lockup latch that is open
# while the clock is low, so scan_in arrives half a period after the edge plus
# the latch and its wire, about 58% of the functional period and 52% of the
# shift period. The partition's side is a buffer to the first scan flop at the
# pin, so the top takes 75% there.
set scan_in_budget [expr {0.75 * $period}]
# scan_out goes to such a latch too, which opens half a period after the
# edge, so the top also takes 75% there. The latch closes on the top's tree,
# up to 0.13 ns after the partition's mean arrival, so scan_out must hold
# 0.2 ns past the mean (3% of the functional period, 0.5% of the shift
# period).
set scan_out_budget [expr {0.75 * $period}]
set scan_out_hold [expr {$scan_shift ? -0.005 * $period : -0.03 * $period}]

# Minimum budgets of the broadcast and readout buses, from the clock
# arrivals measured in the four placed contexts; the derivation is in the
# partition's sign-off configuration. Inputs may change 0.1 ns before the
# mean clock arrival, and outputs must hold 0.25 ns past it, in every mode.
set boundary_input_min -0.1
set boundary_output_min -0.25

# Broadcast bus and reset, from the top
set boundary_inputs [get_ports {rst_n bc_valid bc_cmd* bc_addr* bc_data* ro_start}]
set_input_delay {*}$outside -max $boundary_budget $boundary_inputs
set_input_delay {*}$outside -min $boundary_input_min $boundary_inputs

# Readout, to the peak search
set boundary_outputs [get_ports {ro_valid ro_data* ro_last}]
set_output_delay {*}$outside -max $boundary_budget $boundary_outputs
set_output_delay {*}$outside -min $boundary_output_min $boundary_outputs

# Scan and test
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min $scan_out_hold [get_ports scan_out*]

# In the flow, scan_en and test_mode are timed rather than held. They change
# only between scan operations, which run on the 40 ns shift clock, so their
# setup paths get five functional periods while hold stays at the same edge.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}
