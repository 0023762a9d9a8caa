# Hackberry-ACQ top level, release 1.1: ECO 1 (held read) on the routed 1.0 top
include = "signoff/hackberry_acq.limits.toml"
design = "designs/hackberry_acq_eco1.json"

# The DRC decks read the top flat with all 18 memories, and the partition's
# four alone took 65 minutes, most of it in the latch-up rules
patience = 4

[vars]
partition = "build/acq_corr/layout"

[files]
synth = "build/eco1/synth/hackberry_acq.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

# The ECO starts from the released routed top. It adds cells, joins the new
# flops to existing clock, reset and scan-enable leaves and to a scan chain,
# and reroutes the nets it touches; no released cell moves or changes size.
# The released cells listed below are removed: they formed the old next-state
# logic of u_decode.reg_read, read_drop and reg_addr, which the patched
# netlist no longer reads (flow/eco.tcl lists them as it removes them).
[frozen]
start = "build/hackberry_acq/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_12500_", "_12502_", "_12503_", "_12504_", "_12505_", "_12506_", "_12507_",
  "_12508_", "_12509_", "_12512_", "_12513_", "_12514_", "_12515_", "_12516_", "_12517_",
  "_12518_", "_12519_", "_12520_", "_12521_", "_12522_", "_12523_", "_12524_", "_12525_",
  "_17831_", "rebuffer3613", "rebuffer6358", "remap6868"]
reason = "released logic that only fed the changed decoder registers, removed once the new cones drive them"

# The ECO's own targets. The patch's synthesis needs 94 cells (83 gates and
# the 11 flops of the held read, flow/eco_netlist.py's report), and repair
# may add up to 10 buffers on the new nets. The nets are those of the new
# cells, the old registers' D nets, the cone inputs, the clock, reset and
# scan-enable leaves and the two scan links that the new flops join, and the
# nets of the removed cells: 169 at placement and 27 removed, with room for
# the repair buffers' nets and the neighbours that the router rips up.
[[goal]]
figure = "cells_added"
max = 104.0

[[goal]]
figure = "nets_rerouted"
max = 260.0

[[mode]]
name = "func"
sdc = ["constraints/hackberry_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hackberry_acq_shift.sdc"]

# Memories: the top's own, and those inside the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The hardened correlator partition, placed four times
[[macro]]
name = "acq_corr"
lef = "$partition/views/acq_corr.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/acq_corr_slow.lib", typical = "$partition/views/acq_corr_typ.lib", fast = "$partition/views/acq_corr_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "acq_corr/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched during layout; the RTL leaves scan_in unread, ties scan_out and the partitions' scan_in low, and the partitions read scan_in only while scan_en is high, as their own equivalence check shows"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, RESET_B tied high) where a scan chain passes between the top's clock tree and a partition's"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives rst_n past the synchronizer to every reset pin, and holds it still while the chains shift"
