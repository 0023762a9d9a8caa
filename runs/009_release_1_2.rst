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
was stopped there with the working session, since a whole run takes about
2 h 20 min alone. Release 1.2 therefore has no run yet that gives SIGNOFF
PASS on both levels in one ``make signoff``, and the release run is to be
repeated from a clean clone of main.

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

The sign-off runs of 1.0 and 1.1 were not repeated; their layouts are
byte for byte those that were signed off.

What was not run
----------------

``signoff run --release`` was not run on the grade's configurations. The
stricter antenna deck ran on the grade's top GDS in the closure (0 markers).
