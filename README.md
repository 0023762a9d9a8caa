# Hackberry-ACQ

Hackberry-ACQ is the maximum-likelihood subcarrier and symbol-rate acquisition
engine of a deep-space telemetry ground receiver. After the carrier loop has
locked, it tests every sample against 16 square-wave subcarrier hypotheses and
every timing offset of one symbol rate at once, at one sample every four cycles
of a 137.5 MHz clock (34.375 Msps), or of a 150 MHz clock (37.5 Msps) in
the speed grade of release 1.2, and reports the winning frequency, symbol
timing and energy of each dwell. It is built in IHP SG13G2 as one top level,
`hackberry_acq`, holding its own control logic, two SRAMs and four placed
copies of one hardened correlator partition, `acq_corr`, with four SRAMs each.

![routed top level](doc/images/hackberry_acq_routed.png)

The picture shows the routed top (4,959.36 by 1,239.84 um, a 4:1 strip): the
four partitions u_corr0 to u_corr3 west to east, u_corr2 and u_corr3
mirrored, and the top's column between the inner pair, with its two memories
low in the column. The routed partition alone is in
[doc/images/acq_corr_routed.png](doc/images/acq_corr_routed.png). The 150 MHz
grade has the same floorplan; its routed levels are in
[doc/images/hackberry_acq_150_routed.png](doc/images/hackberry_acq_150_routed.png)
and [doc/images/acq_corr_150_routed.png](doc/images/acq_corr_150_routed.png)
(`make g150-hackberry_acq-routed-picture g150-acq_corr-routed-picture`).

**Status: release 1.3, the metal-only spare-cell bases of both grades, is released, with releases 1.2 (150 MHz) and 1.1 (137.5 MHz) before it. Release 1.3's one `make signoff RELEASE=1.3` from a clean clone of commit 2daf90c built both bases side by side in 4,763 s: SIGNOFF PASS for `acq_corr` and `acq_corr_150` (29 checks each) and for `hackberry_acq_base` and `hackberry_acq_150_base` (30 checks each, levels, goals and record included), every own check with the spare report and the timing correlation, and the hand-off folders `build/handoff-base` and `build/g150/handoff-base`; `signoff run --release` on both base configurations passed with the lock compared ([Release 1.3 run](runs/011_release_1_3.rst), [spare-cell bases](runs/010_spare_bases.rst), [releases](doc/releases.rst)). Each base lays out its grade's top again in full from the 1.1 sources with 972 spare cells (48 scan flops, 448 gates, 176 ties, 300 antenna diodes), on the grade's released partition byte for byte; the partition has no spares. The 137.5 MHz base replaces release 1.1's top as that grade's hand-off, and the 150 MHz base replaces release 1.2's. Releases 1.0, 1.1 and 1.2 are unchanged: `make signoff RELEASE=1.0|1.1|1.2` still rebuilds them, and their layouts rebuilt from the release clone of 2daf90c have the recorded digests. The 1.0 RTL is frozen at commit bb7d751, and the 1.1 RTL is that RTL with the patches of [eco/read_hold](eco/read_hold). No item is open in [signoff/pending](signoff/pending).**


## Targets and results

One column per grade and base. The bases of release 1.3: the partitions'
and the tops' figures are those of the release run from 2daf90c and its own
checks ([Release 1.3 run](runs/011_release_1_3.rst)), on layouts byte for
byte those of the run record of the bases. Release 1.1 (137.5 MHz): the partition's figures are
those of release 1.0, from its whole sign-off run with `--record` on the
layout of commit ed3388f ([Closure at the 52% outline](runs/004_outline_closure.rst)),
and the top's those of the ECO's whole run and own checks ([ECO 1: the held
read](runs/006_eco1_held_read.rst)). Release 1.2 (150 MHz): the whole sign-off
runs with `--record` and `make RELEASE=1.2 own-checks` on the layouts of
commits 1d0fe11 (partition) and fc682a2 (top) ([150 MHz grade
closure](runs/008_grade_150_closure.rst)), which the release run from
73dcfc9 rebuilt byte for byte and signed off with the same figures ([Release
1.2 run](runs/009_release_1_2.rst)). Each cell gives the partition,
then the top. Timing is at the slow corner (1.08 V, 125 C) for setup and the
fast corner for hold, with sign-off's extraction, 5% OCV and 0.22 ns setup
uncertainty.

| target | specification | 137.5 MHz, release 1.1 | 150 MHz, release 1.2 | 137.5 MHz base, release 1.3 | 150 MHz base, release 1.3 | status |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at every level | PASS, 29 checks; PASS, 31 checks (`hackberry_acq_eco1`) | PASS, 29 checks (`acq_corr_150`); PASS, 30 checks (`hackberry_acq_150`), release run from 73dcfc9 | PASS, 29 checks (`acq_corr`); PASS, 30 checks (`hackberry_acq_base`), release run from 2daf90c | PASS, 29 checks (`acq_corr_150`); PASS, 30 checks (`hackberry_acq_150_base`), release run from 2daf90c | met |
| clock | 7.2727 ns and 6.6667 ns | setup +0.327 ns; +0.485 ns | setup +0.253 ns; +0.257 ns | setup +0.327 ns; +0.669 ns | setup +0.253 ns; +0.420 ns | met |
| hold | slow and fast corners | +0.073 ns; +0.074 ns | +0.079 ns; +0.054 ns | +0.073 ns; +0.103 ns | +0.079 ns; +0.102 ns | met |
| flat timing | both levels with sign-off's parasitics | func setup +0.344 ns, hold +0.040 ns; shift +17.6 ns, +0.040 ns | func setup +0.123 ns, hold +0.031 ns; shift +17.5 ns, +0.031 ns | func setup +0.380 ns, hold +0.049 ns; shift +17.4 ns, +0.049 ns | func setup +0.224 ns, hold +0.049 ns; shift +17.6 ns, +0.049 ns | met |
| port budgets | ingress 40%, egress 45% of the period | 2.9 ns, 3.3 ns | 2.6667 ns, 3.0 ns | 2.9 ns, 3.3 ns | 2.6667 ns, 3.0 ns | met (sign-off timing) |
| partition budgets | hold in all four copies | 0 misses in 1,184 pin times | 0 misses in 1,184 pin times | 0 misses in 1,184 pin times | 0 misses in 1,184 pin times | met |
| throughput | one sample every 4 cycles | `sample_cycles` 4.00 (34.375 Msps) | `sample_cycles` 4.00 (37.5 Msps) | `sample_cycles` 4.00 | `sample_cycles` 4.00 | met |
| die area | at most 1,240,000 and 6,150,000 um2 | 1,237,938 um2; 6,148,813 um2 | the same outlines | the same outlines | the same outlines | met |
| utilization | 52% in the partition | 52.2% | 52.1% | 52.2% (the 1.0 partition) | 52.1% (the 1.2 partition) | met |
| strip | 4:1, channels at most 30 um | 4.000:1, 30 um | the same floorplan | the same floorplan | the same floorplan | met |
| cells | about 15,000 and 13,000 | 11,708 and 11,909 synthesized | 11,665 and 11,964 synthesized | 11,708 and 11,909 synthesized, and 972 spare cells | 11,665 and 11,964 synthesized, and 972 spare cells | see below |
| latency to the grid | at most 16 cycles, equal in all four | 3 + 10 = 13 cycles (RTL assertions) | 3 + 10 = 13 cycles (the same RTL) | 3 + 10 = 13 cycles | 3 + 10 = 13 cycles | met |
| clock insertion | at most 5.1 ns | 1.638 ns; 2.280 ns flat | 1.783 ns; 2.250 ns flat | 1.638 ns; 2.214 ns flat | 1.783 ns; 2.325 ns flat | met |
| skew | at most 0.6 ns flat | 0.409 ns flat | 0.312 ns flat | 0.312 ns flat | 0.299 ns flat | met |
| hold buffers | under 10% of cell area | 3.90%; 0.62% | 3.81%; 0.57% | 3.90%; 0.49% | 3.81%; 0.57% | met |
| static IR drop | 2.0% partition, 1.0% top | 0.051%; 0.090% | 0.084%; 0.099% | 0.051%; 0.080% | 0.084%; 0.109% | met |
| scan | four chains per level, every flop | 4 x 500; 3 x 2,727 and 2,738 | 4 x 500; 3 x 2,730 and 2,729 | 4 x 500; 3 x 2,742 and 2,741, spare flops included | 4 x 500; 3 x 2,742 and 2,741, spare flops included | met (shift simulation) |
| coverage | 90% lines and branches | 100%, 100%; 99.6%, 97.5% | the same (same RTL and bench) | 100%, 100%; 99.6%, 97.5% | 100%, 100%; 99.6%, 97.5% | met |
| mutants | sign-off's bars | 96.7% (control 80%); 100% (90%) | 96.7% (80%); 100% (90%) | 96.7% (control 85%); 100% (90%) | 96.7% (85%); 100% (90%) | met |
| DRC, LVS | clean | 0, pass; 0, pass | 0, pass; 0, pass | 0, pass; 0, pass | 0, pass; 0, pass | met |
| ECO (1.1 only) | cells and nets at most 104 and 260 | 99 added, 27 removed; 237 nets | | | | met |
| spare pool (1.3 only) | at least 45 flops, about 400 cells; ECO 1 fits in the decoder's region | | | 972 cells (448 gates, 48 flops, 176 ties, 300 diodes), all 1,104 inputs reachable in metal, ECO 1 fits | the same | met (spare report) |
| flow margins (1.3 only) | from the flow's slack against the lower of sign-off and flat timing | | | 0.45 ns setup, 0.11 ns hold; the final layout asks 0.40 and 0.04 | 0.42 and 0.08 ns; asks 0.37 and 0.06 | met (correlation table) |

Clock figures are the own clock report's at the slow corner (insertion is the
latest arrival at a flip-flop or memory clock pin, skew is over every such
pin). Cell counts stay within the estimates of 15,000 and 13,000 without any
padding, and the partition uses the planned four lanes (`LANES = 4`, the most
that the delay-line memories hold at 16 hypotheses). The locked limits of
30,000 and 26,000 cells are deliberate ceilings, twice each estimate. Power
in the workload run is 20.6 mW for one partition and 90.0 mW for the whole
block at 137.5 MHz, and 22.6 mW and 98.1 mW at 150 MHz (typical
corner, sign-off's estimate from the bench's activity).

## Hand-off

`make handoff` (the last step of `make signoff`) gathers the deliverables in
`build/handoff/` with a `SHA256SUMS` file: the routed top with its GDS, LEF,
Liberty at three corners, sign-off's SPEF at slow and fast, netlist and SDC;
the partition's abstract with its LEF, Liberty, GDS, netlist, budget SDC and
budget table; and the clock report. The notes for the integrator are in
[Hackberry-ACQ hand-off notes](doc/handoff.rst). The 150 MHz grade's folder is
`build/g150/handoff/` (`make signoff RELEASE=1.2`), with the same files for
the grade and the notes [Hackberry-ACQ hand-off notes, 150 MHz
grade](doc/handoff_150.rst). The bases of release 1.3 have a folder each,
`build/handoff-base/` and `build/g150/handoff-base/` (`make signoff
RELEASE=1.3`), with the same files for the base, its spare report and the
notes [Hackberry-ACQ hand-off notes, 137.5 MHz base](doc/handoff_base.rst) and
[Hackberry-ACQ hand-off notes, 150 MHz base](doc/handoff_150_base.rst). The
spare reports are also committed as
[doc/spare_report_base.rst](doc/spare_report_base.rst) and
[doc/spare_report_150_base.rst](doc/spare_report_150_base.rst). The releases are in
[Hackberry-ACQ releases](doc/releases.rst), and the block's interface in
[Hackberry-ACQ interface](doc/interface.rst).

## Closed and open

Closed for release 1.3: the metal-only base of each grade, with the spare
stage finding its seven regions by query, tie cells of at most eight loads,
antenna diodes for every north-channel spare input, spare flops on clock
leaves, the synchronized reset and the scan chains, every spare input
reachable in metal, ECO 1 fitting in the decoder's region, the flow's
margins set from the timing correlation, a routed electrical repair stage,
the stricter antenna deck as an own check, the plan review's items 23 to 26,
and the testbench's new runs, which kill one more partition control mutant
and keep the held-read cases of the 1.1 review; the other four survivors
are proved equivalent in the top (`make formal-survivors`).
Closed for release 1.2: the 150 MHz grade of both levels in the chip's
outline, with the 1.1 testbench locked, the failing paths read by class and
closed by the flow's setup margins (0.45 ns in the partition, 0.3 ns in the
top), the partition's budgets checked in the grade's four placed contexts,
the plan review's items 18 to 22 with their runs, and the grade's own make
targets, folders, configurations and hand-off notes
([Hackberry-ACQ hand-off notes, 150 MHz grade](doc/handoff_150.rst)).
Closed for release 1.1: ECO 1 on the routed 1.0 top, with the interface's
read rules corrected by its design review, the patched bench reaching the
reply-time bound exactly, the ECO's own sign-off configuration and goals, and
the own checks on its database. Closed for release 1.0 and unchanged: the
outline at 52% in the partition and the 4:1 strip, pins placed from the
outline, the partition's minimum port budgets from measured clock arrivals,
the global route of the top without overflow, the hand-off views and notes,
and the interface limits from measured runs. Nothing is open in
[signoff/pending](signoff/pending). Known points that are not open items
(the equivalence notes, unloaded readout pins of three copies, the shortest
dwell, the read rules and the ECO's cells) are listed in the hand-off notes
of each grade. The own checks time with the kit's standard-cell Liberty
(revision 0.1.4), the sign-off command with the flow platform's copy
(revision 0.1.3), whose tables differ for 11 cells; this is why flat timing
reads the 1.2 top at +0.123/+0.031 ns and sign-off at +0.257/+0.054 ns
([Release 1.2 run](runs/009_release_1_2.rst), section Flat timing against
sign-off's timing), and the bases' flow margins cover the lower of the two.

## Use

The test command, which CI runs from a clean checkout (7.5 minutes from a clean clone of 6329f9d; about 16 minutes on an earlier machine):

    make check

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels of release 1.0 and on the patched copy of release 1.1, and `--only
lock,design,bench` on the 150 MHz grade's top, takes the partition from synthesis through scan insertion and
detailed placement, proves the placed partition's netlist equal to the RTL,
runs the early sign-off checks of both levels, holds the placed partition
to its floorplan and scan targets, and takes the 137.5 MHz base's top
through placement with its spare cells. Other targets:

| target | what it does |
| --- | --- | --- | --- | --- | --- | --- |
| `make signoff` | release 1.1 from a clean checkout: the partition and the 1.0 top to GDS, ECO 1 on that top, the whole sign-off run of the partition and of the ECO's top, the own checks and the hand-off folder (add `SIGNOFF_JOBS=8` for more sign-off cores) |
| `make signoff RELEASE=1.0` | release 1.0 as it was signed off: both levels to GDS, the whole sign-off run of each, the own checks and the hand-off folder `build/handoff-1.0/`; `RELEASE=1.0` also takes `own-checks` and `handoff` to the 1.0 top |
| `make signoff RELEASE=1.2` | release 1.2, the 150 MHz grade: both levels from the 1.1 sources with the grade's define to GDS in `build/g150/`, the whole sign-off run of `signoff/acq_corr_150.toml` and `signoff/hackberry_acq_150.toml`, the own checks and the hand-off folder `build/g150/handoff/` |
| `make signoff RELEASE=1.3` | release 1.3, both metal-only bases side by side: each grade's partition and its top with the spare cells to GDS (`build/base`, `build/g150/base`), the whole sign-off runs of `acq_corr`, `hackberry_acq_base`, `acq_corr_150` and `hackberry_acq_150_base`, the own checks with the stricter antenna deck, the spare report and the timing correlation, and a hand-off folder per base (`build/handoff-base`, `build/g150/handoff-base`); `BASE=137` or `BASE=150` takes one base, also for `own-checks` and `handoff` |
| `make RELEASE=1.3 BASE=137 base-final` | one base's layout stages, the spare stage after global placement and the routed repair after the detailed route; `base-place`, `base-spare-report`, `base-picture`, `base-path-classes` and `timing-correlation` work the same way |
| `make formal-survivors` | the proofs that four surviving control mutants of the partition change no output of the top (about 30 minutes) |
| `make g150-TARGET` | any target for the 150 MHz grade, the same as `make RELEASE=1.2 TARGET` (for example `make g150-acq_corr-place`, `make g150-own-checks`) |
| `make LEVEL-path-classes` | setup slack by path class after placement and after global route (`RELEASE=1.2` for the grade) |
| `make eco1-final` | ECO 1 alone: the patched copy in `build/eco1/src`, its synthesis, the netlist delta and the ECO stages on the routed 1.0 top, to `build/eco1/layout/` |
| `make eco1-bench` | the bench of the patched copy, every case of the copy (14 runs) |
| `make own-checks` | scan shift through every chain, four-state reset checks on RTL and netlists, clock report, port budgets in the four placed contexts, flat timing |
| `make handoff` | hand-off folder `build/handoff/`: the routed top of the release and the partition's abstract with their views, the budget table, the clock report and the notes, with `SHA256SUMS` (see [Hackberry-ACQ hand-off notes](doc/handoff.rst)) |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | builds the top-level bench and runs its thirteen runs (sign-off's bench takes twelve of them, all but `alias_scale`) |
| `make synth-corr`, `make synth-top` | synthesis of each level |
| `make LEVEL-place`, `make LEVEL-final`, `make LEVEL-gds` | layout stages of a level |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence run on the tools listed, with versions, in
[Tools](tools/README.rst). OpenROAD draws the placement pictures
and KLayout the GDS pictures, Python 3 runs the reference model, and the IHP
SG13G2 kit is read in place from `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- | --- | --- | --- | --- | --- |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `corr/` partition, `top/` top level |
| `tb/` | top-level bench, partition unit bench, scan and reset checks, simulation models of kit cells |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (stimulus and expected egress words) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their settings, and the ECO's scripts |
| `eco/` | the patches of each ECO to the frozen RTL, model, bench and cases |
| `signoff/` | sign-off configurations (the ECO's top has its own), locked limits, open items, own checks |
| `tools/` | everything that names the tools of the flow |
| `runs/` | table of runs and a record of each run that decided something |
