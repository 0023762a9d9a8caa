# Hackberry-ACQ top level
include = "signoff/hackberry_acq.limits.toml"
design = "designs/hackberry_acq.json"

# The DRC decks read the top flat with all 18 memories, and the partition's
# four alone took 65 minutes, most of it in the latch-up rules
patience = 4

[vars]
partition = "build/acq_corr/layout"

[files]
synth = "build/hackberry_acq/synth/hackberry_acq.v"
def = "build/hackberry_acq/layout/final.def"
gds = "build/hackberry_acq/layout/final.gds"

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
gated_by = ["u_reset_sync.seen"]
reason = "rst_n reaches two synchronizers in u_reset_sync. The engine's two clocked stages (stages) take it at the first stage's data pin, so the top's own logic enters and leaves reset on the clock. The port stages (seen_fall on the falling edge, then seen), cleared by rst_n, record that the engine has been in reset since rst_n fell; seen holds itself once set, an enable listed under gated_by, and gates the engine's first stage so that a short pulse still resets the engine. With the engine's last stage they give the port reset of in_ready, out_valid and the partitions, which asserts at once and is released with the engine's reset. Each partition output enters the clocked logic through one register, and in_ready reaches it only through u_ingress.word_valid, so a word offered as rst_n falls is taken whole or not at all. The flops in front of the memories hold through the edge of the assertion, and the engine's last stage keeps the memories' enables low from the next edge until the release (make reset-assertion, make reset-timing)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives rst_n past the synchronizer to every reset pin, and holds it still while the chains shift"
