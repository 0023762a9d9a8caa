# Hackberry-ACQ correlator partition: limits from the specification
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
period_ns = 7.2727                 # 137.5 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[goal]]                           # outline at 52% utilization, from the areas measured at RTL freeze:
figure = "die_area_um2"            # 265,621 um2 of cells and 372,720 um2 of memory over the core, plus the core ring
max = 1240000.0
