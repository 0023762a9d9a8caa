# Cells of the kit that the flow names

# Scan twin of every flop that synthesis uses
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_pin SCE
set scan_data_pin SCD
set flop_clock_pin CLK
set flop_output_pin Q

# Lockup latch, transparent while the clock is low
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set tie_high_pin L_HI

set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_inverter_cells sg13g2_inv_*
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO
