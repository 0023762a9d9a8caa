Spare-cell bases
================

Release 1.3 lays each grade's top out again in full from the 1.1 sources,
with a pool of spare cells for later changes in metal only, on the grade's
released partition. This record covers the spare design, the layouts that
led to each base's settings, the timing correlation that set the flow's
margins, and what failed on the way. All layouts were made with ``make
RELEASE=1.3 BASE=137|150`` on four threads in ``build/base`` and
``build/g150/base``. Sign-off ran in the working checkout. The release run
that rebuilt both bases from a clean clone is in the record Release 1.3 run.

The spare pool
--------------

``flow/spares.tcl`` runs after global placement and before the scan stitch,
with the pool of ``flow/settings/spare_pool.tcl``. It finds each region's
anchors by query on the placed database (the median place of each named
module's flops, the channel between the memories' pin edges, and the flops
that drive and capture each partition's pins), builds the clusters, ties
their inputs, legalizes, and holds the spares FIRM. Gates, ties and diodes
are set not to be touched, and the flops are left free for the tree builder.

The final pool, as the spare report of each base counts it:

========  =====  ========  =====  ==============  ====
          north  memories  south  each channel    pool
========  =====  ========  =====  ==============  ====
clusters  8      8         8      2               32
gates     112    112       112    28              448
flops     12     12        12     3               48
ties      44     44        44     11              176
diodes    8      8         8      69              300
cells     176    176       176    111             972
========  =====  ========  =====  ==============  ====

The spare report (``make RELEASE=1.3 base-spare-report``, committed as
``doc/spare_report_base.rst`` and ``doc/spare_report_150_base.rst``) reads
SPARE REPORT PASS on both bases: no tie over 8 loads, every diode
unconnected, every spare flop on a clock-tree buffer (fanout 3 to 8), on the
synchronized reset and in a chain (chains of 2,742, 2,742, 2,742 and 2,741
flops), all 1,104 spare inputs reachable from Metal2, and ECO 1 fitting in
each column region, in the decoder's (north) with 99 of 112 gates and 11 of
12 flops.

Layouts and margins
-------------------

Each base started from its grade's flow settings. After each layout, a quick
sign-off run (``--only timing``) and ``make RELEASE=1.3 timing-correlation``
compared the flow's slack with the lower of sign-off's and flat timing's on
the same endpoints. "Needed" is the largest flow-minus-lower gap over the 200
endpoints with the lowest lower slack, setup at the slow corner and hold at
the fast one. The flow, flat timing and the models read the kit's Liberty
(0.1.4); sign-off reads the platform's copy (0.1.3).

=====  ====================================  ==============  ==============  ==============  ==============
base   layout (setup/hold margin, ns)        flow            sign-off        lower (worst)   needed
=====  ====================================  ==============  ==============  ==============  ==============
137.5  1: grade's 0.05/0.05, 12-gate pool    +0.363/+0.070   +0.581/+0.084   +0.368/+0.010   0.41/0.10
137.5  2: 0.41/0.10                          +0.631/+0.101   +0.588/+0.103   +0.474/+0.005   0.37/0.11
137.5  3: 0.41/0.11, 14-gate pool            +0.550/+0.102   +0.637/+0.109   +0.476/+0.080   0.45/0.08
137.5  4: 0.45/0.11, routed repair           +0.748/+0.108   +0.669/+0.103   +0.551/+0.084   0.40/0.04
150    1: grade's 0.30/0.05, 12-gate pool    +0.348/+0.076   +0.273/+0.072   +0.193/+0.051   0.49/0.05
150    2: 0.49/0.05                          +0.360/+0.055   +0.286/+0.072   +0.189/+0.045   0.42/0.08
150    3: 0.49/0.08, 14-gate pool            -0.147 (GR)     not run         not run         not run
150    4: 0.42/0.08, routed repair           +0.316/+0.085   +0.420/+0.102   +0.294/+0.049   0.37/0.06
=====  ====================================  ==============  ==============  ==============  ==============

The gap drifts by a few tens of picoseconds from layout to layout, and it is
largest where sign-off's maximum RC (12% more capacitance than the flow's
nominal extraction) meets long wires: u_peak's clock-gate enables and the
refinement adders at 137.5 MHz, a data pin of u_cand's memory and
u_egress.out_data at 150 MHz. At 137.5 MHz the margins cover every table
measured. At 150 MHz, 0.49 ns left u_refine.cand_freq3[23] at -0.147 ns
after global route (GR in the table; the flow stops below -0.1 ns), so the base keeps the
0.42 ns that the second table asked for, and the final table asks 0.37 ns.
The final tables, from the release run, are in the record Release 1.3 run.
The hold-at-slow row of the 150 MHz table asks 0.10 ns against 0.08 used,
where the lower hold slack is +0.239 ns; the fast corner binds hold.

Paths by class
--------------

``flow/path_classes.tcl`` on the released tops and on the bases (setup, slow
corner, endpoints counted once by their worst path). No class had an
endpoint below 0.2 ns at placement or at global route on any of the four, so
the class tables are empty and only the worst slack differs:

=====================  ==========  ============
top                    placement   global route
=====================  ==========  ============
1.0 (137.5 MHz)        +0.540 ns   +0.492 ns
137.5 MHz base         +0.542 ns   +0.713 ns
1.2 (150 MHz)          +0.237 ns   +0.325 ns
150 MHz base           +0.576 ns   +0.232 ns
=====================  ==========  ============

The spares added no path class at risk. The bases' larger setup margins
show at global route at 137.5 MHz. At 150 MHz the base's global-route figure
is lower than 1.2's, and its final flow slack (+0.316 ns) and sign-off's
(+0.420 ns) are higher.

What failed on the way
----------------------

* The first spare stage named each tie net like its tie cell. Sign-off's
  netlist reader stopped on the clash ("Cannot add cell ... a signal with the
  same name"), and the extraction left 144 tie nets without parasitics. Tie
  nets are now ``spare_REGION_CLUSTER_tie_net_N``.
* A spare flop took the reset of the nearest register, once the first stage
  of the reset synchronizer. Sign-off's crossings check failed ("stage 1 of 2
  ... feeds nothing"). The stage now skips registers reset from rst_n.
* The spare report then found 19 and 20 spare flops on a tie-high reset net,
  the pin of a register without reset. The stage now also skips registers
  whose reset pin is tied.
* With 12 gates a cluster the report found that ECO 1 did not fit in the
  decoder's region: its or4, nor4, nor3 and nand3b cells need NOR2s and
  muxes, at least 100 spare gates against 96. The clusters now hold 14
  gates, with a second NOR2 and a NOR3 or NAND3 in turn.
* The third 137.5 MHz layout missed sign-off's capacitance limit on one pin,
  ``rebuffer3444/X`` at 306.8 fF against 300, a buf_1 that timing repair on
  the routed wires had put on a 1.2 mm net. The flow read 272 fF there,
  within the limit but over the design margin. The bases therefore have a
  routed electrical repair stage (``flow/routed_eco.tcl``) after the
  detailed route. It changed nothing on the final layouts. Run once on the
  final 137.5 MHz route with a design margin of 35% in place of 15, it
  resized or added 21 cells, routed 41 nets again and left 0 DRC
  violations, so its routing branch has run.
* The stricter antenna deck wrote no report on its first run on a base: the
  deck takes a relative report path from the layout's folder, and the own
  check failed for the missing report, as it should. The paths are now given
  whole.

Sign-off and own checks
-----------------------

Whole sign-off runs in the checkout: ``hackberry_acq_150_base`` with
``--record`` gave SIGNOFF PASS, 30 checks, setup +0.420 ns, hold +0.102 ns,
98.6 mW, DRC 0 in 2,376 s. The first whole run of ``hackberry_acq_base``
started before the 1.0 partition had a whole run of its own in this build
folder, so its LVS found the partition unsigned, and its DRC read the
partitions flat instead of as signed-off black boxes. It was stopped in the
DRC after every other check had passed, and the figure checks ran again with
``--record``: setup +0.669 ns, hold +0.103 ns, 89.8 mW. The 1.0 partition's
whole run then gave SIGNOFF PASS, 30 checks, with its recorded figures. Both
bases' complete runs are those of the release run.

``make RELEASE=1.3 BASE=137|150 -k own-checks`` on the same layouts:

========================  =======================================  =======================================
check                     137.5 MHz base                           150 MHz base
========================  =======================================  =======================================
scan shift                4 x 500 and 2,742 x 3 + 2,741, 0 wrong   the same
four-state reset          RTL and routed netlists pass             the same
clock report, flat        insertion 2.214 ns, skew 0.312 ns        insertion 2.325 ns, skew 0.299 ns
hold cells                3.90% and 0.49%                          3.81% and 0.57%
spare flops clocked       48                                       48
port budgets              0 misses in 1,184 pin times              0 misses in 1,184 pin times
flat timing, func         setup +0.380 ns, hold +0.049 ns          setup +0.224 ns, hold +0.049 ns
flat timing, shift        setup +17.387 ns, hold +0.049 ns         setup +17.551 ns, hold +0.049 ns
stricter antenna deck     31 rules, 0 markers                      31 rules, 0 markers
spare report              PASS                                     PASS
========================  =======================================  =======================================

Not run or not checked
----------------------

* The spare report checks that a Via1 fits on each spare input clear of
  supply wiring and blockages. It does not check spacing to supply shapes,
  supply shapes on Metal3 or Metal4 above the via, or whether a cluster's
  tie cells have room for the inputs that an ECO would retie.
* No metal-only ECO was tried on a base; the ECO 1 fit is a count of
  functions, not a routed change.
