Hackberry-ACQ hand-off notes, 150 MHz grade
============================================

Hackberry-ACQ is the subcarrier and symbol-rate acquisition engine of the
ground receiver. It is one hard block in IHP SG13G2, ``hackberry_acq``, which
runs on one clock and sits between the carrier loop to the north and the
symbol synchronizer to the south. The top holds its own logic, two memories
and four placed copies of one hardened correlator partition, ``acq_corr``,
with four memories each, so 18 memories in all. Its behaviour at the ports is
given in `Hackberry-ACQ interface` and its design in `Hackberry-ACQ
specification`.

These notes go with the hand-off folder of release 1.2, the block's 150 MHz
grade. The grade keeps the function, cycle counts, outline, pins and pin
edges, floorplan, memories and partition placements of release 1.1, the held
register read included. What changes is the clock period and the port budgets
that follow from it (`Hackberry-ACQ specification`, section Speed grade of
150 MHz). Release 1.1 was an ECO on the routed 1.0 top, whereas both levels of
the grade are synthesized and laid out in full. They are built from a copy of
the 1.1 sources in ``build/g150/src`` with the define ``ACQ_GRADE_150``, which
selects no RTL difference. The partition was laid out anew for the grade, and
its views and budgets are the grade's own.

The folder is ``build/g150/handoff``. ``make signoff RELEASE=1.2`` builds it
at the end of the whole flow, after the sign-off runs of both levels and the
own checks. Once these have run, ``make RELEASE=1.2 handoff`` (also spelled
``make g150-handoff``) builds the folder again. The folders of release 1.1
(``build/handoff``) and release 1.0 (``build/handoff-1.0``) are separate and
are not touched by the grade.

Views
-----

Every file of the folder is listed in ``SHA256SUMS`` with its digest. The
column "made by" gives the make target that writes the file, always run with
``RELEASE=1.2``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 18 14

   * - file
     - view
     - made by
     - run
   * - hackberry_acq.gds
     - routed top, merged with the cells', memories' and partition's layouts
     - ``hackberry_acq-final``
     - release 1.2
   * - hackberry_acq.lef
     - abstract of the top
     - ``top-views``
     - release 1.2
   * - hackberry_acq_slow.lib, _typ.lib, _fast.lib
     - timing models of the top, one a corner
     - ``top-views``
     - release 1.2
   * - hackberry_acq_slow.spef, _fast.spef
     - sign-off's extraction of the routed top, from the whole run of
       ``signoff/hackberry_acq_150.toml``
     - ``signoff-hackberry_acq``
     - release 1.2
   * - hackberry_acq.v
     - routed netlist of the top, partitions as ``acq_corr`` instances
     - ``hackberry_acq-final``
     - release 1.2
   * - hackberry_acq_150.sdc, hackberry_acq_150_func.sdc,
       hackberry_acq_150_shift.sdc
     - constraints of the top
     - committed, ``constraints/``
     - none
   * - acq_corr.gds
     - routed partition, merged with the cells' and memories' layouts
     - ``acq_corr-final``
     - release 1.2
   * - acq_corr.lef
     - abstract of the partition
     - ``acq_corr-views``
     - release 1.2
   * - acq_corr_slow.lib, _typ.lib, _fast.lib
     - timing models of the partition, one a corner
     - ``acq_corr-views``
     - release 1.2
   * - acq_corr.v
     - routed netlist of the partition
     - ``acq_corr-final``
     - release 1.2
   * - acq_corr_150.sdc, _func.sdc, _shift.sdc
     - the partition's budget constraints
     - committed, ``constraints/``
     - none
   * - acq_corr_budgets.txt
     - budget table by port group, measured in the four placed copies
     - ``budget-table``
     - release 1.2
   * - clock_report.txt
     - insertion, skew and memory offsets, hold-buffer area
     - ``clock-report``
     - release 1.2
   * - handoff_150.rst
     - these notes
     - committed
     - none

The timing models come from each level's routed database with its propagated
clock tree and extracted wires, so they carry the tree's latency to every
register. Each corner is written in a session of its own, because with several
corners loaded every model would take the slow corner's clock-to-output. The
models leave out the driving cell of the constraints, since the chip drives
the ports itself. The abstracts obstruct every layer that the level uses, up
to TopMetal2 at the top, so nothing of the chip is placed or routed over the
block. The SPEF files are sign-off's extraction, not the flow's. The hand-off
target refuses them unless sign-off read the same routed layout that the
other views come from, and it refuses a clock report or budget table that is
older than that extraction or that lacks a section.

Corners and modes
-----------------

The corners and modes are those of release 1.1, with the grade's period.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - corner
     - standard cells
     - memories
     - views
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - Liberty of both levels, SPEF of the top
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - Liberty of both levels
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - Liberty of both levels, SPEF of the top

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - mode
     - constraints
     - clock
     - scan_en and test_mode
   * - func
     - hackberry_acq_150_func.sdc
     - 6.6667 ns
     - both held at 0
   * - shift
     - hackberry_acq_150_shift.sdc
     - 40 ns, 25 MHz
     - both held at 1

Each mode file sets the mode and reads ``hackberry_acq_150.sdc`` from its own
folder, and the three files must stay together. Read alone, the shared file
gives the flow's constraints, with scan_en and test_mode left free. Both modes
use 0.22 ns of setup and 0.05 ns of hold uncertainty and 5% on-chip variation
on cells and wires. The partition's files follow the same pattern around
``acq_corr_150.sdc``.

Floorplan
---------

The floorplan is that of release 1.1. The partition is 1,073.76 by
1,152.90 um and the top 4,959.36 by 1,239.84 um. Both outlines follow from
the floorplan settings, and the top's is derived from the partition's abstract
as a 4:1 strip. The LEF files are the reference for every figure below. The
four copies stand in one row, 3.78 um above the top's south edge, and the
top's column lies between the inner pair. Each copy's pin group faces the
column, which is why the east pair is mirrored about the vertical axis.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 32

   * - instance
     - orientation
     - west edge, from the top's west edge
     - pin group
   * - u_corr0
     - R0
     - 19.20 um
     - east end of its north edge
   * - u_corr1
     - R0
     - 1,122.96 um
     - east end of its north edge
   * - top column
     -
     - 2,196.72 um, 565.92 um wide
     - ingress north, egress south
   * - u_corr2
     - MY
     - 2,762.64 um
     - west end of its north edge
   * - u_corr3
     - MY
     - 3,866.40 um
     - west end of its north edge

The top relies on the keep-outs below. They hold no cells of the top, and
the plain channels carry only supply straps. The north channel above the
partitions holds the top's cells near the column, the partition pin wires and
the clock trunk.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - region
     - size
     - use
   * - plain channels, u_corr0 to u_corr1 and u_corr2 to u_corr3
     - 30 um wide
     - keep-out up to the partitions' north edge, supply straps only
   * - margins west of u_corr0 and east of u_corr3
     - 19.2 um wide
     - keep-out up to the partitions' north edge
   * - halo round each partition
     - 5 um
     - keep-out
   * - pin band above each partition
     - 30 um high
     - keep-out, for the pin wires as they turn toward the column
   * - north channel
     - 79.38 um high
     - the top's cells, pin wires and clock trunk
   * - halo round each memory, both levels
     - 8 um
     - keep-out
   * - strips beside the top's memory pair
     - column edge to halo
     - keep-out, for the wires that leave the pair's channel

Pins
----

The pins are those of release 1.1. Signal pins are placed by groups, each
held to a stretch of its edge that is measured from an anchor on that edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 36 12 10 16

   * - level
     - edge
     - stretch
     - layer
     - pitch
     - ports
   * - top
     - north
     - 2,379.68 to 2,579.68 um from the west corner, centred
     - Metal4
     - 2 um
     - clk, rst_n, in_*
   * - top
     - south
     - 2,379.68 to 2,579.68 um from the west corner, centred
     - Metal4
     - 2 um
     - out_*
   * - top
     - west
     - 1,162.34 to 1,232.34 um from the south corner
     - Metal3
     - 2 um
     - scan_en, test_mode, scan_in
   * - top
     - east
     - 1,162.34 to 1,232.34 um from the south corner
     - Metal3
     - 2 um
     - scan_out
   * - partition
     - north
     - 710.76 to 1,065.76 um from the west corner of the upright abstract
     - Metal4
     - 4 um
     - all 79 signal ports

The top's supply pins are its TopMetal2 straps, 2.2 um wide, which run east
to west over the whole die. VDD and VSS alternate 37.8 um apart, so each net
has a strap every 75.6 um. The chip's grid joins them there. The partition's
supply pins are its TopMetal1 straps, which run north to south with the same
width and spacing. The top's own TopMetal1 straps stop at the partitions,
and its TopMetal2 straps join the partitions' TopMetal1 pins. Inside the
block the static IR drop is held to 2.0% in the partitions and 1.0% in the
top, from the top's supply pins.

Scan
----

Each level has four chains, in the order of release 1.1. Chain i of the top
runs as follows, with a lockup latch at each step where it passes from one
clock tree to another, placed next to the pin where it enters the next tree.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - order
     - element
     - lockup latch before it
   * - 1
     - ``scan_in[i]``, west edge
     -
   * - 2
     - u_corr0, its chain i
     -
   * - 3
     - u_corr1, its chain i
     - scan_lockup_i_1
   * - 4
     - the top's own flip-flops, band i
     - scan_lockup_i_2
   * - 5
     - u_corr2, its chain i
     - scan_lockup_i_3
   * - 6
     - u_corr3, its chain i
     - scan_lockup_i_4
   * - 7
     - ``scan_out[i]``, east edge
     -

The latches are sg13g2_dllrq_1 with RESET_B tied high and the gate on
``clk``, so they are open while the clock is low. That makes 16 in all, and
the top's sign-off configuration allows them by name. Inside a partition the
chains take strips from west to east, and in the top's column bands from
south to north. Each chain is ordered by nearest neighbour between its ports,
with ungated flip-flops at both ends. The memories are in no chain, and
shifting does not write them, because their enables are held off while
``scan_en`` is high. Capture runs on the functional clock and is timed as the
functional mode.

Chains 0 to 2 hold 2,730 flip-flops each and chain 3 holds 2,729. Each chain
has 500 in every partition, and the top's own bands hold 730, 730, 730 and 729.
The grade has no ECO flip-flops, since its top was synthesized in full.

Reset and test mode
-------------------

Reset and test mode work as in release 1.1. ``rst_n`` is active low. It may
be asserted at any time, without regard to the clock, and its release passes
a two-stage synchronizer in the top, so the block leaves reset on the second
rising edge after ``rst_n`` rises. The clock must run for the release to take
effect. The synchronizer resets all four partitions through their ``rst_n``
pins, and the whole engine leaves reset on one edge. While ``rst_n`` is low,
``in_ready`` and ``out_valid`` are low. The slot counter starts at 0 in the
first cycle after the release, and ``in_ready`` first rises in slot cycle 0 of
the second slot, four cycles after the release. A reset abandons the work in
progress, the memories keep their contents, and the first egress word after it
is the status word. The details are in `Hackberry-ACQ interface`, sections
Clock, reset and slots and Reset in mid-traffic, and in `Hackberry-ACQ
specification`, section Reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - in function
     - in scan shift
     - effect when high
   * - test_mode
     - held low by the chip
     - high
     - the raw ``rst_n`` drives every reset pin, past the synchronizer
   * - scan_en
     - held low by the chip
     - high
     - the chains shift, every clock gate opens, memory enables are off
   * - rst_n
     - reset, released through the synchronizer
     - driven and held still by the tester
     - normal operation

The partition's ``test_mode`` pin reads nothing inside, since the top already
selects the partition's reset in test mode. The pin stays on the boundary so
that every level has the same scan interface.

Assumptions about the neighbours
--------------------------------

The block was timed with the budgets below at its ports. Each delay counts
from the mean clock arrival at the block's port registers, so the chip's
tree should deliver ``clk`` to the neighbours' port registers at the block's
mean insertion delay. The constraint files take that mean arrival from a
helper of the sign-off tools. A timer without it has to set the same delays
against the mean insertion delay by hand. The limits come from `Hackberry-ACQ
specification`, section Speed grade of 150 MHz.

The clock tree is held to the limits of release 1.1. Its insertion delay is at
most 5.1 ns at either level, the flat skew at most 0.6 ns, and hold buffers
take under 10% of the cell area at each level. The grade's measured figures,
the mean insertion delay among them, are in ``clock_report.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 28 16 12 16

   * - ports
     - outside the block
     - delay in function
     - minimum
     - drive or load
   * - in_valid, in_type, in_data (inputs), in_ready (output)
     - the carrier loop, north, launches the inputs and captures in_ready
     - 2.6667 ns, 40% of the period
     - 0 ns
     - sg13g2_buf_4 at the inputs, 10 fF at in_ready
   * - out_valid, out_type, out_data (outputs), out_ready (input)
     - the symbol synchronizer, south, captures the outputs and launches
       out_ready
     - 3.0 ns, 45% of the period
     - 0 ns
     - 20 fF at the outputs, sg13g2_buf_4 at out_ready
   * - scan_en, test_mode, scan_in, scan_out
     - the tester
     - 40% of the period
     - 0 ns
     - sg13g2_buf_4, 10 fF
   * - rst_n
     - the chip's reset
     - input, as the scan ports
     - no hold check
     - sg13g2_buf_4

In scan shift every port has 40% of the shift period. The assertion of
``rst_n`` must reach every reset pin within one period of the port. The
uncertainties given under Corners and modes must also cover the clock's
jitter at the pin.

The grade's partition abstract was built to the budgets below, which give the
top 60% of the period at the bus pins. The budget table gives, for each of the
four placed copies, the figure that the top's side takes and the margin that
is left.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - partition ports
     - dir
     - maximum, func
     - maximum, shift
     - minimum
   * - bc_*, ro_start, rst_n
     - in
     - 4.0 ns
     - 24 ns
     - -0.1 ns
   * - ro_valid, ro_data, ro_last
     - out
     - as the inputs
     - as the inputs
     - -0.25 ns
   * - scan_in
     - in
     - 75% of the period
     - 75% of the period
     - 0 ns
   * - scan_out
     - out
     - 75% of the period
     - 75% of the period
     - -3% in func, -0.5% in shift
   * - scan_en, test_mode
     - in
     - 40% of the period
     - 40% of the period
     - 0 ns
   * - clk
     - in
     - a sink of the top's tree
     -
     -

The minimum budgets of the bus pins are kept from release 1.1. They were
checked against the clock arrivals in the grade's four placed contexts, where
the broadcast inputs keep 0.133 ns of margin and the readout outputs 0.213 ns.

Checks and results
------------------

The checks below were run on the grade. Their figures, and the digests of the
folder's files, are given in the release record (runs, Release 1.2 run).

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - check
     - views
     - pass condition
   * - whole sign-off run of ``signoff/acq_corr_150.toml``
     - partition GDS, netlist, constraints
     - SIGNOFF PASS
   * - whole sign-off run of ``signoff/hackberry_acq_150.toml``
     - top GDS, netlist, constraints, partition views
     - SIGNOFF PASS
   * - scan shift through every chain, both levels
     - routed netlists
     - every chain shifts
   * - four-state reset check
     - RTL and routed netlists
     - no unknown control output after reset
   * - clock report, both levels and flat
     - both routed levels and the flat design
     - insertion, skew and hold-buffer area within the limits above
   * - partition port budgets in the four placed contexts, func and shift
     - flat design with sign-off's extraction
     - no negative margin
   * - flat timing, func and shift, slow and fast
     - both netlists with sign-off's extraction
     - no negative slack
   * - budget table
     - pin times of the port-budget check
     - whole, no row misses its budget

The sign-off runs include the bench on the RTL, gate simulation of the
synthesized and routed netlists, coverage, mutants and the equivalence of
each netlist with its RTL. Everything other than the two sign-off runs is an
own check of the project.

Open items
----------

The grade's sign-off configurations list no open item. These points are known
and stated for the integrator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - point
     - note
   * - cell limits
     - The grade's locked sign-off limits plan 30,000 cells for the partition
       and 26,000 for the top, as in release 1.1. They are deliberate
       ceilings at twice each estimate. The grade's counts are in the release
       record.
   * - equivalence
     - As in release 1.1, sign-off proves each netlist equal to its RTL except
       for a small share of compare points, which rest on 20,000 random
       cycles instead of a proof: 48 of 7,162 in the partition and 7 of 9,242
       in the top.
   * - unloaded readout pins
     - ``ro_valid`` and ``ro_last`` of u_corr1 to u_corr3 drive nothing in
       the top, which takes them from u_corr0 alone, so the budget table
       shows them as untimed.
   * - shortest dwell
     - The half-rate test is specified for dwells of at least 100 symbols
       (`Hackberry-ACQ interface`, section Shortest dwell).
   * - register reads
     - A read that arrives while a reply waits is held, and one that arrives
       while another read is held is dropped and counted. Reads at least
       14 + H cycles apart are never even held. Closer reads can fall behind
       a result packet, and `Hackberry-ACQ interface`, section Register
       reads, says when they are safe. A held read gives the register's
       value when it is issued, so a host that reads a register and then
       writes it must wait for the reply.
   * - no RTL difference
     - The define ``ACQ_GRADE_150`` selects no RTL difference, so the grade's
       mutants and coverage repeat those of release 1.1 on the same RTL.
   * - top clock report
     - The top's section lists its own registers and the four partition
       clock pins apart. The flat skew is the judged figure.
   * - DRC run time
     - The DRC decks read the top flat with all 18 memories and are the
       longest part of the top's sign-off run. The top's configuration
       therefore raises every tool's time-out fourfold, as in release 1.1.
   * - stricter antenna deck
     - The stricter antenna deck of the sign-off notes is run by hand, not by
       ``make signoff``. On the grade's top GDS (digest 05616dd5ec566eff) it
       gave 0 markers (runs, 150 MHz grade closure).
