Hackberry-ACQ releases
======================

Figures give the partition, then the top. Setup is timed at the slow corner
(1.08 V, 125 C) and hold at the fast corner, with sign-off's extraction, 5%
OCV and 0.22 ns of setup uncertainty. Clock insertion is the latest arrival
at a flip-flop or memory clock pin in the own clock report at the slow
corner, and skew is taken over every such pin. Power is sign-off's estimate
at the typical corner from the bench's activity.

1.5
---

Not signed off. The sign-off command passes at both grades, but the
survivors' proof valid_head and the timing correlation have not passed
(below), and the release is signed off only when they do.

Release 1.5 mends five faults of the top's control logic in release 1.4,
found at both grades: a short dwell that ended while the next entry was
taken was retried with that entry's fields; after run was cleared and set
again over a refining dwell, dwells and candidates of the two runs mixed;
HYP_ENERGY and HYP_BIN read during a readout gave values of no dwell;
STATUS showed the entry being loaded ahead; and a reset asserted during a
memory write could write another word. The sources now hold the function
of ECO 1 and ECO 2 as well (the patches of ``eco/read_hold`` and
``eco/half_rate_off`` applied), and the top is laid out again in full for
each grade, with the spare pool of release 1.3, on the released partitions
byte for byte. The reset scheme changes: ``in_ready``, ``out_valid`` and
the partitions are reset at once, the top's own logic on the second edge
after ``rst_n`` falls, and the synchronizer's last stage gates both top
memories' enables from the edge after the reset asserts until the release.
The synchronizer holds two chains of two flops, one of them on the falling
edge (`Hackberry-ACQ specification`, section Reset). Global placement sets
the broadcast copies over the pins of the partition each drives. The review
of the change is in `Hackberry-ACQ design review`, items 30 to 37, and the
layout runs in the run records Top layouts of release 1.5 and Second top
layouts of 1.5.

``make signoff`` builds both grades side by side from ``rtl/``: the
partitions, the tops, the whole sign-off runs of ``signoff/acq_corr.toml``,
``signoff/hackberry_acq.toml``, ``signoff/acq_corr_150.toml`` and
``signoff/hackberry_acq_150.toml``, the survivors' proofs, the own checks
(``make reset-assertion`` and ``make reset-timing`` added) and a hand-off
folder per grade (``build/handoff`` and ``build/g150/handoff``), with the
notes `Hackberry-ACQ hand-off notes` and its 150 MHz counterpart. The ECO
stages of releases 1.1 and 1.4 are no longer built; releases 1.0 to 1.4 and
their notes build at c6d49fd.

The release run (runs, Second release 1.5 run) gave SIGNOFF PASS on both
partitions (29 checks) and both tops (30 checks) and ended with exit status
2. The survivors' proof valid_head reached no verdict within its 6,600 s limit
(wait_second, length_second and shadow_lane3 proved, head_wait failed as
set), and the timing correlation asks 1.13 and 0.93 ns of setup margin of
the flow, which keeps 0.45 and 0.60 ns. Both stand in ``signoff/pending``.

Figures
~~~~~~~

The figures are those of the release run (runs, Second release 1.5 run).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - 137.5 MHz
     - 150 MHz
   * - sign-off setup and hold
     - +0.327 and +0.190 ns; +0.073 and +0.094 ns
     - +0.253 and +0.384 ns; +0.079 and +0.098 ns
   * - flat timing
     - functional setup +0.104 ns, hold +0.049 ns
     - functional setup +0.224 ns, hold +0.078 ns
   * - cells, cell area, power, IR drop
     - 13,142 synthesized, 408,933 um2, 91.3 mW, 0.084% VDD
     - 13,189 synthesized, 404,718 um2, 99.7 mW, 0.103% VDD
   * - coverage and mutants
     - 99.8% lines, 97.7% branches; 100% (control 90%)
     - the same
   * - clock
     - insertion 2.513 ns, skew 0.481 ns, hold cells 3.00%
     - insertion 2.403 ns, skew 0.408 ns, hold cells 1.32%
   * - partition budgets
     - 0 of 1,184 missed
     - 0 of 1,184 missed
   * - open
     - survivors' proof valid_head, timing correlation
     - the same

1.4
---

Release commit: the commit that adds the release record (runs, Release 1.4
run) and this entry to 581dabf, the commit of the release run, with only
documents and run records between them.

Release 1.4 is ECO 2, the half-rate test switched off by REFINE_TOL bit 31,
made in metal only on both bases of release 1.3. A host that runs dwells
shorter than 100 symbols can set the bit to keep both rates in the candidate
list and choose between them itself (`Hackberry-ACQ interface`, sections
Address map, Results and Shortest dwell). With the bit 0 every egress word is
that of release 1.1, cycle for cycle. The RTL change is the patch set
``eco/half_rate_off`` on the 1.1 sources, the same for both grades. On each
base the patch list reconnects 2 spare flops and 5 spare gates of the south
region and moves two released pins; no cell is added, removed, moved or
resized, the fill stays, TopMetal1, TopMetal2 and their vias are held, and
the masks that change are Metal1 to Metal5 and Via1 to Via4 (runs, ECO 2 in
metal only). The partitions are those of 1.0 and 1.2 byte for byte. The
ECO'd bases replace the 1.3 bases as the grades' hand-offs. The plan's review
of ECO 2 is in `Hackberry-ACQ design review`, items 27 to 29.

``make signoff`` now builds the current release, 1.4, for both grades side
by side: the partitions, the 1.3 bases, ECO 2 on each, the whole sign-off
runs of ``signoff/acq_corr.toml``, ``signoff/hackberry_acq_eco2.toml``,
``signoff/acq_corr_150.toml`` and ``signoff/hackberry_acq_150_eco2.toml``, the
survivors' proofs, the own checks and a hand-off folder per grade
(``build/handoff-eco2`` and ``build/g150/handoff-eco2``) with the spare
report after the change and the list of mask layers. The notes are
`Hackberry-ACQ hand-off notes, 137.5 MHz base with ECO 2 (release 1.4)` and
its 150 MHz counterpart. ``RELEASE=1.0`` to ``1.3`` build the earlier
releases.

One ``make signoff SIGNOFF_JOBS=6`` from a clean clone of 581dabf, with an
empty build folder, an empty ``HOME`` and ``env -i``, ran end to end in
3,865 s and exited 0: SIGNOFF PASS for ``acq_corr`` and ``acq_corr_150`` (29
checks each) and for ``hackberry_acq_eco2`` and ``hackberry_acq_150_eco2`` (31
checks each: frozen, levels, goals and record included), the four survivors'
proofs passed and the fifth task failed as it must, every own check passed on
both ECO'd bases, and both hand-off folders were built. Its layouts are byte
for byte those of the working checkout, and the bases and partitions are
those of releases 1.3, 1.0 and 1.2; in the same clone the layouts of releases
1.0, 1.1 and 1.2 were rebuilt with the digests of their records. A first run
from e3c89c1 passed sign-off on all four but failed the budget table, which
ran beside the port budgets; ``make signoff`` now runs the own checks one at
a time.

The testbench is not locked for this release. The new cases go into four
existing runs of the twelve (config, refine, reset_mid and sequence), and the
exact cycle that decides a write meeting a scan is not tested
(`Hackberry-ACQ verification`, section Release 1.4: the half-rate switch).

Figures
~~~~~~~

The figures are those of the release run from 581dabf (runs, Release 1.4
run). Timing, area, power, IR drop, clock and scan figures are those of the
1.3 bases within their last digit.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - ECO 2, 137.5 MHz
     - ECO 2, 150 MHz
   * - sign-off setup and hold
     - +0.327 and +0.669 ns; +0.073 and +0.103 ns
     - +0.253 and +0.420 ns; +0.079 and +0.102 ns
   * - flat timing
     - functional setup +0.380 ns, hold +0.049 ns; shift +17.4 ns, +0.049 ns
     - functional setup +0.224 ns, hold +0.049 ns; shift +17.6 ns, +0.049 ns
   * - the change
     - 2 flops and 5 gates of 972 spares; 21 nets rerouted; 0 cells added,
       removed, moved or resized
     - 2 flops and 5 gates; 20 nets rerouted; 0 cells changed
   * - masks that change
     - Metal1 to Metal5, Via1 to Via4
     - the same
   * - cell area, power, IR drop
     - 336,854 um2, 89.8 mW, 0.080%
     - 339,481 um2, 98.6 mW, 0.109%
   * - coverage and mutants
     - 99.6% lines, 97.6% branches; 100% (control 90%)
     - the same
   * - clock
     - insertion 2.214 ns, skew 0.312 ns, hold cells 0.49%
     - insertion 2.325 ns, skew 0.299 ns, hold cells 0.57%
   * - survivors' proofs
     - 4 proved, 1 failing as set (538 to 2,581 s)
     - run once for both grades

1.3
---

Release commit: the commit that adds the release record (runs, Release 1.3
run) and this entry to 2daf90c, the commit of the release run, with only
documents and run records between them.

Release 1.3 is the base of both grades for later changes in metal only. Each
grade's top is laid out again in full from the 1.1 sources with a pool of 972
spare cells (448 gates, 48 scan flops, 176 tie cells and 300 antenna diodes
in 32 clusters of seven regions), on the grade's released partition byte for
byte: the 1.0 partition at 137.5 MHz and the 1.2 partition at 150 MHz. The
function is that of release 1.1, and the RTL is not changed. The partition
has no spares. From this release on, the top's base layers are frozen, and a
change reconnects spares on Metal1 to Metal5 (`Hackberry-ACQ
specification`, section Spare cells: the metal-only bases of release 1.3).
The 137.5 MHz base replaces release 1.1's top as that grade's hand-off, and
the 150 MHz base replaces release 1.2's top. The plan's review of the bases
is in `Hackberry-ACQ design review`, items 23 to 26.

``make signoff RELEASE=1.3`` builds both bases side by side, in
``build/base`` and ``build/g150/base``, with their partitions, the whole
sign-off runs of ``signoff/acq_corr.toml``, ``signoff/hackberry_acq_base.toml``,
``signoff/acq_corr_150.toml`` and ``signoff/hackberry_acq_150_base.toml``, the
own checks and a hand-off folder per base (``build/handoff-base`` and
``build/g150/handoff-base``) with its spare report. The notes are
`Hackberry-ACQ hand-off notes, 137.5 MHz base (release 1.3)` and
`Hackberry-ACQ hand-off notes, 150 MHz base (release 1.3)`. Releases 1.0,
1.1 and 1.2 are still built by ``make signoff RELEASE=...``, with the
layouts of their records.

One ``make signoff RELEASE=1.3`` from a clean clone of commit 2daf90c, with
an empty build folder, an empty ``HOME`` and ``env -i``, ran end to end in
4,763 s and exited 0: SIGNOFF PASS for ``acq_corr`` and ``acq_corr_150``
(29 checks each) and for ``hackberry_acq_base`` and ``hackberry_acq_150_base``
(30 checks each, levels, goals and record included), every own check passed
on both bases (scan through every chain with the spare flops, four-state
reset, clock report, port budgets in four contexts, flat timing in both
modes, the stricter antenna deck with 0 markers, the spare report and the
timing correlation), and both hand-off folders were built. Setup and hold at
sign-off are +0.669 and +0.103 ns at 137.5 MHz and +0.420 and +0.102 ns at
150 MHz. Its layouts are byte for byte those of the working checkout, and
the partitions' are those of releases 1.0 and 1.2. In the same clone, the
layouts of releases 1.0, 1.1 and 1.2 were rebuilt with the digests of their
records. ``signoff run --release`` on both base configurations, in the
checkout with the lock compared, gave SIGNOFF PASS (31 checks each), with the
note that it left the kit's extra DRC rules out at this size; the release run
ran them. The release record gives the figures, the correlation tables and
the folders' checksums.

The testbench is no longer locked for this release. It keeps every run of
1.1, kills one more of the partition's control mutants (85%, from 80%), and
the other four survivors are proved equivalent in the top (`Hackberry-ACQ
verification`, section Mutants). The held-read cases that the 1.1
review left to the bench are kept runs, and the interface's result bound now
names the cycle for each host access.

Figures
~~~~~~~

The figures are those of the release run from 2daf90c and its own checks
(runs, Release 1.3 run), with the spare pool and the flow margins from the
run record of the bases (runs, Spare-cell bases). Sign-off, setup and hold
are given above. The outlines, the strip and the floorplan are those of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - 137.5 MHz base
     - 150 MHz base
   * - flat timing
     - functional setup +0.380 ns, hold +0.049 ns; shift +17.4 ns, +0.049 ns
     - functional setup +0.224 ns, hold +0.049 ns; shift +17.6 ns, +0.049 ns
   * - port budgets
     - 2.9 ns, 3.3 ns
     - 2.6667 ns, 3.0 ns
   * - partition budgets
     - 0 misses in 1,184 pin times
     - 0 misses in 1,184 pin times
   * - throughput
     - ``sample_cycles`` 4.00
     - ``sample_cycles`` 4.00
   * - utilization
     - 52.2% (the 1.0 partition)
     - 52.1% (the 1.2 partition)
   * - cells
     - 11,708 and 11,909 synthesized, and 972 spare cells
     - 11,665 and 11,964 synthesized, and 972 spare cells
   * - latency to the grid
     - 3 + 10 = 13 cycles
     - 3 + 10 = 13 cycles
   * - clock insertion
     - 1.638 ns; 2.214 ns flat
     - 1.783 ns; 2.325 ns flat
   * - skew
     - 0.312 ns flat
     - 0.299 ns flat
   * - hold buffers
     - 3.90%; 0.49%
     - 3.81%; 0.57%
   * - static IR drop
     - 0.051%; 0.080%
     - 0.084%; 0.109%
   * - scan
     - 4 x 500; 3 x 2,742 and 2,741, spare flops included
     - 4 x 500; 3 x 2,742 and 2,741, spare flops included
   * - coverage, lines and branches
     - 100%, 100%; 99.6%, 97.5%
     - 100%, 100%; 99.6%, 97.5%
   * - mutants
     - 96.7% (control 85%); 100% (90%)
     - 96.7% (85%); 100% (90%)
   * - DRC, LVS
     - 0, pass; 0, pass
     - 0, pass; 0, pass
   * - spare pool
     - 972 cells (448 gates, 48 flops, 176 ties, 300 diodes), all 1,104 inputs reachable in metal, ECO 1 fits
     - the same
   * - flow margins
     - 0.45 ns setup, 0.11 ns hold; the final layout asks 0.40 and 0.04
     - 0.42 and 0.08 ns; asks 0.37 and 0.06
   * - power
     - 20.6 mW; 89.8 mW
     - 22.6 mW; 98.6 mW

Open items
~~~~~~~~~~

None: the sign-off configurations' list of open items is empty. The points
that an integrator should know are listed in the hand-off notes of each
base, section Open items.

1.2
---

Release commit: the commit that adds the release record's last run (runs,
Release 1.2 run, section Third attempt) and this entry to 73dcfc9, the commit
of the release run, with only documents and run records between them.

Release 1.2 is the 150 MHz grade (6.6667 ns) of release 1.1: the same
function, held read included, the same cycle counts and port windows, and the
same floorplan, outlines, pins and memories, with the port budgets of the
shorter period (ingress 2.6667 ns, egress 3.0 ns). Release 1.1 stays as
released at 137.5 MHz. The grade has no RTL change. Its define,
``ACQ_GRADE_150``, goes to synthesis, the equivalence check, the simulator and
the grade's design files, and selects nothing yet. Both levels are laid out
in full from a copy of the 1.1 sources, with the grade's constraints and two
flow settings: a setup margin of 0.45 ns in the partition and 0.3 ns in the
top (`Hackberry-ACQ specification`, section Speed grade of 150 MHz; runs, 150
MHz grade closure). The plan's review of the grade is in `Hackberry-ACQ design
review`, items 18 to 22.

``make signoff RELEASE=1.2`` builds it in ``build/g150`` and its hand-off
folder in ``build/g150/handoff``, with the notes `Hackberry-ACQ hand-off
notes, 150 MHz grade`. ``make signoff`` and ``make signoff RELEASE=1.0``
still build releases 1.1 and 1.0; their layouts, rebuilt from clean clones
of a1e5766 and of 73dcfc9, have the digests recorded at their releases.

One ``make signoff RELEASE=1.2`` from a clean clone of commit 73dcfc9, with
an empty build folder, an empty ``HOME`` and ``env -i``, ran end to end in
3,525 s and exited 0: SIGNOFF PASS for ``acq_corr_150`` (29 checks) and
``hackberry_acq_150`` (30 checks, goals and levels included), every own check
passed on the grade's layouts (scan, X-propagation, clock report, port
budgets in four contexts, flat timing in both modes), and the hand-off folder
was built. Its layouts are byte for byte those of the grade's closure.
``signoff run --release`` on both configurations, in the checkout with the
lock compared, gave SIGNOFF PASS (30 and 31 checks), with the note that it
left the kit's extra DRC rules out at this size; the release run ran them.
An earlier attempt from a1e5766 failed only the top's ``record`` check, for
the power figure that 4e2b2bc adds, and one from 4e2b2bc was stopped with
its working session. The release record gives the figures and the folder's
checksums.

Figures
~~~~~~~

The figures are those of the whole sign-off runs with ``--record`` and ``make
RELEASE=1.2 own-checks`` on the layouts of commits 1d0fe11 (partition) and
fc682a2 (top) (runs, 150 MHz grade closure), which the release run from
73dcfc9 rebuilt byte for byte and signed off with the same figures (runs,
Release 1.2 run). The outlines, the strip and the floorplan are those of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - figure
     - target
     - release 1.2
   * - sign-off
     - SIGNOFF PASS at every level
     - PASS, 29 checks (``acq_corr_150``); PASS, 30 checks (``hackberry_acq_150``)
   * - setup
     - 6.6667 ns
     - +0.253 ns; +0.257 ns
   * - hold
     - slow and fast corners
     - +0.079 ns; +0.054 ns
   * - flat timing
     - both levels with sign-off's parasitics
     - functional setup +0.123 ns, hold +0.031 ns; shift +17.5 ns, +0.031 ns
   * - port budgets
     - ingress 40%, egress 45% of the period
     - 2.6667 ns, 3.0 ns
   * - partition budgets
     - hold in all four copies
     - 0 misses in 1,184 pin times
   * - throughput
     - one sample every 4 cycles
     - ``sample_cycles`` 4.00 (37.5 Msps)
   * - utilization
     - 52% in the partition
     - 52.1%
   * - cells
     - about 15,000 and 13,000
     - 11,665 and 11,964 synthesized
   * - latency to the grid
     - at most 16 cycles, equal in all four
     - 3 + 10 = 13 cycles (the same RTL)
   * - clock insertion
     - at most 5.1 ns
     - 1.783 ns; 2.250 ns flat
   * - skew
     - at most 0.6 ns flat
     - 0.312 ns flat
   * - hold buffers
     - under 10% of cell area
     - 3.81%; 0.57%
   * - static IR drop
     - 2.0% partition, 1.0% top
     - 0.084%; 0.099%
   * - scan
     - four chains per level, every flop
     - 4 x 500; 3 x 2,730 and 2,729
   * - coverage, lines and branches
     - 90%
     - those of release 1.1 (same RTL and bench)
   * - mutants
     - sign-off's bars
     - 96.7% (control 80%); 100% (90%)
   * - DRC, LVS
     - clean
     - 0, pass; 0, pass
   * - power
     -
     - 22.6 mW; 98.1 mW

Open items
~~~~~~~~~~

None: the sign-off configurations' list of open items is empty. The points
that an integrator should know are listed in `Hackberry-ACQ hand-off notes,
150 MHz grade`, section Open items.

1.1
---

Release commit: the commit that adds the release record (runs, Release 1.1
run) and this entry to 40d20d2, the commit of the release run, with only
documents, run records and the CI script's install of ``patch`` between
them.

Release 1.1 is release 1.0 with ECO 1. A register read whose header arrives
while a reply waits is now held and answered after that reply, where 1.0
dropped it, and only a read that finds another read held is dropped and
counted (`Hackberry-ACQ interface`, section Register reads). The change was
reviewed before its RTL was judged (`Hackberry-ACQ design review`, items 12
to 17), and the interface's spacing rules were corrected from that review.

The ECO was made on the routed 1.0 top, and the partitions are unchanged. The
frozen RTL, bench, model and scripts of 1.0 stay as they are, and ``make
signoff RELEASE=1.0`` rebuilds and signs off the 1.0 database. The RTL, model
and bench changes are the patches in ``eco/read_hold``, which make applies to
a copy. The ECO added 99 cells (94 from the patch's synthesis, 2 clock leaf
buffers for the new flip-flops and 3 buffers of repair) and removed the 27
cells that they replace, moved or resized no released cell, and rerouted the
nets it touched (runs, ECO 1: the held read). Its sign-off configuration,
``signoff/hackberry_acq_eco1.toml``, includes the locked limits of the top,
holds ports, pins, pin order, outline and placement to the 1.0 database and
sets the ECO's own goals on the cells added and nets rerouted.

One ``make signoff`` from a clean clone of commit 40d20d2, with an empty build
folder, ran end to end in 7,491 s and exited 0: SIGNOFF PASS for ``acq_corr``
(29 checks) and for the ECO's top ``hackberry_acq_eco1`` (31 checks, frozen,
goals, levels and record included), every own check passed on the ECO's
database, and the hand-off folder was built. The layouts equal those that the
ECO's whole run signed off in the checkout. ``signoff run --release`` on the
ECO's configuration gave SIGNOFF PASS with the lock compared. The release
record gives the figures and the folder's checksums.

Figures
~~~~~~~

The partition's figures are those of release 1.0, from its whole sign-off run
with ``--record`` on the layout of commit ed3388f (runs, Closure at the 52%
outline), and the top's are those of the ECO's whole run and own checks
(runs, ECO 1: the held read).

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - figure
     - target
     - release 1.1
   * - sign-off
     - SIGNOFF PASS at every level
     - PASS, 29 checks; PASS, 31 checks (``hackberry_acq_eco1``)
   * - setup
     - 7.2727 ns
     - +0.327 ns; +0.485 ns
   * - hold
     - slow and fast corners
     - +0.073 ns; +0.074 ns
   * - flat timing
     - both levels with sign-off's parasitics
     - functional setup +0.344 ns, hold +0.040 ns; shift +17.6 ns, +0.040 ns
   * - port budgets
     - ingress 40%, egress 45% of the period
     - 2.9 ns, 3.3 ns
   * - partition budgets
     - hold in all four copies
     - 0 misses in 1,184 pin times
   * - throughput
     - one sample every 4 cycles
     - ``sample_cycles`` 4.00 (34.375 Msps)
   * - die area
     - at most 1,240,000 and 6,150,000 um²
     - 1,237,938 um²; 6,148,813 um²
   * - utilization
     - 52% in the partition
     - 52.2%
   * - strip
     - 4:1, channels at most 30 um
     - 4.000:1, 30 um
   * - cells
     - about 15,000 and 13,000
     - 11,708 and 11,909 synthesized
   * - latency to the grid
     - at most 16 cycles, equal in all four
     - 3 + 10 = 13 cycles (RTL assertions)
   * - clock insertion
     - at most 5.1 ns
     - 1.638 ns; 2.280 ns flat
   * - skew
     - at most 0.6 ns flat
     - 0.409 ns flat
   * - hold buffers
     - under 10% of cell area
     - 3.90%; 0.62%
   * - static IR drop
     - 2.0% partition, 1.0% top
     - 0.051%; 0.090%
   * - scan
     - four chains per level, every flop
     - 4 x 500; 3 x 2,727 and 2,738
   * - coverage, lines and branches
     - 90%
     - 100%, 100%; 99.6%, 97.5%
   * - mutants
     - sign-off's bars
     - 96.7% (control 80%); 100% (90%)
   * - DRC, LVS
     - clean
     - 0, pass; 0, pass
   * - ECO
     - cells and nets at most 104 and 260
     - 99 added, 27 removed; 237 nets
   * - power
     -
     - 20.6 mW; 90.0 mW

Open items
~~~~~~~~~~

None: the sign-off configurations' list of open items is empty. The points
that an integrator should know are listed in `Hackberry-ACQ hand-off notes`,
section Open items.

1.0
---

Release commit: edc16e5, which adds documents and run records
to c999b95, the commit of the release run.

The first release of the block for chip integration. It contains the frozen
RTL of commit bb7d751, the floorplans of the 52% outline (partition
1,073.76 by 1,152.90 um, top 4,959.36 by 1,239.84 um), the constraints and
budgets of both levels, the bench and its cases, the reference model, the
sign-off configurations and the own checks. Everything in the hand-off folder
is built from these files by ``make signoff``.

One ``make signoff`` from a clean clone of commit c999b95, with an empty
build folder, ran end to end in 8,922 s and exited 0: SIGNOFF PASS for
``acq_corr`` (29 checks) and ``hackberry_acq`` (30 checks, goals and levels
included), every own check passed (scan, X-propagation, clock report, port
budgets, flat timing), and the hand-off folder was built. Its summary, figures
and the folder's checksums are in the release record (runs, Release 1.0 run).
The layouts it built are identical to those of the closure runs (runs,
Closure at the 52% outline), whose figures are recorded. After the release
commit, ``signoff run --release`` gave SIGNOFF PASS on both levels too (30 and
31 checks, the lock compared), as the release record says. A first attempt from
commit 35f6fd5 failed only the top's ``record`` check, since that commit did
not yet hold the top's recorded figures; the record describes it too.

The commits after c999b95 up to the release commit change only documents and
run records: the interface's reply-time line and two bench cycle counts of
the verification plan (3b878a4), then the release record, the runs index, the
README, this entry and the hand-off notes. ``make handoff`` at the release
commit therefore gives the same folder but for ``handoff.rst`` and the SPEF
files' date line.

Open items
~~~~~~~~~~

None: the sign-off configuration's list of open items is empty. The points
that an integrator should know are listed in `Hackberry-ACQ hand-off notes`,
section Open items.
