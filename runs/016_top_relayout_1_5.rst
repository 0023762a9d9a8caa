Second top layouts of 1.5
=========================

The release 1.5 run (`Release 1.5 run <015_release_1_5.rst>`_) failed the
tops' crossings check and missed seven partition budget times. This record
covers the layouts that followed, at both grades, on each grade's released
partition (its DEF and GDS byte for byte unchanged in every run below).

Reset synchronizer
------------------

Sign-off's crossings check was run on the DEF of the floorplan stage of each
netlist, which holds the whole netlist, with ``--only crossings``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - synchronizer
     - crossings
   * - release 1.5: ``stages[0]`` feeds ``stages[1]`` and the allow flop, the
       flag cleared by ``rst_n`` feeds the port reset
     - FAIL, two first stages feed more than one flop
   * - two chains, ``seen_fall`` takes ``seen || !stages[1]``
     - FAIL, ``seen``, ``seen_fall`` and ``stages[0]`` feed each other
   * - ``seen_fall`` holds itself
     - FAIL, stage 1 feeds ``seen`` and itself
   * - ``seen_fall`` takes ``!stages[1]``, ``seen`` holds itself
     - FAIL, the logic between the stages takes ``seen``
   * - the same, with ``gated_by = ["u_reset_sync.seen"]``
     - PASS, 6 of 6 items

The first of these also went through routing at both grades (scratch tree,
not committed): setup +0.363 ns after the routed repair at 137.5 MHz, 0 DRC.

Broadcast copies
----------------

In the release 1.5 layouts all 128 broadcast copies sat in one group at the
west end of the north channel, up to 3.9 mm from u_corr3's pins. The four
copies of a bus bit share one data net, so wire length does not pull a copy
toward its partition. Global placement now sets each partition's copies over
the pins they drive. The figures below are the flow's own extraction of the
final layouts, on the netlist of the new synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 137.5 MHz
     - copies where placement put them
     - copies set over their pins
   * - copy to pin, median, u_corr0 to u_corr3 (um)
     - 3,247, 2,073, 1,021, 544
     - 79, 79, 79, 80
   * - latest ``bc_*`` arrival at global route (ns)
     - 6.285
     - 3.229
   * - port budgets, least margin (ns)
     - -0.126 (u_corr0/bc_data[15])
     - +2.989

Packed in rows as wide as the pin group, the copies made the north channel's
tightest area (118 to 120% of what detailed routing can fill, over u_corr2's
copies). At 150 MHz one layout then stopped at global route with an overflow
of 842 tracks, 15 edges short of tracks. Spread over four rows with a gap of
one copy's width, the same layouts routed.

Lockup latch hold and the reset's flow constraint
-------------------------------------------------

With the copies spread, the own budget check missed one pin time at
137.5 MHz: shift mode, u_corr1/scan_out[3] into its lockup latch, hold
-0.014 ns against the partition's budget, while flat timing met hold there
(+0.035 ns). The budget counts from the partition's mean clock arrival, the
flow's hold check from the launching flop's own. The flow's constraints now
give the latches' clock pins 0.1 ns more hold uncertainty. In the same
change, rst_n to the synchronizer's own flops keeps one period in the flow,
as in sign-off, where before it had the five periods of the test-mode reset
paths.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - final layouts (commit 3eff087)
     - 137.5 MHz
     - 
     - 150 MHz
     - 
   * - 
     - before
     - after
     - before
     - after
   * - global route overflow (all on edges with free tracks)
     - 2,401
     - 2,228
     - 418
     - 542
   * - sign-off setup, hold (ns)
     - +0.181, +0.062
     - +0.190, +0.094
     - +0.391, +0.091
     - +0.384, +0.098
   * - flat timing, functional setup, hold (ns)
     - +0.093, +0.035
     - +0.104, +0.049
     - +0.224, +0.073
     - +0.224, +0.078
   * - port budgets missed of 1,184
     - 1 (-0.014 ns)
     - 0
     - 0
     - 0
   * - least scan_out hold margin, shift (ns)
     - -0.014
     - +0.092
     - 
     - 

The sign-off figures come from ``signoff run ... --only
crossings,structure,slack,electrical,clocks`` on the checkout's layouts,
where all five passed but for the two pending rows of crossings, which then
left the list. The scan shift passed at both grades with chain 3 one shift
cycle shorter (2,903) for the falling-edge flop. The timing correlation on
the final layouts asks 1.13 ns of setup margin at 137.5 MHz (0.45 used) and
0.93 ns at 150 MHz (0.60 used), on the long wires to the broadcast copies'
data pins and to ``u_regs.stage1_value``; the flow's extraction of the routed
wires reads up to 1.1 ns more slack there than sign-off. That item stays open.
