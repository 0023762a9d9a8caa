Top layouts of release 1.5
==========================

Release 1.5 lays the top out again for both grades, from the sources that now
hold ECO 1, ECO 2 and the fixes of the five control faults, with the flow of
the spare-cell bases (``flow/base.mk``) on the released partitions. These runs
took the first layouts to quick sign-off runs (``--only slack,electrical``,
later with the figure checks and ``--record``) that pass at both grades. All
ran in the working checkout; the commit named in each row holds the flow
that made it.

Long wires and the cut layers' resistance
-----------------------------------------

The first layouts met the flow but not sign-off. At 137.5 MHz sign-off read
2.748 ns of slew, against 2.507 ns allowed, at the far end of a 2.85 mm branch
of the broadcast decode along the north channel, where the flow's own
extraction gave 1.47 ns; at 150 MHz the same kind of net read 3.176 ns, and
later layouts missed setup on register reads and broadcast copies with
sign-off 0.5 ns below the flow. A wider slew margin (45%) and buffering wires
over 1 mm in the routed repair each moved the miss elsewhere (a broadcast
path lost 1.2 ns to the new buffers). The cause was in the extraction: the
database holds each cut layer's resistance at a tenth of the technology
LEF's (Via1 2 ohms against 20), so the flow read long wires with many vias
about three times less resistive than sign-off::

    total resistance of every extracted net, 150 MHz top
    flow, as the database holds it            1.37 Mohm
    flow, cut layers from the LEF             4.44 Mohm
    sign-off                                  4.46 Mohm

``flow/routed_eco.tcl`` now sets the LEF's cut resistances before it
extracts, repairs slew and load, and then repairs setup and hold on those
wires. The final report of ``flow/final.tcl`` still extracts with the
database's values, so its slack reads high on long wires; sign-off's figures
are the ones below.

Other fixes on the way
----------------------

* The flow's constraints gave ``rst_n`` one period to every reset pin,
  which in the flow, where ``test_mode`` is free, includes the path past the
  synchronizer to the whole reset tree; the larger top missed it by 0.33 ns
  at 150 MHz. That path serves only the tester, on the 40 ns shift clock, so
  the flow now gives it five periods, as it does ``scan_en``.
* The 624 flops of the host copy of the bests went into the column between
  the memories. At density 0.55 the 137.5 MHz global route left u_refine's
  adder behind the candidate memory 0.58 ns short and the 150 MHz one
  overflowed by 1,538 tracks; at 0.50 both pass.
* The clock tree's design repair once moved ``rst_n``'s input buffer behind
  the test-mode select, and sign-off's port-buffer check failed on
  ``rst_n``; the spare stage now holds the net of each input port that drives
  one buffer.
* At 150 MHz a layout met the flow's 0.42 ns setup margin and missed
  sign-off by 0.006 ns on a broadcast copy's wire to u_corr0, where a weak
  inverter drove 160 fF; the grade's margin is now 0.6 ns.
* ``make reset-timing`` found, on the 150 MHz layout without the allow flop,
  that the clears reach the memories 2.669 ns after the next edge's setup;
  the RTL gained the flop (7f3a05a). Sign-off's gate-level simulation found
  the partitions running unreset for two edges after power-up; they now take
  the port reset (120f342).

Figures
-------

Flow figures are the flow's own (final report, with the database's cut
resistances); setup and hold are sign-off's quick runs at the slow and fast
corners.

=======================================  =====  ==========  ========  ==============  ============
layout                                   grade  flow setup  overflow  setup, hold     electrical
=======================================  =====  ==========  ========  ==============  ============
first, RTL of ea664e2                    137.5  +0.482      503 (d)   +0.296, +0.071  4 slews over
first, RTL of ea664e2                    150    +0.027      556 (d)   +0.093, +0.058  2 slews over
routed repair, 45% slew margin           137.5  +1.027      456 (d)   +0.756, +0.077  5 slews over
routed repair, 45% slew margin           150    +0.483      760 (d)   -0.063, +0.064  pass
routed repair, wires over 1 mm buffered  137.5  +0.497      456 (d)   +0.025, +0.081  pass
routed repair, wires over 1 mm buffered  150    +0.474      760 (d)   -0.092, +0.064  pass
cut resistance from the LEF              137.5  +1.028      456 (d)   +0.691, +0.111  pass
cut resistance from the LEF              150    +0.551      760 (d)   +0.271, +0.100  pass
density 0.50, ports held, margin 0.6     137.5  +0.542      190 (d)   +0.244, +0.112  pass
density 0.50, ports held, margin 0.6     150    +0.599      755 (d)   +0.345, +0.080  pass
partitions on the port reset (120f342)   137.5  +0.745      89 (d)    +0.397, +0.118  pass
partitions on the port reset (120f342)   150    +0.557      205 (d)   +0.437, +0.096  pass
=======================================  =====  ==========  ========  ==============  ============

(d): over the derated capacity only, on edges with free tracks; every layout
routed with 0 DRC violations. The last two rows are the layouts of the
release run (Release 1.5 run).

Not done
--------

The flow's final report still uses the database's cut resistances, and the
stages before the routed repair see estimates only, so the grade margins
(0.45 and 0.6 ns) stay wide. Moving the cut resistances into every stage
would touch the partition's scripts, whose layouts must stay byte for byte
as released.
