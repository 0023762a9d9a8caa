ECO 1: the held read
====================

Release 1.1 changes one behaviour of the released top: a register read whose
header arrives while a reply waits is now held and answered after that reply,
where 1.0 dropped it (`Hackberry-ACQ interface`, section Register reads). The
change went in as an ECO on the routed 1.0 top. The 1.0 RTL, bench, model and
scripts stayed as they were, the RTL, model and bench changes are patches in
``eco/read_hold``, and ``make eco1-final`` applies them to a copy, synthesizes
the patched top and edits the routed 1.0 database. The partitions were not
touched.

Netlist delta
-------------

The patched synthesis has 11,915 cells against 11,836 of 1.0 (11,909 and
11,830 as sign-off counts them). ``flow/eco_netlist.py`` paired the 2,908
registers of 1.0 with those of the patch by name and compared every sink, the
inputs of registers, memories, partitions and clock gates and the outputs, by
8,192 random vectors and by their support. It found exactly the sinks that
the RTL patch changes::

    new registers: 11 (u_decode.held_addr[0..9], u_decode.held_valid)
    changed sinks: 12 of old cells, 11 of new registers
      u_decode.read_drop/D, u_decode.reg_addr[0..9]/D, u_decode.reg_read/D
    new logic cells: 83
    released nets reused as cone inputs: 4
    cells added by the delta: 94

The 83 gates are the patched netlist's cones of those 23 sinks back to
registers, cut at 4 released nets whose function was proved equal over all
values of their support.

The ECO
-------

``flow/eco.tcl`` started from the released ``final.odb``. It removed the
fill, added the 94 cells, moved the D pins of the 12 changed registers onto
the new cones and removed the 27 released cells that then drove nothing (the
old cones of those registers). The new flip-flops are scan flip-flops
(``sg13g2_sdfrbpq_1``). Their reset and scan-enable pins joined the nearest
released leaf of the same net that had room for one more load. The clock
leaves next to the decoder were full at the tree's 8 loads, so the new
flip-flops got two leaf buffers of their own (``sg13g2_buf_8``), each a twin
of the nearest released leaf buffer on that buffer's input net, which keeps
them at the same depth of the tree. All 11 were stitched into chain 3 right
behind ``u_decode.sample_data[0]``, which is now 2,738 flip-flops long.

The new cells were placed at the mean of their placed neighbours and
legalized with every released cell locked. Repair then ran with every
released cell and net marked as not to be touched, and added 5 cells on the
new nets. ``flow/eco_route.tcl`` destroyed the wires of the 164 touched signal
nets, routed them by an incremental global route and detailed routing, with
every other net keeping its wires, and found no antenna to repair. The final
stage filled the rows again. ECO stages took under a minute in all.

Before and after
----------------

Sign-off figures of the 1.0 top (recorded at 8adbc6d) and of the ECO's top
(the whole run of ``signoff/hackberry_acq_eco1.toml`` below).

======================  ===============  ===============
figure                  1.0              1.1 (ECO 1)
======================  ===============  ===============
setup slack (slow)      +0.487 ns        +0.485 ns
hold slack (fast)       +0.077 ns        +0.074 ns
cell area               323,825 um²      325,102 um²
synthesized cells       11,830           11,909
wire length             1,355,870 um     1,371,300 um
power (workload)        89.8 mW          90.0 mW
DRC, LVS                0, pass          0, pass
cells added                              99
cells removed                            27
cells moved or resized                   0
nets rerouted                            237
======================  ===============  ===============

The whole run of ``signoff/hackberry_acq_eco1.toml`` with ``--record``, in
the checkout at commit cf40057 (-j 8, 07:34 to 09:20 UTC), gave::

    PASS  frozen       6 of 6 items passed, 198 s
            note: placement: frozen.except allows 27 changes
    PASS  drc          3 of 3 items passed, 6087 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.48503 hold_slack_ns=0.073524 ...
    SIGNOFF PASS hackberry_acq_eco1: 31 passed; not applicable: rebuilt, faults, record

The goals were cells_added 99 (at most 104) and nets_rerouted 237 (at most
260). Equivalence proved the ECO's netlist equal to the patched synthesis at
every register, output and macro input, and the rtl check proved it equal
to the patched RTL but for 7 of 9,242 compare points, which rest on 64
random runs of 20,000 cycles. Coverage was 99.6% of lines and 97.5% of
branches, and the mutants 100% (30 of 30) and 90% in control logic (18 of
20). Its bench was that of commit 9e79727; the later bench change to
read_hold passed the same design checks in CI (commit cf40057).

The own checks (``make -k own-checks``) on the ECO's database with that
run's extraction all passed:

* scan shift: chains of 2,727, 2,727, 2,727 and 2,738 flip-flops, 0 wrong
  bits; the partition's four of 500
* four-state reset check on the patched RTL and on the routed netlists
* clock report: flat insertion 2.280 ns and skew 0.409 ns at slow, the
  top's own registers within 0.178 ns, hold cells 0.62% of the top's area
* port budgets: 0 misses in 1,184 pin times
* flat timing: func setup +0.344 ns (slow), hold +0.040 ns (fast); shift
  +17.603 ns, +0.040 ns

After that, ``signoff run --release`` on the same configuration and layout, in
the checkout with the lock folder present (-j 4, 16 min), gave SIGNOFF PASS
with 32 checks: ``lock`` compared 1 locked file, ``record`` matched 16 of 16
figures, and DRC ran without the kit's extra rules (792 s), as the release
bars set above 10,000 cells. The stricter antenna deck of the sign-off notes,
run by hand on the ECO's GDS (digest a95160c287cf9d56, 19 min), gave 0
markers.

What failed on the way
----------------------

* The first placement run stopped in the sweep of released logic, which
  reached a net it had already removed, and then on handles of cells that
  the fill removal had destroyed. Both now go by name.
* The first routed run reported hold at -0.421 ns. Its extraction left out
  coupling for timing (``-for_timing``); with it the flow read +0.061 ns and
  sign-off +0.074 ns on the same layout.
* The first sign-off run of the timing groups failed ``parasitics`` on 44 nets
  and could not run ``power`` and ``ir``: the new flip-flops had plain
  brackets in their names, where the database escapes them, so the SPEF and
  the netlist named them differently. The generator now writes names as the
  database holds them.
* The same run failed ``electrical``: joining released clock leaves took two
  leaf buffers to 12 and 10 loads, against 8. Joining only leaves with room
  ran out of such leaves after four flip-flops, which led to the new leaf
  buffers.
* The first ``frozen`` check failed on the 27 removed cells, and on an
  exception for fill, which sign-off does not count. The configuration now
  names the 27 cells with the reason.
* The first routing stage ran a global route of every net for the router's
  guides. It now routes only the touched nets incrementally; the layout of
  the whole run below is that of the incremental route.

What was not checked
--------------------

The ECO's placement spreads its cells between the decoder near the north
edge and the registers' read path about 400 um south, where their inputs
are, so some new wires are long. Timing meets with the margins above, and no
attempt was made to pull the cells together.
