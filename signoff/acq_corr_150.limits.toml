# Hackberry-ACQ correlator partition, 150 MHz grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the partition's estimate of 15,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail; the top has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

[[goal]]                           # the chip's outline of the partition, as in the 137.5 MHz grade
figure = "die_area_um2"
max = 1240000.0
