# Hackberry-ACQ

Hackberry-ACQ is the maximum-likelihood subcarrier and symbol-rate acquisition
engine of a deep-space telemetry ground receiver. After the carrier loop has
locked, it tests every sample against 16 square-wave subcarrier hypotheses and
every timing offset of one symbol rate at once, at one sample every four cycles
of a 137.5 MHz clock (34.375 Msps), and reports the winning frequency, symbol
timing and energy of each dwell. It is built in IHP SG13G2 as one top level,
`hackberry_acq`, holding its own control logic, two SRAMs and four placed
copies of one hardened correlator partition, `acq_corr`, with four SRAMs each.

![placed correlator partition](doc/images/acq_corr_placed.png)

The picture shows the placed partition (1,103 by 1,176 um): the two facing
pairs of memories, grid pair to the south and delay-line pair above it, the
lanes between them and the pin group at the east end of the north edge.

**Status: trial netlist, placed at both levels. Not signed off.** Clock trees,
routing, GDS and the whole sign-off run are the next stage.

## Targets and results

Figures from the placement runs recorded in `runs/` on commit def35a4
(slow corner, 1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty, ideal clocks,
global-route parasitics), and from the bench on the same commit.

| target | specification | acq_corr | hackberry_acq | status |
| --- | --- | --- | --- | --- |
| clock | 137.5 MHz (7.2727 ns) | placed WNS +0.647 ns, TNS 0 | placed WNS +0.314 ns, TNS 0 | placed only |
| hold | slow and fast corners | -0.718 ns before repair | -0.246 ns before repair | not repaired yet |
| throughput | one sample every 4 cycles | | bench `sample_cycles` 4.00 | met (RTL) |
| cells | about 15,000 and 13,000 | 11,712 synthesized, 15,544 placed | 8,954 synthesized, 12,407 placed | see note |
| utilization | 52% in the partition | 48.5% placed | | met at placement |
| latency | at most 16 cycles, equal in all four | 3 + 10 = 13 cycles (RTL assertions) | | met (RTL) |
| clock insertion | at most 5.1 ns | | | no tree yet |
| skew | at most 0.6 ns flat | | | no tree yet |
| hold buffers | under 10% of cell area per level | | | no repair yet |
| static IR drop | 2.0% partition, 1.0% top | | | not run |
| flat timing | both levels with parasitics | | | not run |
| sign-off | SIGNOFF PASS at every level | lock, design, bench pass | lock, design, bench pass | open |

Placed cell counts include 2,687 tie cells in the partition and 1,571 in the
top, one per flip-flop without a reset (every IHP scan flip-flop has a reset
pin). The partition uses the planned four lanes (`LANES = 4`). Three lanes
would move it further from its estimate of 15,000 cells.

## Use

The test command, which CI runs from a clean checkout:

    make check

It runs `signoff run --only lock,design,bench` on both levels, takes the
partition from synthesis through scan insertion and detailed placement, proves
the placed partition's netlist equal to the RTL, runs the early sign-off checks
of both levels, and holds the placed partition to its floorplan and scan
targets. Other targets:

| target | what it does |
| --- | --- |
| `make cases` | regenerates the bench cases in `tests/cases/` from the reference model |
| `make bench` | builds the top-level bench and runs its ten runs |
| `make bench-corr` | the partition unit bench, every readout word against a behavioral model |
| `make synth-corr`, `make synth-top` | synthesis of each level |
| `make LEVEL-place`, `make LEVEL-report` | layout stages through detailed placement, and the placed report |
| `make signoff` | every level from a clean checkout to GDS and the whole sign-off run (after routing lands) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and equivalence run on the tools listed, with versions, in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures,
Python 3 runs the reference model, and the IHP SG13G2 kit is read in place from
`$PDK_ROOT`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `corr/` partition, `top/` top level |
| `tb/` | top-level bench, partition unit bench, simulation models of kit cells |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases (stimulus and expected egress words) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `signoff/` | sign-off configurations, locked limits, open items |
| `tools/` | everything that names the tools of the flow |
| `runs/` | table of runs and a record of each run that decided something |
