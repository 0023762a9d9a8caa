Release 1.2 run
===============

Release 1.2 is the 150 MHz grade. Its release run is one ``make signoff
RELEASE=1.2`` from a clean clone with an empty build folder, an empty
``HOME`` and ``env -i``::

    make signoff RELEASE=1.2 SIGNOFF_JOBS=8

It builds both levels of the grade from synthesis to GDS in ``build/g150``,
runs the whole sign-off of ``signoff/acq_corr_150.toml`` and
``signoff/hackberry_acq_150.toml``, the own checks on the grade's layouts and
the hand-off folder ``build/g150/handoff``. The flows run on four threads,
the sign-off command on eight cores and the own checks on four.

First attempt, from a1e5766
---------------------------

The first attempt ran from 16:25 to 19:26 UTC on 2026-12-23 (10,876 s) and
exited 2. Beside it ran, at times, a ``make check`` of the same commit (CI,
981 s, passed), the top's five partition-dependent checks of the closure
(runs, 150 MHz grade closure), the stricter antenna deck and a rebuild of the
1.x layouts (below), which is why its DRC took longer than in 1.1.

Every check of both levels passed but one: the top's ``record`` check found
``power_mw`` missing from ``runs/signoff.csv``. The closure run whose figures
a1e5766 holds had run the top's power check apart, without ``--record``, so
that one figure was never written. The design and layouts were not at fault.
The own checks and the hand-off folder were built and passed.

::

    SIGNOFF PASS acq_corr_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3197 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=22.581 period_ns=6.6667 setup_slack_ns=0.25337 hold_slack_ns=0.078946 ...
    PASS  lvs          11 of 11 items passed, 677 s
    PASS  drc          3 of 3 items passed, 7473 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    figures: ... power_mw=98.091 period_ns=6.6667 setup_slack_ns=0.25739 hold_slack_ns=0.054312 ...
    SIGNOFF FAIL hackberry_acq_150 (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Commit 4e2b2bc adds the top's power figure to ``runs/signoff.csv`` from a
``--only power --record`` run on the same layout, and ``--only power,record``
then passed (record 2 of 2). The clone has no lock folder beside it, so
``lock`` was not applicable there; the checkout's ``signoff lock`` passes.

The layouts of the first attempt are those of the closure runs, which the
checkout signed off check by check: the routed DEF and GDS of the partition
(48ae9c09b7353ac5, cf2645e253e1d6f7) and of the top (7361487fc7659ee2,
05616dd5ec566eff) have the same SHA-256 digests (first 16 hex digits).

Own checks of the first attempt::

    SCAN PASS        (acq_corr, 4 chains of 500, 0 wrong)
    SCAN PASS        (hackberry_acq, chains of 2,730, 2,730, 2,730 and 2,729, 0 wrong)
    XCHECK PASS      (the grade's RTL)
    XCHECK PASS      (routed netlists)
    CLOCK REPORT PASS
      flat insertion 2.250 ns, flat skew 0.312 ns (slow); hold cells 3.81% / 0.57%
    PORT BUDGETS PASS: 4 instances
      1184 pin times over modes and corners, 0 misses
    flat func slow: setup WNS 0.123 ns, TNS 0.000 ns; hold WNS 0.130 ns, TNS 0.000 ns
    flat func fast: setup WNS 2.144 ns, TNS 0.000 ns; hold WNS 0.031 ns, TNS 0.000 ns
    flat shift slow: setup WNS 17.494 ns, TNS 0.000 ns; hold WNS 0.130 ns, TNS 0.000 ns
    flat shift fast: setup WNS 18.811 ns, TNS 0.000 ns; hold WNS 0.031 ns, TNS 0.000 ns
    FLAT TIMING PASS

Hand-off folder of the first attempt (``build/g150/handoff/SHA256SUMS``, first
16 hex digits)::

    cf2645e253e1d6f7  acq_corr.gds
    681ccb9725ac3746  acq_corr.lef
    9131ad50a933f8b3  acq_corr.v
    b28d39b3093abc72  acq_corr_150.sdc
    f2f9974f3492af00  acq_corr_150_func.sdc
    0390be2b6ca5b7ff  acq_corr_150_shift.sdc
    482bca7bf68cc37d  acq_corr_budgets.txt
    fbb06aa03c8fed1a  acq_corr_fast.lib
    7e34155cc7433224  acq_corr_slow.lib
    1b015da5d24d57ad  acq_corr_typ.lib
    130c822e75550e71  clock_report.txt
    05616dd5ec566eff  hackberry_acq.gds
    5a87be7dcb282acd  hackberry_acq.lef
    0c7ebc40f8cfb707  hackberry_acq.v
    8ed76901aa4aadef  hackberry_acq_150.sdc
    7ecb9a151c2d3c45  hackberry_acq_150_func.sdc
    8d1ac8eb65ed4ee0  hackberry_acq_150_shift.sdc
    1b3a474015375763  hackberry_acq_fast.lib
    ba39a88423c28c4e  hackberry_acq_fast.spef
    fec34631ae1bf403  hackberry_acq_slow.lib
    4ae81e0b112d5b7d  hackberry_acq_slow.spef
    00f8198f8e95e29c  hackberry_acq_typ.lib
    c191968a502aa525  handoff_150.rst

Second attempt, from 4e2b2bc
----------------------------

The second attempt started at 19:50 UTC from a clean clone of 4e2b2bc, the
commit with the top's power figure, with nothing else running beside it. At
20:10 it had passed the partition's LVS and was in the partition's DRC; it
was stopped there with the working session, since a whole run then took
about 2 h 20 min alone. The third attempt repeated the run from a clean
clone of main.

Third attempt, from 73dcfc9: the release run
--------------------------------------------

The third attempt is the release run of 1.2. It ran from a clean clone of
73dcfc9 (``git clone`` of main into an empty folder, no ``build`` link) from
20:37:53 to 21:36:38 UTC on 2026-12-23 (3,525 s), with nothing else running
on the machine, and exited 0::

    env -i HOME=<empty folder> PATH="$PATH" TMPDIR=/tmp PYTHON_EXE=/opt/eda/bin/python3 \
        bash -c 'make signoff RELEASE=1.2 SIGNOFF_JOBS=8'

It took a third of the first attempt's time, which shared the machine
with other runs: the partition's DRC took 1,068 s (3,197 s in the first
attempt) and the top's 2,384 s (7,473 s). This session's machine had 15
cores and 47 GB. The tools had the versions listed in the tools README.

Both levels passed every check in one run each (log excerpt)::

    PASS  lvs          10 of 10 items passed, 192 s
    PASS  drc          3 of 3 items passed, 1068 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sample_cycles=4 synth_cells=11665 die_area_um2=1.2379e+06 core_area_um2=1.2276e+06
      cell_area_um2=2.6719e+05 wire_length_um=9.9629e+05 power_mw=22.581 period_ns=6.6667
      setup_slack_ns=0.25337 hold_slack_ns=0.078946 timed_endpoints=8748 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS acq_corr_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 325 s
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sample_cycles=4 synth_cells=11964 die_area_um2=6.1488e+06 core_area_um2=6.109e+06
      cell_area_um2=3.2779e+05 wire_length_um=1.4561e+06 power_mw=98.091 period_ns=6.6667
      setup_slack_ns=0.25739 hold_slack_ns=0.054312 timed_endpoints=14629 exceptions=4
      excepted_endpoints=2380 max_delays_ns=46.667
    SIGNOFF PASS hackberry_acq_150: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, which has no lock folder beside it;
in the checkout, ``signoff lock`` passes and the ``--release`` runs below
judge it.

The routed layouts are byte for byte those of the first attempt and of the
closure (SHA-256, first 16 hex digits)::

    48ae9c09b7353ac5  build/g150/acq_corr/layout/final.def
    cf2645e253e1d6f7  build/g150/acq_corr/layout/final.gds
    7361487fc7659ee2  build/g150/hackberry_acq/layout/final.def
    05616dd5ec566eff  build/g150/hackberry_acq/layout/final.gds

The own checks gave the figures of the first attempt::

    SCAN PASS        (acq_corr, 4 chains of 500, 0 wrong)
    SCAN PASS        (hackberry_acq, chains of 2,730, 2,730, 2,730 and 2,729 with 4 lockup latches each, 0 wrong)
    XCHECK PASS      (the grade's RTL: 322 cycles, 10 egress words, 0 unknown control outputs)
    XCHECK PASS      (routed netlists: the same)
    CLOCK REPORT PASS
      flat insertion 2.250 ns, flat skew 0.312 ns (slow); hold cells 3.81% / 0.57%
    PORT BUDGETS PASS: 4 instances
      1184 pin times over modes and corners, 0 misses
    flat func slow: setup WNS 0.123 ns, TNS 0.000 ns; hold WNS 0.130 ns, TNS 0.000 ns
    flat func fast: setup WNS 2.144 ns, TNS 0.000 ns; hold WNS 0.031 ns, TNS 0.000 ns
    flat shift slow: setup WNS 17.494 ns, TNS 0.000 ns; hold WNS 0.130 ns, TNS 0.000 ns
    flat shift fast: setup WNS 18.811 ns, TNS 0.000 ns; hold WNS 0.031 ns, TNS 0.000 ns
    FLAT TIMING PASS

The hand-off folder ``build/g150/handoff`` was built; its ``SHA256SUMS``
(first 16 hex digits) equal the first attempt's but for the two SPEF files,
whose header holds the date of the extraction, and ``handoff_150.rst``, whose
open items were edited after a1e5766::

    cf2645e253e1d6f7  acq_corr.gds
    681ccb9725ac3746  acq_corr.lef
    9131ad50a933f8b3  acq_corr.v
    b28d39b3093abc72  acq_corr_150.sdc
    f2f9974f3492af00  acq_corr_150_func.sdc
    0390be2b6ca5b7ff  acq_corr_150_shift.sdc
    482bca7bf68cc37d  acq_corr_budgets.txt
    fbb06aa03c8fed1a  acq_corr_fast.lib
    7e34155cc7433224  acq_corr_slow.lib
    1b015da5d24d57ad  acq_corr_typ.lib
    130c822e75550e71  clock_report.txt
    05616dd5ec566eff  hackberry_acq.gds
    5a87be7dcb282acd  hackberry_acq.lef
    0c7ebc40f8cfb707  hackberry_acq.v
    8ed76901aa4aadef  hackberry_acq_150.sdc
    7ecb9a151c2d3c45  hackberry_acq_150_func.sdc
    8d1ac8eb65ed4ee0  hackberry_acq_150_shift.sdc
    1b3a474015375763  hackberry_acq_fast.lib
    d329b18445df375f  hackberry_acq_fast.spef
    fec34631ae1bf403  hackberry_acq_slow.lib
    b2913d310bda1b29  hackberry_acq_slow.spef
    00f8198f8e95e29c  hackberry_acq_typ.lib
    f6ebaaabf92101d5  handoff_150.rst

The first attempt's folder no longer exists, so the SPEF bodies of the two
runs were not compared; the layouts and netlists they are extracted from are
identical.

Releases 1.0 and 1.1
--------------------

In a clean clone of a1e5766 (``env -i``, empty ``HOME``), ``make RELEASE=1.1
acq_corr-final acq_corr-views`` and then ``make RELEASE=1.1
hackberry_acq-final eco1-final`` rebuilt the partition, the 1.0 top and the
ECO's top. Their routed layouts have the digests recorded at releases 1.0
and 1.1::

    9c48bb7ec937bc1a  build/acq_corr/layout/final.def
    788ea6f6c5eba36d  build/acq_corr/layout/final.gds
    ebc3fe7e0ac621d2  build/hackberry_acq/layout/final.def
    7aa76d0277dd4a4a  build/hackberry_acq/layout/final.gds
    1da9e297cfa5bc47  build/eco1/layout/final.def
    a95160c287cf9d56  build/eco1/layout/final.gds

The same two commands in a clean clone of 73dcfc9, the commit of the release
run (``env -i``, empty ``HOME``), ran from 21:54:34 to 21:55:33 UTC on
2026-12-23 and gave the same six digests.

The sign-off runs of 1.0 and 1.1 were not repeated; their layouts are
byte for byte those that were signed off.

Release bars
------------

After the release run, its build folder was copied into the checkout (the
same commit, 73dcfc9), where the lock folder is beside the project, and
``signoff run signoff/NAME.toml --release -j 7 --out
build/signoff-release/NAME`` ran on both configurations side by side, from
21:40 to 21:52 UTC. Both passed with the lock compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 204 s
    PASS  lvs          10 of 10 items passed, 206 s
    SIGNOFF PASS acq_corr_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 298 s
    PASS  drc          3 of 3 items passed, 314 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hackberry_acq_150: 31 passed; not applicable: frozen, rebuilt, faults

Their figures equal the release run's. Their DRC took minutes because, with
``--release``, the command left the kit's extra rules out; it says so in a
note ("the kit's extra rules were not run: this is a release of over 10,000
cells"), and each level's deck item reads "ran 590 KLayout rules" against
862 in the release run. The release run's DRC, with the extra rules, is the one
quoted above (0 violations at both levels).

Flat timing against sign-off's timing: the cell library
--------------------------------------------------------

Since 1.0, flat timing has read the top's internal paths about 0.14 ns worse
than the sign-off command's timing of the top on the same extraction (1.2:
+0.123 against +0.257 ns on ``u_cand.read_data[8]`` to
``u_refine.not_weaker``; hold +0.031 against +0.054 ns). After the release
run, the path was read in the flat session's report and in the sign-off
command's timing script and report. The sign-off command reads the standard cells' Liberty from the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), while the flow and
the own checks read the kit's (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``,
revision 0.1.4). Their timing tables (every cell's ``values`` tables, compared
by a one-off script that is not committed) differ for 11 cells at the slow corner: a21oi_1, a21oi_2,
a22oi_1, o21ai_1, nand4_1, nor4_2, dfrbpq_1, dfrbpq_2, sdfrbp_1, sdfrbp_2
and sdfrbpq_2, several of which lie on that path; at the fast and typical
corners the same cells but sdfrbpq_2 differ.

``make RELEASE=1.2 flat-timing CHECK_CELL_LIB_DIR='$(PLATFORM_CELL_LIB_DIR)'
CHECKS_DIR=build/g150/checks-platform-lib`` repeats flat timing with the
platform's copy, on the release run's layouts and sign-off's extraction; the
same command without the two settings (``CHECKS_DIR=build/g150/checks-kit-lib``)
repeats the own check. Both ran side by side at 22:02 UTC, with the checks file of the commit
that adds this section, on the release run's layouts and extraction::

    kit's Liberty (the own check)
    flat func slow: setup WNS 0.123 ns, TNS 0.000 ns; hold WNS 0.130 ns, TNS 0.000 ns
    flat func fast: setup WNS 2.144 ns, TNS 0.000 ns; hold WNS 0.031 ns, TNS 0.000 ns
    flat shift slow: setup WNS 17.494 ns, TNS 0.000 ns; hold WNS 0.130 ns, TNS 0.000 ns
    flat shift fast: setup WNS 18.811 ns, TNS 0.000 ns; hold WNS 0.031 ns, TNS 0.000 ns

    flow platform's Liberty (as the sign-off command)
    flat func slow: setup WNS 0.255 ns, TNS 0.000 ns; hold WNS 0.189 ns, TNS 0.000 ns
    flat func fast: setup WNS 2.179 ns, TNS 0.000 ns; hold WNS 0.054 ns, TNS 0.000 ns
    flat shift slow: setup WNS 17.547 ns, TNS 0.000 ns; hold WNS 0.189 ns, TNS 0.000 ns
    flat shift fast: setup WNS 18.846 ns, TNS 0.000 ns; hold WNS 0.054 ns, TNS 0.000 ns

With the platform's copy, flat timing is within 2 ps of the sign-off
command's setup (+0.257 ns) and equal to its hold (+0.054 ns). All but 2 ps
of the gap is therefore the library revision, not the flat session's
extraction or constraints. The own checks keep the kit's revision, which the
flow optimizes against and which reads these paths slower; the grade passes
with either.

The same comparison on release 1.1 ran in the clean clone of 73dcfc9 that
rebuilt the 1.x layouts, after ``signoff run signoff/acq_corr.toml`` and
``signoff/hackberry_acq_eco1.toml --only parasitics,slack`` there (top:
setup +0.485 ns, hold +0.074 ns, the recorded figures), at 22:08 UTC::

    kit's Liberty: flat func slow setup +0.344 ns, fast hold +0.040 ns (the recorded own check)
    platform's Liberty: flat func slow setup +0.485 ns, fast hold +0.073 ns

The 1.0 layouts were not compared. The hand-off notes of release 1.2 do not
state which revision each figure used; the README does.

What was not run
----------------

The stricter antenna deck is not part of the release run; it ran on the
same top GDS (05616dd5ec566eff) in the closure, with 0 markers. The sign-off
runs of 1.0 and 1.1 were not repeated (their layouts are byte for byte those
that were signed off).
