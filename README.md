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

**Status: release 1.0, release commit edc16e5. One `make signoff` from a clean clone of commit c999b95 ran end to end and exited 0 (8,922 s, [Release 1.0 run](runs/005_release_1_0.rst)): SIGNOFF PASS at both levels on the 52% outline, goals included (`acq_corr` 29 checks, `hackberry_acq` 30 checks), every own check passed, flat timing and the partition's port budgets in all four copies included, and the hand-off folder was built. Layout of commit ed3388f (the last flow change that moves it), sign-off figures recorded at d5f593e and 8adbc6d and met again by the release run. The RTL is frozen at commit bb7d751. No item is open in [signoff/pending](signoff/pending).**

## Targets and results

Figures from the whole sign-off runs of both levels (with `--record`) and the
own checks of `make own-checks` on the layout of commit ed3388f, recorded in
[Closure at the 52% outline](runs/004_outline_closure.rst). The release run
of `make signoff` from commit c999b95 rebuilt the same layouts and gave the
same figures ([Release 1.0 run](runs/005_release_1_0.rst)). Timing is at the
slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with
sign-off's extraction, 5% OCV and 0.22 ns setup uncertainty.

| target | specification | acq_corr | hackberry_acq | status |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | met |
| clock | 137.5 MHz (7.2727 ns) | setup +0.327 ns | setup +0.487 ns | met |
| hold | slow and fast corners | +0.073 ns | +0.077 ns | met |
| flat timing | both levels with parasitics | func: setup +0.346 ns (slow), hold +0.048 ns (fast); shift: +17.6 ns, +0.048 ns | | met |
| throughput | one sample every 4 cycles | | bench `sample_cycles` 4.00 | met |
| die area | at most 1,240,000 and 6,150,000 um2 | 1,237,938 um2 (1,073.76 x 1,152.90 um) | 6,148,813 um2 (4,959.36 x 1,239.84 um) | met |
| utilization | 52% in the partition | 52.2% routed | 88.0% (partitions counted) | met |
| strip | 4:1, channels at most 30 um | | 4.000:1, channels 30 um | met |
| cells | about 15,000 and 13,000 | 11,708 synthesized, 16,672 placed | 11,830 synthesized, 16,875 placed | see below |
| latency to the grid | at most 16 cycles, equal in all four | 3 + 10 = 13 cycles in every copy (RTL assertions) | | met |
| clock insertion | at most 5.1 ns | 1.638 ns inside | 2.279 ns flat | met |
| skew | at most 0.6 ns flat | 0.248 ns inside | 0.409 ns flat | met |
| hold buffers | under 10% of cell area | 3.90% | 0.63% | met |
| static IR drop | 2.0% partition, 1.0% top | 0.051% | 0.090% | met |
| port budgets | partition budgets hold in all four copies | 0 misses over 1,184 pin times, least margin 0.113 ns (scan_in hold, u_corr0) | | met |
| scan | four chains per level, every flop | 4 x 500 flops | 4 x 2,727 flops, 4 lockup latches each | met (shift simulation) |
| coverage | 90% lines and branches | 100% and 100% | 99.6% and 97.5% | met |
| mutants | sign-off's bars | 96.7%, control 80% | 100%, control 85% | met |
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
corner, sign-off's estimate from the bench's activity).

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

Closed for this release: the outline at 52% in the partition and the 4:1 strip
(both die-area goals met), pins placed from the outline, the partition's
minimum port budgets derived from measured clock arrivals (port budgets met
in all four copies), the global route of the top without overflow, the
hand-off views and notes, and the interface limits from measured runs (safe
read spacing, shortest dwell), and one `make signoff` from a clean clone that
passes end to end. Nothing is open in [signoff/pending](signoff/pending). Known points that are not open items (the equivalence note, unloaded
readout pins of three copies, the shortest dwell and the read spacing) are
listed in the hand-off notes.

## Use

The test command, which CI runs from a clean checkout (about 9 minutes):

    make check

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, takes the partition from synthesis through scan insertion and
detailed placement, proves the placed partition's netlist equal to the RTL,
runs the early sign-off checks of both levels, and holds the placed partition
to its floorplan and scan targets. Other targets:

| target | what it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the own checks and the hand-off folder (add `SIGNOFF_JOBS=8` for more sign-off cores) |
| `make own-checks` | scan shift through every chain, four-state reset checks on RTL and netlists, clock report, port budgets in the four placed contexts, flat timing |
| `make handoff` | hand-off folder `build/handoff/`: the routed top and the partition's abstract with their views, the budget table, the clock report and the notes, with `SHA256SUMS` (see [Hackberry-ACQ hand-off notes](doc/handoff.rst)) |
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
| `flow/` | layout scripts, one per stage, and their settings |
| `signoff/` | sign-off configurations, locked limits, open items, own checks |
| `tools/` | everything that names the tools of the flow |
| `runs/` | table of runs and a record of each run that decided something |
