# Hackberry-ACQ

Hackberry-ACQ is the maximum-likelihood subcarrier and symbol-rate acquisition
engine of a deep-space telemetry ground receiver. After the carrier loop has
locked, it tests every sample against 16 square-wave subcarrier hypotheses and
every timing offset of one symbol rate at once, at one sample every four cycles
of a 137.5 MHz clock (34.375 Msps), and reports the winning frequency, symbol
timing and energy of each dwell. It is built in IHP SG13G2 as one top level,
`hackberry_acq`, holding its own control logic, two SRAMs and four placed
copies of one hardened correlator partition, `acq_corr`, with four SRAMs each.

![routed top level](doc/images/hackberry_acq_routed.png)

The picture shows the routed top (4,959.36 by 1,239.84 um, a 4:1 strip): the
four partitions u_corr0 to u_corr3 west to east, u_corr2 and u_corr3
mirrored, and the top's column between the inner pair, with its two memories
low in the column. The routed partition alone is in
[doc/images/acq_corr_routed.png](doc/images/acq_corr_routed.png).

**Status: release 1.1 (ECO 1, a register read held behind a waiting reply, on the routed 1.0 top). One `make signoff` from a clean clone of commit 40d20d2 ran end to end and exited 0 (7,491 s, [Release 1.1 run](runs/007_release_1_1.rst)): SIGNOFF PASS for `acq_corr` (29 checks) and for the ECO's top `hackberry_acq_eco1` (31 checks, frozen, goals, levels and record included), every own check passed on the ECO's database, and the hand-off folder was built. The ECO and its figures are in [ECO 1: the held read](runs/006_eco1_held_read.rst). Release 1.0 (release commit edc16e5) is unchanged, and `make signoff RELEASE=1.0` still rebuilds and signs it off. The 1.0 RTL is frozen at commit bb7d751, and the 1.1 RTL is that RTL with the patches of [eco/read_hold](eco/read_hold). No item is open in [signoff/pending](signoff/pending).**

## Targets and results

Release 1.1: the partition's figures are those of release 1.0, from its whole
sign-off run with `--record` on the layout of commit ed3388f ([Closure at the
52% outline](runs/004_outline_closure.rst)). The top's are those of the ECO's
whole sign-off run with `--record` and of `make own-checks` on the ECO's
database ([ECO 1: the held read](runs/006_eco1_held_read.rst)). Timing is at
the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with
sign-off's extraction, 5% OCV and 0.22 ns setup uncertainty.

| target | specification | acq_corr | hackberry_acq (1.1) | status |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | met |
| clock | 137.5 MHz (7.2727 ns) | setup +0.327 ns | setup +0.485 ns | met |
| hold | slow and fast corners | +0.073 ns | +0.074 ns | met |
| flat timing | both levels with parasitics | func: setup +0.344 ns (slow), hold +0.040 ns (fast); shift: +17.6 ns, +0.040 ns | | met |
| throughput | one sample every 4 cycles | | bench `sample_cycles` 4.00 | met |
| die area | at most 1,240,000 and 6,150,000 um2 | 1,237,938 um2 (1,073.76 x 1,152.90 um) | 6,148,813 um2 (4,959.36 x 1,239.84 um) | met |
| utilization | 52% in the partition | 52.2% routed | 88.0% (partitions counted) | met |
| strip | 4:1, channels at most 30 um | | 4.000:1, channels 30 um | met |
| cells | about 15,000 and 13,000 | 11,708 synthesized, 16,672 placed | 11,909 synthesized, 16,947 placed | see below |
| ECO cells added | what the patch's synthesis needs (94) and repair, at most 104 | | 99 added, 27 removed, none moved or resized | met |
| ECO nets rerouted | the ECO's own nets and their neighbours, at most 260 | | 237 | met |
| latency to the grid | at most 16 cycles, equal in all four | 3 + 10 = 13 cycles in every copy (RTL assertions) | | met |
| clock insertion | at most 5.1 ns | 1.638 ns inside | 2.280 ns flat | met |
| skew | at most 0.6 ns flat | 0.248 ns inside | 0.409 ns flat | met |
| hold buffers | under 10% of cell area | 3.90% | 0.62% | met |
| static IR drop | 2.0% partition, 1.0% top | 0.051% | 0.090% | met |
| port budgets | partition budgets hold in all four copies | 0 misses over 1,184 pin times | | met |
| scan | four chains per level, every flop | 4 x 500 flops | 3 x 2,727 and 1 x 2,738 flops, 4 lockup latches each | met (shift simulation) |
| coverage | 90% lines and branches | 100% and 100% | 99.6% and 97.5% | met |
| mutants | sign-off's bars | 96.7%, control 80% | 100%, control 90% | met |
| DRC, LVS | clean | 0, LVS pass | 0, LVS pass | met |

Clock figures are the own clock report's at the slow corner (insertion is the
latest arrival at a flip-flop or memory clock pin, skew is over every such
pin). Cell counts stay within the estimates of 15,000 and 13,000 without any
padding, and the partition uses the planned four lanes (`LANES = 4`, the most
that the delay-line memories hold at 16 hypotheses). The locked limits of
30,000 and 26,000 cells are deliberate ceilings, twice each estimate. Placed
counts include a tie cell for each flip-flop without a reset, since every IHP
scan flip-flop has a reset pin. Power in the workload run is 20.6 mW for one
partition and 89.8 mW for the whole block, partitions included (typical
corner, sign-off's estimate from the bench's activity; 90.0 mW with ECO 1).

## Hand-off

`make handoff` (the last step of `make signoff`) gathers the deliverables in
`build/handoff/` with a `SHA256SUMS` file: the routed top with its GDS, LEF,
Liberty at three corners, sign-off's SPEF at slow and fast, netlist and SDC;
the partition's abstract with its LEF, Liberty, GDS, netlist, budget SDC and
budget table; and the clock report. The notes for the integrator are in
[Hackberry-ACQ hand-off notes](doc/handoff.rst), the release in
[Hackberry-ACQ releases](doc/releases.rst), and the block's interface in
[Hackberry-ACQ interface](doc/interface.rst).

## Closed and open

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
dwell, the read rules and the ECO's cells) are listed in the hand-off notes.

## Use

The test command, which CI runs from a clean checkout (about 14 minutes):

    make check

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels of release 1.0 and on the patched copy of release 1.1, takes the partition from synthesis through scan insertion and
detailed placement, proves the placed partition's netlist equal to the RTL,
runs the early sign-off checks of both levels, and holds the placed partition
to its floorplan and scan targets. Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | release 1.1 from a clean checkout: the partition and the 1.0 top to GDS, ECO 1 on that top, the whole sign-off run of the partition and of the ECO's top, the own checks and the hand-off folder (add `SIGNOFF_JOBS=8` for more sign-off cores) |
| `make signoff RELEASE=1.0` | release 1.0 as it was signed off: both levels to GDS, the whole sign-off run of each, the own checks and the hand-off folder `build/handoff-1.0/`; `RELEASE=1.0` also takes `own-checks` and `handoff` to the 1.0 top |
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
| --- | --- |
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
