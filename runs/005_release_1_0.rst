Release 1.0 run
===============

We ran ``make signoff`` once as one command, from a clean clone of commit
35f6fd5 with an empty build folder, an empty ``HOME`` and ``env -i``::

    make signoff SIGNOFF_JOBS=8

The flows ran on four threads (``THREADS``, fixed so that runs repeat), the
sign-off command on eight cores and the own checks on four. The run took
10,211 s (2 h 50 min) of wall time, from 22:04 to 00:54 UTC, while another
top-level sign-off run shared the machine for its first two hours. It built
both levels from synthesis to GDS, ran the whole sign-off of each, the own
checks and the hand-off folder.

Result
------

``make signoff`` failed, with exit code 2, on one check. The top's whole run
failed ``record``, which compares a run's figures with those recorded in
``runs/signoff.csv`` at the run's commit. At commit 35f6fd5 that file still
held the top's figures of the second full pass, since the top's figures of
the new outline were recorded later, at commit 8adbc6d, by the closure run in
the working checkout::

    FAIL  record       13 of 16 items passed, 0 s
            fail core_area_um2: 6.109e+06, recorded as 6.3352e+06 (within 1.27e+05)
            fail die_area_um2: 6.1488e+06, recorded as 6.3758e+06 (within 1.28e+05)
            fail wire_length_um: 1.3559e+06, recorded as 1.9065e+06 (within 3.81e+04)
    SIGNOFF FAIL hackberry_acq (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Every other check of both levels passed. The clone has no lock folder beside
it, so ``lock`` was not applicable there. The layouts that the run built are
identical to those of the closure runs: the routed DEF of each level and the
top's GDS have the same SHA-256 digests, and the top's figures equal those
recorded at 8adbc6d (setup +0.48719 ns, hold +0.076574 ns). A repeat of
``make signoff`` from a commit that holds the recorded figures has not been
run, so the one-command release run is still owed.

::

    SIGNOFF PASS acq_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2765 s
    SIGNOFF FAIL hackberry_acq (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Own checks
----------

::

    SCAN PASS        (acq_corr, 4 chains of 500)
    SCAN PASS        (hackberry_acq, 4 chains of 2,727)
    XCHECK PASS      (RTL)
    XCHECK PASS      (routed netlists)
    CLOCK REPORT PASS
    PORT BUDGETS PASS: 4 instances
    0 rows miss their budget
    flat func slow: setup WNS 0.346 ns, TNS 0.000 ns; hold WNS 0.091 ns, TNS 0.000 ns
    flat func fast: setup WNS 2.527 ns, TNS 0.000 ns; hold WNS 0.048 ns, TNS 0.000 ns
    flat shift slow: setup WNS 17.601 ns, TNS 0.000 ns; hold WNS 0.091 ns, TNS 0.000 ns
    flat shift fast: setup WNS 18.891 ns, TNS 0.000 ns; hold WNS 0.048 ns, TNS 0.000 ns
    FLAT TIMING PASS

Hand-off folder
---------------

``make handoff`` built ``build/handoff/`` with these digests (``SHA256SUMS``,
first 16 hex digits shown). Its ``handoff.rst`` is the version of commit
35f6fd5, whose result fields were filled in afterwards.

::

    788ea6f6c5eba36d  acq_corr.gds
    61fb65e67c2e7d2c  acq_corr.lef
    e286854ca9abcbf5  acq_corr.sdc
    bf041111bcf2c5d5  acq_corr.v
    1fc092f5fdb037b0  acq_corr_budgets.txt
    92ab6f14714d3231  acq_corr_fast.lib
    539346210fe17a7c  acq_corr_func.sdc
    b1bf3a8327ee1814  acq_corr_shift.sdc
    4645c67db487806d  acq_corr_slow.lib
    4feb154c4bcbaa49  acq_corr_typ.lib
    9fe43dabb63c500f  clock_report.txt
    7aa76d0277dd4a4a  hackberry_acq.gds
    2b8b268a917e19c1  hackberry_acq.lef
    e8ddabfd1ae454dd  hackberry_acq.sdc
    b48b9047d77b7011  hackberry_acq.v
    ebe0abc925ac285b  hackberry_acq_fast.lib
    9cd2a19417c7534d  hackberry_acq_fast.spef
    30ba9175ba0316a0  hackberry_acq_func.sdc
    64a7f702fa9db85b  hackberry_acq_shift.sdc
    84b789b85c2e57dd  hackberry_acq_slow.lib
    74027ec1395b49f3  hackberry_acq_slow.spef
    a801eb3a58fb2195  hackberry_acq_typ.lib
    18115be2006ff37d  handoff.rst
