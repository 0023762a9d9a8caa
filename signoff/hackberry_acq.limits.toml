# Hackberry-ACQ top level: limits from the specification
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
period_ns = 7.2727                 # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.port]]                    # ingress, from the abutting carrier loop
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]                    # egress, to the symbol synchronizer
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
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

[[goal]]                           # 4:1 strip round four partitions at 52% utilization, two plain
figure = "die_area_um2"            # channels of 30 um and a column of the top's logic up to about 560 um wide
max = 6150000.0
