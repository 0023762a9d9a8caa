# Hackberry-ACQ

Hackberry-ACQ is the maximum-likelihood subcarrier and symbol-rate acquisition
engine of a deep-space telemetry ground receiver. After the carrier loop has
locked, it tests every sample against 16 square-wave subcarrier hypotheses and
every timing offset of one symbol rate at once, and reports the winning
frequency, symbol timing and energy of each dwell. It takes one sample every
four cycles at 137.5 MHz (34.375 Msps), or at 150 MHz (37.5 Msps) in the
speed grade. The block is built in IHP SG13G2 as one top level,
`hackberry_acq`, with its own control logic and two SRAMs, and four placed
copies of one hardened correlator partition, `acq_corr`, with four SRAMs
each.

![routed top of the 137.5 MHz hand-off](doc/images/hackberry_acq_routed.png)

The routed top of the 137.5 MHz hand-off (4,959.36 by 1,239.84 um) holds the
partitions `u_corr0` to `u_corr3` west to east, with the top's column between
the inner pair. The 150 MHz hand-off has the same floorplan.

## Targets and results, release 1.5

Each cell gives the partition, then the top, and each figure names its run.
Setup is at the slow corner (1.08 V, 125 C) and hold at the fast corner, with
sign-off's extraction, 5% OCV and 0.22 ns of setup uncertainty.

| target | 137.5 MHz hand-off | 150 MHz hand-off |
| --- | --- | --- |
| SIGNOFF PASS at every level | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks [1.5 run] | the same [1.5 run] |
| setup at 7.2727 and 6.6667 ns, hold | +0.327; +0.190 ns, hold +0.073; +0.094 ns [1.5 run] | +0.253; +0.384 ns, hold +0.079; +0.098 ns [1.5 run] |
| flat timing, functional | setup +0.104, hold +0.049 ns [1.5 run] | setup +0.224, hold +0.078 ns [1.5 run] |
| partition budgets, four copies | 0 of 1,184 pin times missed [1.5 run] | 0 of 1,184 missed [1.5 run] |
| one sample every 4 cycles | 4 cycles [1.5 run] | 4 cycles [1.5 run] |
| die at most 1,240,000 and 6,150,000 um2 | 1,237,938; 6,148,813 um2 [outline closure] | the same outlines |
| 52% partition utilization | 52.2% [outline closure] | 52.1% [150 MHz closure] |
| about 15,000 and 13,000 cells | 11,708 [outline closure]; 13,142; 972 spares [1.5 run] | 11,665 [150 MHz closure]; 13,189; 972 spares [1.5 run] |
| clock insertion at most 5.1 ns | 1.638 ns [outline closure]; 2.513 ns flat [1.5 run] | 1.783 ns [150 MHz closure]; 2.403 ns flat [1.5 run] |
| skew at most 0.6 ns flat | 0.481 ns [1.5 run] | 0.408 ns [1.5 run] |
| hold buffers under 10% of cell area | 3.90%; 3.00% [1.5 run] | 3.81%; 1.32% [1.5 run] |
| static IR drop 2.0% and 1.0% | 0.084% VDD, 0.090% VSS (top) [1.5 run] | 0.103% VDD, 0.095% VSS (top) [1.5 run] |
| four scan chains per level | 4 x 500; 3 x 2,904 and 2,903 shift cycles [1.5 run] | the same [1.5 run] |
| 90% line and branch coverage | 100%, 100%; 99.8%, 97.7% [1.5 run] | the same |
| mutants at sign-off's bars | 96.7% (control 80%); 100% (90%) [1.5 run] | the same |
| DRC and LVS clean | 0, pass [1.5 run] | 0, pass [1.5 run] |
| memories safe at reset assertion | reset-assertion pass, reset-timing +0.747 ns [1.5 run] | pass, +1.289 ns [1.5 run] |

## Status

Release 1.5 mends five faults of the top's control logic in release 1.4 (a
short dwell's retry, a restart of run over a refining dwell, HYP registers
read during a readout, STATUS during a dwell, and memory writes cut by a
reset), with the function of ECO 1 and ECO 2 now in the sources, and lays the
top out again in full, with its spare pool, on each grade's released
partition ([Hackberry-ACQ releases](doc/releases.rst), 1.5).

Release 1.5 is not signed off, and will not be until the two items open in
[signoff/pending](signoff/pending) pass. Its release run from a clean clone
gave SIGNOFF PASS on both partitions and both tops [1.5 run], but ended with
exit status 2: the survivors' proof valid_head reached no verdict within its
6,600 s limit (the other three proofs pass and head_wait fails as set). The
timing correlation of that run asks more setup margin of the flow than it
keeps (1.13 ns against 0.45 at 137.5 MHz, 0.93 against 0.60 at 150 MHz), on
long wires where the flow's extraction reads more slack than sign-off's. The
hand-off notes' section Open items lists both. The ports and registers are in
[Hackberry-ACQ interface](doc/interface.rst).

The ECO stages of releases 1.1 and 1.4 (`flow/eco*`, `eco/`, their sign-off
configurations and design files) are no longer built. They and releases 1.0
to 1.4 build at commit c6d49fd.

## Building

CI runs `make check` from a clean checkout in about 6 minutes. It judges the
designs and benches of both levels and of the 150 MHz grade, takes the
partition through placement, equivalence, the early checks and the floorplan
check, places the top with its spares, and checks the top's netlist for the
memories' safety at reset assertion.

`make signoff` builds and judges both grades side by side, with the proofs of
four surviving mutants. `SPEED=137` or `SPEED=150` takes one grade, and
`SIGNOFF_JOBS=8` gives sign-off more cores.

The project needs the machine's `signoff` command. It is the project's
sign-off, and only SIGNOFF PASS counts. Synthesis, layout, simulation and
equivalence run on the tools listed in [Tools](tools/README.rst) with their
versions and steps. OpenROAD and KLayout draw the pictures and OpenROAD runs
the reset-timing check, Python 3 runs the model, and the IHP SG13G2 kit is
read from `$PDK_ROOT`.

| target | what it does |
| --- | --- |
| `make signoff` | layouts, whole sign-off runs, own checks and hand-off folder of both grades |
| `make own-checks`, `make handoff` | the own checks, and the hand-off folder with `SHA256SUMS` |
| `make hackberry_acq-final`, `make acq_corr-final` | a level's layout; also `spare-report`, `timing-correlation` |
| `make reset-assertion`, `make reset-timing` | the memories at reset assertion, on the netlist and in timing |
| `make formal-survivors` | proofs that four surviving mutants change no output of the top |
| `make bench`, `make cases` | the top-level bench, and its cases from the model |
| `make synth-corr`, `make synth-top` | synthesis of a level |

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, plans, hand-off notes, releases |
| `rtl/` | SystemVerilog of the partition and the top |
| `tb/` | benches, scan and reset checks, models of kit cells |
| `model/`, `tests/cases/` | bit-exact reference model, and the bench cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and their settings |
| `eco/` | the patches of the ECOs of releases 1.1 and 1.4 |
| `signoff/` | sign-off configurations, limits, open items, own checks |
| `tools/` | everything that names the tools of the flow |
| `runs/` | table of runs and a record of each run that decided something |

[1.5 run]: runs/017_release_1_5_second.rst
[outline closure]: runs/004_outline_closure.rst
[150 MHz closure]: runs/008_grade_150_closure.rst
