# Hackberry-ACQ top level, 150 MHz grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail; the partition has 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.6667                 # 150 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.port]]                    # ingress, from the abutting carrier loop: 40% of the period
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]                    # egress, to the symbol synchronizer: 45% of the period
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]                    # scan chain ports, in every mode
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]                    # every port in scan shift
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                    # drive and load of every other port, clock included
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]                           # one sample every four cycles, sustained
figure = "bench_sample_cycles"
max = 4.0

[[goal]]                           # the chip's 4:1 strip, as in the 137.5 MHz grade
figure = "die_area_um2"
max = 6150000.0
