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

These notes go with the hand-off folder of release 1.5 for the 150 MHz grade.
The grade keeps the function, cycle counts, outline, pins and pin edges,
floorplan, memories and partition placements of the 137.5 MHz grade, at
150 MHz (`Hackberry-ACQ specification`, section Speed grade of 150 MHz). Its
top is laid out again in full, with the spare pool of release 1.3, from the
sources in ``rtl/`` with the define ``ACQ_GRADE_150``, which selects no RTL
difference. The sources hold ECO 1 (the held register read), ECO 2
(REFINE_TOL bit 31, which switches the half-rate test off) and the fixes of
five faults in the control logic of release 1.4, the reset scheme among
them. No metal-only change is applied. The layout replaces the ECO'd base of
release 1.4 as the grade's hand-off and is the base for later changes in
metal only. The corners, modes and port budgets are those of release 1.4.

The partition is the released partition of 1.2, byte for byte (GDS digest
cf2645e253e1d6f7, DEF digest 48ae9c09b7353ac5), with its abstract and
budgets. It holds no spare cells. A change inside the partition is therefore
a new partition base in all layers, signed off in its four placed contexts.
The top's base layers are frozen, and a later change reconnects spare cells
in metal alone (see Spare cells and metal-only changes below).

The folder is ``build/g150/handoff``. ``make signoff`` builds it at the end
of the whole flow of both grades, which run side by side with the proofs of
the surviving mutants, after the sign-off runs, the own checks and the spare
report. ``make SPEED=150 signoff`` does the same for this grade alone, and
once these have run, ``make SPEED=150 handoff`` builds the folder again. The
137.5 MHz grade's folder is ``build/handoff``. Earlier releases, and the ECO
stages of releases 1.1 and 1.4, are built at commit c6d49fd.

Function
--------

The ports, registers and packets are those of release 1.4. A register read
that arrives while a reply waits is held and answered after that reply, and
REFINE_TOL bit 31, which resets to 0, switches the half-rate alias test off.
The ID register reads 0x41430001. Five faults of release 1.4's control logic
are mended, and the table gives what the block does now in each case.
`Hackberry-ACQ interface` describes each one in the section named.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - case
     - release 1.5
     - interface section
   * - a short dwell's retry
     - The dwell is armed again with its own entry, L, shift, symbols and
       step, and only in the run that opened it.
     - Dwells
   * - run cleared and set again while a dwell is open
     - The open dwell gives its result and candidate but starts no
       refinement, and the new run starts at entry 0. Each decision reaches
       only the dwell it was made for.
     - Schedule
   * - HYP_ENERGY and HYP_BIN
     - A copy of the complete bests, taken two cycles after the top captures
       a readout's last word. A read during a readout gives the old or the
       new value and never delays the search.
     - Address map, Results
   * - STATUS bits 15:8 and 19:16
     - Entry and depth of the last armed dwell, held until the next dwell is
       armed.
     - Address map
   * - reset
     - ``in_ready``, ``out_valid`` and the partitions are reset at once and
       the top's own logic on the clock. The top's memories are held idle
       while the reset takes hold (see Reset and test mode).
     - Clock, reset and slots, and Reset in mid-traffic

Layout
------

The top is placed and routed by the stages of the spare-cell bases, with the
spare stage after global placement and the routed repair after detailed
route (`Hackberry-ACQ specification`, section Spare cells: the metal-only
bases of release 1.3). The spare pool's settings are those of release 1.3.
The settings below are those that an integrator may need when judging the
layout (runs, Top layouts of release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - setting
     - value
     - reason
   * - placement density of the top
     - 0.50
     - The 624 flops of the host copy of the bests sit in the column between
       the memories. At 0.55 the global route overflowed by 1,538 tracks.
   * - setup and hold margins of the flow
     - 0.6 and 0.08 ns
     - The hold margin comes from the timing correlation of release 1.3. At
       0.42 ns of setup margin a layout met the flow and missed sign-off by
       0.006 ns on a broadcast copy's wire to u_corr0, where a weak inverter
       drives 160 fF. The timing correlation checks both margins again on
       this layout (see Checks and results).
   * - extraction in the routed repair
     - cut-layer resistances of the technology LEF
     - The layout database holds a tenth of the LEF's values, so its
       extraction reads long wires with many vias about three times less
       resistive than sign-off does. The routed repair sets the LEF's values
       before it repairs slew, load, setup and hold on the routed wires.

Views
-----

Every file of the folder is listed in ``SHA256SUMS`` with its digest. The
column "made by" gives the make target that writes the file, always run with
``SPEED=150``.

.. list-table::
   :header-rows: 1
   :widths: 28 40 18 14

   * - file
     - view
     - made by
     - run
   * - hackberry_acq.gds
     - routed top with its spare cells, merged with the cells', memories'
       and partition's layouts
     - ``hackberry_acq-final``
     - release 1.5
   * - hackberry_acq.lef
     - abstract of the top
     - ``top-views``
     - release 1.5
   * - hackberry_acq_slow.lib, _typ.lib, _fast.lib
     - timing models of the top, one a corner
     - ``top-views``
     - release 1.5
   * - hackberry_acq_slow.spef, _fast.spef
     - sign-off's extraction of the routed top, from the whole run of
       ``signoff/hackberry_acq_150.toml``
     - ``signoff-hackberry_acq``
     - release 1.5
   * - hackberry_acq.v
     - routed netlist of the top, partitions as ``acq_corr`` instances and
       spare cells as ``spare_*`` instances
     - ``hackberry_acq-final``
     - release 1.5
   * - hackberry_acq_150.sdc, hackberry_acq_150_func.sdc,
       hackberry_acq_150_shift.sdc
     - constraints of the top
     - committed, ``constraints/``
     - none
   * - acq_corr.gds
     - routed partition of release 1.2, merged with the cells' and memories'
       layouts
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
     - budget table by port group, measured in the top's four placed copies
     - ``port-budgets``, ``budget-table``
     - release 1.5
   * - clock_report.txt
     - insertion, skew and memory offsets, hold-buffer area, spare flops
     - ``clock-report``
     - release 1.5
   * - spare_report.txt
     - every spare cell with its place, ties, clock leaf and scan position,
       the counts per region, reachability in metal and ECO 1's fit
     - ``spare-report``
     - release 1.5
   * - handoff_150.rst
     - these notes
     - committed
     - none

The top's GDS digest is 0e3ac379f9f3249f and its DEF digest b2d480bb96f84627,
each the first 16 hex digits of SHA-256.

The partition's files are rebuilt by each release run and are the same as
those of release 1.2, byte for byte. The timing models come from each level's
routed database with its propagated clock tree and extracted wires, so they
carry the tree's latency to every register. They are written with the kit's
standard-cell Liberty (revision 0.1.4), as the flow times. Each corner is
written in a session of its own, since with several corners loaded every model
would take the slow corner's clock-to-output. The models leave out the driving
cell of the constraints, because the chip drives the ports itself. The
abstracts obstruct every layer that the level uses, up to TopMetal2 at the
top, so nothing of the chip is placed or routed over the block. The SPEF files
are sign-off's extraction, not the flow's. The hand-off target refuses them
unless sign-off read the same routed layout that the other views come from,
and it refuses a clock report or budget table that is older than that
extraction or that lacks a section. The spare report is made again whenever
the routed DEF is newer.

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
     - hackberry_acq_150_func.sdc
     - 6.6667 ns
     - both held at 0
   * - shift
     - hackberry_acq_150_shift.sdc
     - 40 ns, 25 MHz
     - both held at 1

Each mode file sets the mode and reads ``hackberry_acq_150.sdc`` from its own
folder, and the three files must stay together. Read alone, the common file
gives the flow's constraints, with scan_en and test_mode left free. There it
gives ``rst_n`` five periods to the reset pins, as it gives ``scan_en``,
because with test_mode free the port reaches the whole reset tree past the
synchronizer. Both modes use 0.22 ns of setup and 0.05 ns of hold uncertainty
and 5% on-chip variation on cells and wires. The partition's files follow the
same pattern around ``acq_corr_150.sdc``.

Floorplan
---------

The partition is 1,073.76 by 1,152.90 um and the top 4,959.36 by
1,239.84 um. Both outlines follow from the floorplan settings, and the top's
is derived from the partition's abstract as a 4:1 strip. The LEF files are
the reference for every figure below. The four copies stand in one row,
3.78 um above the top's south edge, and the top's column lies between the
inner pair. Each copy's pin group faces the column, which is why the east
pair is mirrored about the vertical axis.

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
partitions holds the top's cells near the column, the partition pin wires, the
clock trunk and the spare clusters of the four channel regions.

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
     - the top's cells, pin wires, clock trunk and spare clusters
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

Spare cells and metal-only changes
----------------------------------

The top holds 972 spare cells in 32 clusters, spread over seven regions near
the logic that a later change is most likely to touch. No change has taken
any of them. The three column regions are each sized to take a change of
ECO 1's size (11 flip-flops and 83 gates) on their own, and each
north-channel region holds about a quarter of that. The spare report
(``spare_report.txt``) lists every one of them.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 8 8 8 8 8

   * - region
     - place
     - clusters
     - gates
     - flops
     - ties
     - diodes
     - cells
   * - north
     - column north, round the flops of the ingress, decoder, sequencer and
       peak search
     - 8
     - 112
     - 12
     - 44
     - 8
     - 176
   * - memories
     - column middle, along the channel between the two memories' pin edges
     - 8
     - 112
     - 12
     - 44
     - 8
     - 176
   * - south
     - column south, round the flops of the refinement controller and egress
     - 8
     - 112
     - 12
     - 44
     - 8
     - 176
   * - channel0 to channel3
     - north channel over each partition, one cluster at its broadcast copies
       and one at its readout capture
     - 2 each
     - 28 each
     - 3 each
     - 11 each
     - 69 each
     - 111 each
   * - pool
     -
     - 32
     - 448
     - 48
     - 176
     - 300
     - 972

Every cluster holds 14 gates of the mix below, and every second cluster
carries an XNOR2 and a NAND3 in place of the XOR2 and NOR3.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - cell
     - a cluster
     - why
   * - sg13g2_a22oi_1, inv_1, nand2_1, nor2_1
     - 2 each
     - the top's commonest gates and most of ECO 1's
   * - sg13g2_a21oi_1, o21ai_1
     - 1 each
     - common in the top, and ties turn them into a NAND2 or NOR2
   * - sg13g2_mux2_1
     - 1
     - with ties an AND2, OR2, NAND2B or NOR2B
   * - sg13g2_xor2_1 or xnor2_1
     - 1
     - ECO 1's XOR2, or an inverter or buffer with a tie
   * - sg13g2_nor3_1 or nand3_1
     - 1
     - ECO 1's three-input gates, and its OR4 and NOR4 with NOR2s
   * - sg13g2_buf_4
     - 1
     - to drive a new long net
   * - sg13g2_sdfrbpq_1
     - 2 or 1, in turn
     - spare flip-flops, 12 in each column region
   * - sg13g2_tiehi, sg13g2_tielo
     - 5 or 6
     - one for every eight tied inputs at most
   * - sg13g2_antennanp
     - 1 in the column, 34 or 35 in the channel
     - unconnected antenna diodes

Spare gates have no function. Every gate input is on a tie cell of its own
cluster. Inputs of NOR2, NOR3 and O21AI cells are tied high and all others
low, so each cluster has both values at hand. A tie cell drives at most eight
inputs, the library's fanout limit. Gate outputs are open. The gates, ties,
diodes and tie nets are not to be touched, and every spare cell has a fixed
place, so the flow's repair and fill left them as placed.

The spare flip-flops are clocked, reset and scanned like the registers beside
them. Each takes its clock, reset and scan enable from the nearest register
that is free of clock gates and reset from the synchronizer, and its D is
tied low. The clock tree builder took them as ordinary sinks, so every spare
flop hangs on a leaf buffer of the tree, 12 or 13 levels from ``clk``, and
the scan stitch put them into the chains by place (see Scan). After reset a
spare flop holds 0, and in function it keeps 0.

The base layers of the top are frozen. Every cell, its place and orientation,
and the filler in the rows stay as they are in this layout. A later change
reconnects spares with Metal1 to Metal5 and Via1 to Via4 and leaves
TopMetal1, TopMetal2 and their vias unchanged. The top's signals are routed
on Metal1 to Metal5 only, so a later change keeps every routing layer that
the layout uses. Every spare input must be reachable that way. The spare
report checks that a Via1 fits on each input pin without touching supply
wiring, a routing blockage or a block's obstruction, and 1,104 of the 1,104
inputs pass. Spacing to those shapes is not checked, so the change's own DRC
has the last word.

A later change uses the spare report as follows:

* choose the region next to the logic to change, where the counts table gives
  what each region holds,
* map each new gate onto spares with the report's substitution table, which
  is checked against the library's functions for every input value. A gate
  is taken from a spare of the same function, or from one spare with unused
  inputs moved to the cluster's tie-high or tie-low, or from a small network
  of spares,
* move a spare's inputs off its tie net onto the new nets, and put any input
  that stays unused on the tie that the table names, keeping each tie within
  eight loads (the tie table gives every tie net's load),
* use a spare flop by moving its D off the tie. Its clock, reset and scan
  enable stay as they are, and its Q already drives the next scan input, so
  the chain order and lengths in the report still hold,
* where a north-channel spare input is joined to a partition output, connect
  one of the cluster's diodes to that net. The partition abstract carries no
  antenna values, so the router can't judge that net's antenna ratio, and a
  diode could not be added later without a new cell.

The report's section ECO 1 fit shows the method on ECO 1 itself. Its 83 gates
need at least 94 spare gates, and the allocation takes 99 of the north
region's 112 gates and 11 of its 12 flops. ECO 1 fits in each column region.
A cell that a later change no longer uses stays in place, and its inputs must
not be left floating. The change is judged by a sign-off configuration of its
own that holds its layout to this layout's ports, pins, outline and
placement.

The integrator sees the spares as ordinary cells named ``spare_*`` in the
netlist and layout. They take about 10,300 um² of cell area, and the 48
spare flops add to the clock tree's load like any other register.

Scan
----

Each level has four chains. Chain i of the top runs as follows, with a
lockup latch at each step where it passes from one clock tree to another,
placed next to the pin where it enters the next tree.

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
functional mode.

The spare flops are scan flip-flops and join the chains like any other
register. The top's flip-flops, the spare flops among them, are split into
four bands by count, so the bands differ by one flip-flop at most, and each
spare flop falls into the band of its place.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - chain
     - 0
     - 1
     - 2
     - 3
   * - in the partitions
     - 4 x 500
     - 4 x 500
     - 4 x 500
     - 4 x 500
   * - in the top
     - 904
     - 904
     - 904
     - 904
   * - of which spare flops
     - 24
     - 10
     - 13
     - 1
   * - shift cycles
     - 2,904
     - 2,904
     - 2,904
     - 2,903

The spare report gives each spare flop's chain and position. Chain 3 holds
the reset synchronizer's falling-edge flop, which adds no shift cycle.

Reset and test mode
-------------------

``rst_n`` is active low. It may be asserted and released at any time,
without regard to the clock. The top's synchronizer, ``acq_reset_sync``,
makes the resets below from it.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - signal
     - asserts
     - releases
     - drives
   * - port reset
     - as ``rst_n`` falls
     - with the clocked reset
     - ``in_ready``, ``out_valid`` and the four partitions' ``rst_n`` pins
   * - clocked reset
     - on the second rising edge after ``rst_n`` falls
     - on the second rising edge after ``rst_n`` rises
     - the top's own logic
   * - memory gate
     - with the clocked reset, which is its source
     - with the clocked reset
     - the enables of both top memories, held low from the next edge on

While ``rst_n`` is low, ``in_ready`` and ``out_valid`` are low. The whole
engine leaves reset on one edge, and the slot counter starts at 0 in the
first cycle after the release. ``in_ready`` first rises in slot cycle 0 of
the second slot, four cycles after the release, and the first egress word is
the status word. The clock must run for the reset and for the release to
take effect. A pulse of ``rst_n`` that is low at one rising edge or at none
still resets the engine once, from the second to the fourth edge after it
falls, and the port reset holds until the engine leaves reset. The
synchronizer has one flop on the falling edge, ``seen_fall``, which is on
scan chain 3 and adds no shift cycle there.

A memory access at the edge where the clocked reset asserts completes at its
own address. The clears of the flops in front of the memories reach the
memories' inputs a few nanoseconds after that edge, which is why the
synchronizer's last stage, the clocked reset itself, gates both memories'
enables on a plain timed path and keeps the memories idle from the next edge
until the release. No access
is made from a half-cleared address or word, and the memories keep their
contents. A write packet whose last data word was taken before ``rst_n`` fell
may still complete, and a word offered on the ingress as ``rst_n`` falls is
taken whole or not at all. A reset abandons the rest of the work in
progress. A reset that takes hold between the two writes of an accepted
winner can leave that candidate entry half written (see Open items). The
spare flops are reset with the registers beside them. ``make
reset-assertion`` and ``make reset-timing`` hold the routed top to these
rules. The details are in `Hackberry-ACQ interface`, sections Clock, reset
and slots and Reset in mid-traffic, and in `Hackberry-ACQ specification`,
section Reset.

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
     - reset, through the synchronizer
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
procedure of the sign-off tools. A timer without it has to set the same
delays against the mean insertion delay by hand. The limits come from
`Hackberry-ACQ specification`, section Speed grade of 150 MHz.

The clock tree is held to the limits of release 1.1. Its insertion delay is at
most 5.1 ns at either level, the flat skew at most 0.6 ns, and hold buffers
take under 10% of the cell area at each level. The layout's measured figures,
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

In scan shift every port has 40% of the shift period. In function the
assertion of ``rst_n`` must reach the synchronizer, and through the port
reset ``in_ready``, ``out_valid`` and the partitions' ``rst_n`` pins, within
one period of the port. In test mode it must reach every reset pin within one
period of the shift clock. The uncertainties given under Corners and modes
must also cover the clock's jitter at the pin.

The partition abstract of release 1.2 was built to the budgets below, which
give the top 60% of the period at the bus pins. The budget table gives, for
each of the four placed copies in this layout, the figure that the top's side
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

The minimum budgets of the bus pins are kept from release 1.1. The
port-budget check tests them against the clock arrivals in this layout's four
placed contexts, timed with the kit's standard-cell Liberty (revision 0.1.4).
There the broadcast inputs keep 0.082 ns of hold margin and the readout
outputs 0.303 ns.

Checks and results
------------------

The top's figures are those of the release run of 1.5 (runs, Second release 1.5
run), which builds and judges this layout with ``make signoff``. The
partition's are those of its own release (runs, Release 1.2 run), since its
files are the same byte for byte.

Two revisions of the standard cells' Liberty time the figures below. The
sign-off command reads the flow platform's copy, revision 0.1.3. The flow and
the own checks, flat timing among them, read the kit's, revision 0.1.4. The
timing tables of 11 cells differ between them, and the kit's revision reads
the top's long paths slower. The column "Liberty" gives the revision behind
each figure. Both read the same memory models and the same partition models,
which the flow wrote with the kit's revision.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 26 14

   * - check
     - views
     - limit
     - result
     - Liberty
   * - sign-off of the partition, ``signoff/acq_corr_150.toml``, release 1.2
     - partition GDS, netlist, constraints
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, setup +0.253 ns, hold +0.079 ns
     - 0.1.3
   * - sign-off of the top, ``signoff/hackberry_acq_150.toml``
     - top GDS, netlist, constraints, partition views
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (lock not applicable in the clone)
     - 0.1.3
   * - sign-off setup, func, slow
     - top netlist, sign-off's extraction, partition models
     - no negative slack
     - +0.384 ns
     - 0.1.3
   * - sign-off hold, func, fast
     - top netlist, sign-off's extraction, partition models
     - no negative slack
     - +0.098 ns
     - 0.1.3
   * - equivalence of the top with the RTL
     - top netlist
     - proven
     - proven but for 7 of 11,189 compare points, which rest on 20,000 random
       cycles, with 0 differences in 64 runs
     - none
   * - equivalence of the partition with the RTL
     - partition netlist
     - proven
     - proven by sign-off, 48 of 7,162 points by 20,000 random cycles
     - none
   * - DRC, LVS, antenna and routing of the top
     - top GDS, DEF and netlist
     - no violation, LVS clean
     - 862 DRC rules with 0 violations, LVS 0 opens and 0 shorts, 0 antenna
       violations, 0 routing violations
     - none
   * - power and static IR drop
     - top with the bench's activity
     - IR drop at most 1.0%
     - 99.7 mW at typ, 0.103% on VDD and 0.095% on VSS
     - 0.1.3
   * - bench on the RTL, gate simulation of the synthesized and routed
       netlists
     - RTL and netlists
     - every run passes
     - bench 12 of 12 runs, gate simulation 24 of 24 runs on the synthesized
       and routed netlists
     - none
   * - coverage
     - RTL
     - 90% of lines and branches
     - 99.8% of lines and 97.7% of branches
     - none
   * - mutants
     - RTL
     - sign-off's bars
     - 100% (30 of 30), control 90% (18 of 20)
     - none
   * - spare report
     - routed top DEF, partition netlist
     - SPARE REPORT PASS
     - SPARE REPORT PASS, 972 cells, 48 flops, 1,104 of 1,104 inputs
       reachable, no tie over 8 loads, ECO 1 fits in every column region
     - none
   * - timing correlation, func, setup at slow and hold at fast
     - routed top, sign-off's timing, flat timing
     - margin needed within the flow's 0.6 and 0.08 ns
     - needed 0.93 and 0.05 ns, used 0.60 and 0.08 ns
     - flow and flat 0.1.4, sign-off 0.1.3
   * - flat timing, func, slow and fast
     - both netlists with sign-off's extraction
     - no negative slack
     - setup +0.224 ns, hold +0.078 ns
     - 0.1.4
   * - flat timing, shift, slow and fast
     - both netlists with sign-off's extraction
     - no negative slack
     - setup +16.165 ns, hold +0.078 ns
     - 0.1.4
   * - clock insertion, partition
     - clock report
     - at most 5.1 ns
     - 1.783 ns (slow)
     - 0.1.4
   * - clock insertion, flat
     - clock report
     - at most 5.1 ns
     - 2.403 ns (slow)
     - 0.1.4
   * - clock skew, flat
     - clock report
     - at most 0.6 ns
     - 0.408 ns (slow)
     - 0.1.4
   * - hold-buffer area, partition
     - clock report
     - under 10% of cell area
     - 3.81%
     - 0.1.4
   * - hold-buffer area, top
     - clock report
     - under 10% of cell area
     - 1.32%
     - 0.1.4
   * - partition port budgets in the four copies, func and shift
     - budget table
     - no negative margin
     - 0 misses in 1,184 pin times
     - 0.1.4
   * - scan shift through every chain, both levels
     - routed netlists
     - every chain shifts
     - 4 chains of 500, and 3 of 2,904 and one of 2,903 shift cycles, 0 wrong bits
     - none
   * - no unknown control output after reset
     - RTL and routed netlists
     - none
     - none (RTL and both netlists)
     - none
   * - memories at reset assertion, ``make reset-assertion``
     - routed top netlist, partition's slow model
     - RESET ASSERTION PASS
     - RESET ASSERTION PASS, 0 violations of rules b, c and d
     - none
   * - clears at the memories, ``make reset-timing``, fast
     - routed top DEF, sign-off's extraction
     - clears hold at the asserting edge, A_MEN a constant 0 while the clocked reset is asserted
     - hold slack +1.289 ns, worst of 54 memory pins, A_MEN 0 at both
       memories while the clocked reset is asserted
     - 0.1.4
   * - stricter antenna deck
     - top GDS
     - no marker
     - 31 rules, 0 markers
     - none

The sign-off run of the top includes the bench on the RTL, gate simulation
of the synthesized and routed netlists, coverage, mutants and the equivalence
of each netlist with its RTL. Everything other than the two sign-off runs is
an own check of the project, run by ``make SPEED=150 own-checks``. ``make
signoff`` without ``SPEED`` also runs the proofs that four surviving mutants
of the partition change no output of the top. The timing correlation
compares the flow's slack on its own extraction with the lower of sign-off's
and flat timing's on the same endpoints, and it is how the flow's margins
were set (`Hackberry-ACQ specification`, section Spare cells: the metal-only
bases of release 1.3).

Open items
----------

Sign-off passes at both grades. Two own items stay open in
``signoff/pending``: the survivors' proof valid_head reaches no verdict
within its 6,600 s limit, and the timing correlation asks more setup margin
of the flow than it keeps (listed below). These points are also known and stated for the
integrator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - point
     - note
   * - survivors' proof
     - Four mutants of the partition survive sign-off's mutant check and are
       argued equivalent in the top (`Hackberry-ACQ verification`). Three of
       the proofs pass and head_wait fails as set, but valid_head reaches no
       verdict within 6,600 s on the sources of 1.5, where the partitions'
       port reset and the top's clocked reset are separate. Its argument in
       the verification plan stands, unproved.
   * - timing correlation
     - The flow keeps 0.60 ns of setup margin, and the correlation with the
       lower of sign-off's and flat timing's slack asks 0.93 ns, on the long
       wires from the column to the broadcast copies' data pins and to
       ``u_regs.stage1_value``, where the flow's extraction reads up to 1.1 ns
       more slack than sign-off's. Sign-off and flat timing pass; the flow's
       own figures on those paths are optimistic.
   * - flow's final report
     - The flow's final report extracts with the cut-layer resistances of the
       layout database, a tenth of the technology LEF's, so its slack and slew
       on long wires with many vias are optimistic. The routed repair works on
       the LEF's values, and sign-off's timing and electrical checks are the
       judge (runs, Top layouts of release 1.5, section Long wires and the cut
       layers' resistance).
   * - half-written candidate entry
     - A reset that takes hold between the two writes of an accepted winner
       can leave that candidate entry with its new word 2c and its old word
       2c+1 (`Hackberry-ACQ interface`, section Reset in mid-traffic). The
       two words are written in consecutive cycles, and no bench case places
       a reset between them. A host that resets the block during a refinement
       cannot rely on the last entry written being whole.
   * - Liberty revisions
     - Sign-off reads the flow platform's standard-cell Liberty (revision
       0.1.3), while the flow, flat timing and the other own checks read the
       kit's (revision 0.1.4), as stated under Checks and results. Flat
       timing is therefore the lower of the two readings, and the timing
       correlation checks that the flow's margins cover it.
   * - cell limits
     - The grade's locked sign-off limits plan 30,000 cells for the partition
       and 26,000 for the top, as in release 1.1. They are deliberate
       ceilings at twice each estimate. The spare cells count among the top's
       placed cells.
   * - equivalence
     - Sign-off proves each netlist equal to its RTL except for a small share
       of compare points, which rest on 20,000 random cycles instead of a
       proof. In the partition these are 48 of 7,162, and the top's count is
       given under Checks and results. The spare cells need no entry in the
       check, since no spare reaches a compared point in function.
   * - the cycle that decides
     - The bench does not place a REFINE_TOL write in the cycle in which the
       refinement controller copies bit 31, so the exact cycle that decides
       which winner a write applies to is not checked in simulation
       (`Hackberry-ACQ verification`, sections Release 1.4: the half-rate
       switch and What is not checked).
   * - shortest dwell
     - The half-rate test is specified for dwells of at least 100 symbols
       (`Hackberry-ACQ interface`, section Shortest dwell). A host that runs
       shorter dwells can set REFINE_TOL bit 31 and choose between the two
       rates itself.
   * - unloaded readout pins
     - ``ro_valid`` and ``ro_last`` of u_corr1 to u_corr3 drive nothing in
       the top, which takes them from u_corr0 alone, so the budget table
       shows them as untimed.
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
       mutants and coverage repeat those of the 137.5 MHz grade on the same
       RTL.
   * - no spares in the partition
     - The partition keeps the specification's 52% utilization in its fixed
       outline and holds no spare cells. A change inside it is a new
       partition base in all layers, signed off in its four placed contexts.
   * - top clock report
     - The top's section lists its own registers, the spare flops among
       them, and the four partition clock pins apart. The flat skew is the
       judged figure.
   * - DRC run time
     - The DRC decks read the top flat with all 18 memories and are the
       longest part of the top's sign-off run. The top's configuration
       therefore raises every tool's time-out fourfold.
   * - stricter antenna deck
     - The stricter antenna deck of the sign-off notes is an own check
       (``antenna-strict``), run by ``make signoff``. Its result on this
       layout's top GDS is given under Checks and results.
