# Correlator partition, 150 MHz grade (release 1.2), hardened once and placed
# four times in the top
include = "signoff/acq_corr_150.limits.toml"
design = "designs/acq_corr_150.json"

[files]
synth = "build/g150/acq_corr/synth/acq_corr.v"
def = "build/g150/acq_corr/layout/final.def"
gds = "build/g150/acq_corr/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_corr_150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_corr_150_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memory, needed only by the bench, which tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets. Every partition input is captured by a register at its pin
# and every output leaves from one, so the partition's side of a boundary
# path is a buffer and a short wire, about 0.4 ns at the slow corner with its
# setup. The top's side is the worst in the outer copies, whose pin groups lie
# about 1.45 mm from the top's column. The grade keeps the shares of the
# period: the top takes 60% (4.0 ns) and the partition 40% less the setup
# uncertainty (2.45 ns), and one abstract serves all four copies. The
# port-budget check below measured the top's side at 2.254 ns at most
# (u_corr3/bc_data, slow), 1.746 ns inside its budget.
#
# Minimum budgets, kept from 137.5 MHz and checked against the clock
# arrivals measured in the grade's four placed contexts (port-budget check on
# the flat design of commit fc682a2, sign-off's parasitics), times after each
# copy's mean clock arrival, worst of the four copies and two corners:
#
#   earliest input at a partition pin         +0.033 ns (u_corr3/ro_start, fast)
#   latest hold requirement at ro_*           -0.037 ns (u_corr1/ro_data[0], slow)
#
# Inputs may change from 0.1 ns before the mean (0.133 ns of margin), and
# outputs hold to 0.25 ns after it (0.213 ns of margin). The same times hold
# in scan shift, where the clock is the same tree.
[[timing.port]]
name = ["bc_*", "ro_start", "rst_n"]
modes = ["func"]
input_ns = [-0.1, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["bc_*", "ro_start", "rst_n"]
modes = ["shift"]
input_ns = [-0.1, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ro_valid", "ro_data*", "ro_last"]
modes = ["func"]
output_ns = [-0.25, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ro_valid", "ro_data*", "ro_last"]
modes = ["shift"]
output_ns = [-0.25, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# A chain enters the partition from the top's lockup latch, which is open
# while the clock is low: scan_in arrives half a period after the edge plus
# the latch and its wire (about 58% of the functional period, 52% of the
# shift period), and the partition's side is one buffer to the first scan
# flop at the pin. The top takes 75% there.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 75.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan_out goes to such a latch too, which opens half a period after the
# edge (the top's side measured 56% of the functional and 51% of the shift
# period), so the top takes 75% there as well. The latch closes on the top's
# tree, measured up to 0.13 ns after the partition's mean arrival, so the
# partition holds scan_out 0.2 ns past the mean.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [-3.0, 75.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [-0.5, 75.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan_en and test_mode keep the top's scan budget of 40%
[[timing.port]]
name = ["scan_en", "test_mode"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched during layout; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top already selects the partition's reset in test mode; the port stays on the boundary for the scan interface of every level"
