acq_pkg.sv
acq_clock_gate.sv
acq_sram_256x64.sv
acq_reset_sync.sv
acq_sram_256x32.sv
acq_corr.sv
acq_grid.sv
acq_lane.sv
acq_readout.sv
acq_slot_ctrl.sv
acq_broadcast.sv
acq_egress.sv
acq_ingress.sv
acq_normalize.sv
acq_packet_decode.sv
acq_peak.sv
acq_refine.sv
acq_regs.sv
acq_sequencer.sv
hackberry_acq.sv
sg13g2_slgcp_1.v
memory_stubs.sv
survivors.sv
