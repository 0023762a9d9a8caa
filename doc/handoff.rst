Hackberry-ACQ hand-off notes
============================

Hackberry-ACQ is the subcarrier and symbol-rate acquisition engine of the
ground receiver. It is one hard block in IHP SG13G2, ``hackberry_acq``, which
runs on one clock at 137.5 MHz and sits between the carrier loop to the north
and the symbol synchronizer to the south. The top holds its own logic, two
memories and four placed copies of one hardened correlator partition,
``acq_corr``, with four memories each, so 18 memories in all. Its behaviour at
the ports is given in `Hackberry-ACQ interface` and its design in
`Hackberry-ACQ specification`.

These notes go with the folder that ``make handoff`` builds. Release 1.1
adds ECO 1 to release 1.0: a register read whose header arrives while a reply
waits is held and answered after that reply, where 1.0 dropped it
(`Hackberry-ACQ interface`, section Register reads). The ECO edited the
routed 1.0 top. It added 99 cells and removed 27, moved or resized no
released cell, kept every port, pin and the outline, and rerouted the nets
it touched. The partitions, their views and their budgets are those of
release 1.0. The views of release 1.1 were made by one ``make signoff`` from
a clean clone, whose commit, figures and checksums are in the release record
(runs, Release 1.1 run). ``make signoff RELEASE=1.0`` still builds the
1.0 folder, into ``build/handoff-1.0``.

Views
-----

Every file of the folder is listed in ``SHA256SUMS`` with its digest. The
column "made by" gives the make target that writes the file.

.. list-table::
   :header-rows: 1
   :widths: 28 40 18 14

   * - file
     - view
     - made by
     - run
   * - hackberry_acq.gds
     - routed top, merged with the cells', memories' and partition's layouts
     - ``eco1-final``
     - release 1.1
   * - hackberry_acq.lef
     - abstract of the top
     - ``top-views``
     - release 1.1
   * - hackberry_acq_slow.lib, _typ.lib, _fast.lib
     - timing models of the top, one a corner
     - ``top-views``
     - release 1.1
   * - hackberry_acq_slow.spef, _fast.spef
     - sign-off's extraction of the routed top
     - ``signoff-eco1``
     - release 1.1
   * - hackberry_acq.v
     - routed netlist of the top, partitions as ``acq_corr`` instances
     - ``eco1-final``
     - release 1.1
   * - hackberry_acq.sdc, _func.sdc, _shift.sdc
     - constraints of the top
     - committed
     - none
   * - acq_corr.gds
     - routed partition, merged with the cells' and memories' layouts
     - ``acq_corr-gds``
     - release 1.1
   * - acq_corr.lef
     - abstract of the partition
     - ``acq_corr-views``
     - release 1.1
   * - acq_corr_slow.lib, _typ.lib, _fast.lib
     - timing models of the partition, one a corner
     - ``acq_corr-views``
     - release 1.1
   * - acq_corr.v
     - routed netlist of the partition
     - ``acq_corr-final``
     - release 1.1
   * - acq_corr.sdc, _func.sdc, _shift.sdc
     - the partition's budget constraints
     - committed
     - none
   * - acq_corr_budgets.txt
     - budget table by port group, measured in the four placed copies
     - ``port-budgets``, ``budget-table``
     - release 1.1
   * - clock_report.txt
     - insertion, skew and memory offsets, hold-buffer area
     - ``clock-report``
     - release 1.1
   * - handoff.rst
     - these notes
     - committed
     - none

The timing models come from each level's routed database with its propagated
clock tree and extracted wires, so they carry the tree's latency to every
register. Each corner is written in a session of its own, since with several
corners loaded every model would take the slow corner's clock-to-output. The
models leave out the driving cell of the constraints, because the chip drives
the ports itself. The abstracts obstruct every layer that the level uses, up
to TopMetal2 at the top, so nothing of the chip is placed or routed over the
block. The SPEF files are sign-off's extraction, not the flow's, and
``make handoff`` refuses them unless sign-off read the same routed layout that
the other views come from. It also refuses a clock report or budget table
that is older than that extraction or that lacks a section.

Corners and modes
-----------------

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
     - hackberry_acq_func.sdc
     - 7.2727 ns, 137.5 MHz
     - both held at 0
   * - shift
     - hackberry_acq_shift.sdc
     - 40 ns, 25 MHz
     - both held at 1

Each mode file sets the mode and reads ``hackberry_acq.sdc`` from its own
folder, so the three files stay together. Read alone, the shared file gives
the flow's constraints, with scan_en and test_mode left free. Both modes use
0.22 ns of setup and 0.05 ns of hold uncertainty and 5% on-chip variation on
cells and wires. The partition's files follow the same pattern.

Floorplan
---------

The partition is 1,073.76 by 1,152.90 um and the top 4,959.36 by 1,239.84 um.
Both outlines follow from the floorplan settings, and the top's is derived
from the partition's abstract as a 4:1 strip. The LEF files are the reference
for every figure below. The four copies stand in one row, 3.78 um above the
top's south edge, and the top's column lies between the inner pair. Each
copy's pin group faces the column, which is why the east pair is mirrored
about the vertical axis.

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

Signal pins are placed by groups, each held to a stretch of its edge that is
measured from an anchor on that edge.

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

Each level has four chains. Chain i of the top runs as follows, with a lockup
latch at each step where it passes from one clock tree to another, placed
next to the pin where it enters the next tree.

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
shifting never writes them, because their enables are held off while
``scan_en`` is high. Capture runs on the functional clock and is timed as the
functional mode. Each chain holds 2,727 flip-flops, 500 in each partition and 727 in the top,
but for chain 3, which holds the 11 flip-flops of ECO 1 as well (2,738, 738 in
the top).

Reset and test mode
-------------------

``rst_n`` is active low. It may be asserted at any time, without regard to
the clock, and its release passes a two-stage synchronizer in the top, so the
block leaves reset on the second rising edge after ``rst_n`` rises. The clock
must run for the release to take effect. The synchronizer resets all four
partitions through their ``rst_n`` pins, so the whole engine leaves reset on
one edge. While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low. A
reset abandons the work in progress, the memories keep their contents, and
the first egress word after it is the status word. The details are in
`Hackberry-ACQ interface`, sections Clock, reset and slots and Reset in
mid-traffic, and in `Hackberry-ACQ specification`, section Reset.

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
mean insertion delay, which the clock report gives. The constraint files take
that mean arrival from a helper of the sign-off tools. A timer without it has
to set the same delays against the mean insertion delay by hand. The limits
come from `Hackberry-ACQ specification`, section Budgets.

.. list-table::
   :header-rows: 1
   :widths: 28 28 16 12 16

   * - ports
     - outside the block
     - delay in function
     - minimum
     - drive or load
   * - in_valid, in_type, in_data
     - launched by the carrier loop, north
     - input 2.9 ns
     - 0 ns
     - sg13g2_buf_4
   * - in_ready
     - captured by the carrier loop
     - output 2.9 ns
     - 0 ns
     - 10 fF
   * - out_valid, out_type, out_data
     - captured by the symbol synchronizer, south
     - output 3.3 ns
     - 0 ns
     - 20 fF
   * - out_ready
     - launched by the symbol synchronizer
     - input 3.3 ns
     - 0 ns
     - sg13g2_buf_4
   * - scan_en, test_mode, scan_in, scan_out
     - the tester
     - 40% of the period
     - 0 ns
     - sg13g2_buf_4, 10 fF
   * - rst_n
     - the chip's reset
     - input 40% of the period
     - no hold check
     - sg13g2_buf_4

In scan shift every port has 40% of the 40 ns period. The assertion of
``rst_n`` must reach every reset pin within one period of the port. The
uncertainties above must also cover the clock's jitter at the pin.

The partition's abstract was built to the budgets below. The budget table
gives, for each of the four placed copies, the figure that the top's side
takes and the margin that is left.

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
     - 4.3636 ns
     - 24 ns
     - -0.1 ns
   * - ro_valid, ro_data, ro_last
     - out
     - 4.3636 ns
     - 24 ns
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

Checks and results
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - check
     - views
     - limit
     - result
   * - sign-off of acq_corr
     - partition GDS, netlist, constraints
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, setup +0.327 ns, hold +0.073 ns
   * - sign-off of hackberry_acq with ECO 1
     - top GDS, netlist, constraints, partition views
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, setup +0.485 ns, hold +0.074 ns
   * - ECO 1 against the 1.0 top
     - top DEF of 1.0 and of 1.1
     - ports, pins, outline and placement kept
     - kept; 99 cells added, 27 named cells removed, 237 nets rerouted
   * - equivalence of the ECO's top with the patched RTL
     - top netlist
     - proven
     - proven by sign-off against the patched synthesis; against the
       patched RTL 7 of 9,242 points by 20,000 random cycles
   * - equivalence of the partition with the RTL
     - partition netlist
     - proven
     - proven by sign-off, 48 of 7,162 points by 20,000 random cycles
   * - flat timing, func and shift, slow and fast
     - both netlists with sign-off's extraction
     - no negative slack
     - func setup +0.344 ns, hold +0.040 ns; shift +17.6 ns, +0.040 ns
   * - clock insertion, both levels and flat
     - clock report
     - at most 5.1 ns
     - 1.638 ns in the partition, 2.280 ns flat (slow)
   * - clock skew, flat
     - clock report
     - at most 0.6 ns
     - 0.409 ns (slow)
   * - hold-buffer area, each level
     - clock report
     - under 10% of cell area
     - 3.90% in the partition, 0.62% in the top
   * - partition port budgets in the four copies
     - budget table
     - no negative margin
     - 0 misses, least margin 0.113 ns
   * - scan shift through every chain, both levels
     - routed netlists
     - every chain shifts
     - 4 chains of 500, and of 2,727 (2,738 in chain 3) flip-flops, shift
   * - no unknown control output after reset
     - RTL and routed netlists
     - none
     - none (RTL and both netlists)

Open items
----------

No item is open at release 1.1. The sign-off configurations' list of open
items is empty. These points are known and stated for the integrator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - point
     - note
   * - cell limits
     - The locked sign-off limits plan 30,000 cells for the partition and
       26,000 for the top. They are deliberate ceilings, twice each estimate,
       and the counts stay within the estimates of 15,000 and 13,000.
   * - equivalence
     - Sign-off proves the partition's netlist equal to its RTL except for 48
       of 7,162 compare points, which rest on 20,000 random cycles.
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
   * - ECO cells
     - The ECO's 99 cells are placed between the decoder near the north edge
       and the register read path about 400 um south, where their inputs
       are. The new flip-flops hang on two new clock leaf buffers on the
       existing tree and are stitched into scan chain 3, which is now 2,738
       flip-flops long (2,727 in chains 0 to 2).
   * - top clock report
     - The top's section lists its own registers and the four partition
       clock pins apart. The top's registers are within 0.178 ns of each
       other at slow, and the flat skew, 0.409 ns at slow, is the judged
       figure.
   * - stricter antenna deck
     - The stricter antenna deck of the sign-off notes is run by hand, not by
       ``make signoff``. Its last run on this top GDS gave 0 markers.
