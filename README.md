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

The picture shows the routed top (5,050 by 1,263 um): the four partitions
u_corr0 to u_corr3 west to east, u_corr2 and u_corr3 mirrored, and the top's
column between the inner pair, with its two memories low in the column. The
routed partition alone is in [doc/images/acq_corr_routed.png](doc/images/acq_corr_routed.png).

**Status: both levels give SIGNOFF PASS (`acq_corr` 28 checks, `hackberry_acq` 30 checks) on the layout of commit c06b843, figures recorded at 391f42b. One own check misses, so the block is not yet signed off as a whole: the partition's port budgets, by 0.026 ns of hold at u_corr3, with flat hold met. The RTL is frozen at commit bb7d751. Open items are in [signoff/pending](signoff/pending).**

## Targets and results

Figures from the whole sign-off runs of both levels and the own checks of
`make signoff` on the layout of commit c06b843 (sign-off figures recorded at
ebdc387 and 391f42b, RTL frozen at bb7d751), recorded in
[runs/003_second_full_pass.rst](runs/003_second_full_pass.rst). Timing is at
the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with
sign-off's extraction, 5% OCV and 0.22 ns setup uncertainty.

| target | specification | acq_corr | hackberry_acq | status |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks | met |
| clock | 137.5 MHz (7.2727 ns) | setup +0.262 ns | setup +0.445 ns | met |
| hold | slow and fast corners | +0.078 ns | +0.094 ns | met |
| flat timing | both levels with parasitics | func: setup +0.147 ns (slow), hold +0.051 ns (fast); shift: +17.1 ns, +0.051 ns | | met |
| throughput | one sample every 4 cycles | | bench `sample_cycles` 4.00 | met |
| cells | about 15,000 and 13,000 | 11,708 synthesized, 16,452 placed | 11,835 synthesized, 17,359 placed | see below |
| utilization | 52% in the partition | 49.6% | 88.6% (partitions counted) | met |
| latency to the grid | at most 16 cycles, equal in all four | 3 + 10 = 13 cycles (RTL assertions) | | met |
| clock insertion | at most 5.1 ns | 1.653 ns inside | 2.270 ns flat | met |
| skew | at most 0.6 ns flat | 0.183 ns inside | 0.346 ns flat | met |
| hold buffers | under 10% of cell area | 3.68% | 0.82% | met |
| static IR drop | 2.0% partition, 1.0% top | 0.187% | 0.105% | met |
| port budgets | partition budgets hold in all four copies | u_corr3 ro_data hold -0.026 ns (fast) | | open |
| scan | four chains per level, every flop | 4 x 500 flops | 4 x 2,727 flops, 4 lockup latches each | met (shift simulation) |
| coverage | 90% lines and branches | 100% and 100% | 99.6% and 97.5% | met |
| mutants | sign-off's bars | 96.7%, control 80% | 100%, control 85% | met |
| DRC, LVS | clean | 0, LVS pass | 0, LVS pass | met |

Clock figures are the own clock report's at the slow corner (insertion is the
latest arrival at a flip-flop or memory clock pin, skew is over every such
pin). Cell counts are within the estimates of 15,000 and 13,000 without any
padding; the partition uses the planned four lanes (`LANES = 4`). Placed
counts include a tie cell for each flip-flop without a reset, since every IHP
scan flip-flop has a reset pin. Power in the workload run is 20.7 mW for one
partition and 90.5 mW for the whole block, partitions included (typical
corner, sign-off's estimate from the bench's activity).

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
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the own checks and the hand-off views |
| `make own-checks` | scan shift through every chain, four-state reset checks on RTL and netlists, clock report, port budgets in the four placed contexts, flat timing |
| `make handoff` | hand-off views of the top in `build/handoff/` (GDS, LEF, Liberty and SPEF at slow and fast, netlist, SDC) |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | builds the top-level bench and runs its twelve runs |
| `make synth-corr`, `make synth-top` | synthesis of each level |
| `make LEVEL-place`, `make LEVEL-final`, `make LEVEL-gds` | layout stages of a level |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence run on the tools listed, with versions, in
[tools/README.rst](tools/README.rst). OpenROAD draws the placement pictures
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
