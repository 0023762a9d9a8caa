Runs
====

One row per run that reached a stage worth recording. Setup figures are at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns uncertainty. Hold is the
worst hold slack at the slow corner before hold repair for placement runs,
and sign-off's worst hold slack at the fast corner for routed runs. Overflow is the global router's total overflow, and DRC the
detailed router's violation count. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `trial placement <001_trial_placement.rst>`_
     - def35a4
     - acq_corr
     - detailed placement
     - +0.647
     - 0
     - -0.718
     - 416 (estimate)
     - not routed
     - 250,483
   * - `trial placement <001_trial_placement.rst>`_
     - def35a4
     - hackberry_acq
     - detailed placement
     - +0.314
     - 0
     - -0.246
     - 4,136 (estimate)
     - not routed
     - 246,811
   * - `first full pass <002_first_full_pass.rst>`_
     - 948ec92
     - acq_corr
     - sign-off, PASS
     - +0.697
     - 0
     - +0.107
     - 0
     - 0
     - 266,713
   * - `first full pass <002_first_full_pass.rst>`_
     - 948ec92
     - hackberry_acq
     - sign-off, PASS
     - +0.833
     - 0
     - +0.092
     - 0
     - 0
     - 264,253
   * - `second full pass <003_second_full_pass.rst>`_
     - c06b843
     - acq_corr
     - sign-off, PASS
     - +0.262
     - 0
     - +0.078
     - 0
     - 0
     - 265,621
   * - `second full pass <003_second_full_pass.rst>`_
     - c06b843
     - hackberry_acq
     - sign-off, PASS
     - +0.445
     - 0
     - +0.094
     - 1 (free tracks)
     - 0 (router)
     - 330,350
   * - `outline closure <004_outline_closure.rst>`_
     - ed3388f
     - acq_corr
     - sign-off, PASS
     - +0.327
     - 0
     - +0.073
     - 0
     - 0
     - 268,012
   * - `outline closure <004_outline_closure.rst>`_
     - ed3388f
     - hackberry_acq
     - sign-off, PASS
     - +0.487
     - 0
     - +0.077
     - 0
     - 0
     - 323,825
   * - `release 1.0 run <005_release_1_0.rst>`_ (first attempt)
     - 35f6fd5
     - both
     - ``make signoff`` from a clean clone, FAIL (top's record check only)
     - as above
     - 0
     - as above
     - 0
     - 0
     - as above
   * - `release 1.0 run <005_release_1_0.rst>`_
     - c999b95
     - acq_corr
     - ``make signoff`` from a clean clone, SIGNOFF PASS
     - +0.327
     - 0
     - +0.073
     - 0
     - 0
     - 268,012
   * - `release 1.0 run <005_release_1_0.rst>`_
     - c999b95
     - hackberry_acq
     - ``make signoff`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.487
     - 0
     - +0.077
     - 0
     - 0
     - 323,825
   * - `ECO 1 <006_eco1_held_read.rst>`_ (quick groups)
     - 9eeefa6
     - hackberry_acq_eco1
     - ECO routed, timing and layout groups, PASS after the fixes in the record
     - +0.485
     - 0
     - +0.074
     - 0
     - 0
     - 325,100
   * - `ECO 1 <006_eco1_held_read.rst>`_
     - cf40057
     - hackberry_acq_eco1
     - sign-off with ``--record``, SIGNOFF PASS; own checks pass
     - +0.485
     - 0
     - +0.074
     - 0
     - 0
     - 325,102
   * - `release 1.1 run <007_release_1_1.rst>`_
     - 40d20d2
     - acq_corr
     - ``make signoff`` from a clean clone, SIGNOFF PASS
     - +0.327
     - 0
     - +0.073
     - 0
     - 0
     - 268,012
   * - `release 1.1 run <007_release_1_1.rst>`_
     - 40d20d2
     - hackberry_acq_eco1
     - ``make signoff`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.485
     - 0
     - +0.074
     - 0
     - 0
     - 325,102
   * - `150 MHz grade closure <008_grade_150_closure.rst>`_ (first layouts)
     - e8c0c07 and the grade's constraint files, which then went into 1d0fe11
     - acq_corr_150
     - routed, timing group: -0.029 ns on the round shift
     - -0.029
     - -0.035
     - +0.081
     - 4 (free tracks)
     - 0
     - not recorded
   * - `150 MHz grade closure <008_grade_150_closure.rst>`_ (first layouts)
     - e8c0c07 and the grade's constraint files, which then went into 1d0fe11
     - hackberry_acq_150
     - routed, timing group
     - +0.442
     - 0
     - +0.087
     - 0
     - 0
     - not recorded
   * - `150 MHz grade closure <008_grade_150_closure.rst>`_
     - 1d0fe11
     - acq_corr_150
     - sign-off with ``--record``, SIGNOFF PASS
     - +0.253
     - 0
     - +0.079
     - 9 (free tracks)
     - 0
     - 267,187
   * - `150 MHz grade closure <008_grade_150_closure.rst>`_ (second top)
     - 1d0fe11
     - hackberry_acq_150
     - routed, sign-off's timing passes; flat timing -0.042 ns
     - +0.095
     - 0
     - +0.065
     - 0
     - 0
     - not recorded
   * - `150 MHz grade closure <008_grade_150_closure.rst>`_
     - fc682a2
     - hackberry_acq_150
     - sign-off with ``--record`` (all but the partition-dependent checks) and those checks apart; own checks pass
     - +0.257
     - 0
     - +0.054
     - 0
     - 0
     - 327,791
   * - `release 1.2 run <009_release_1_2.rst>`_ (first attempt)
     - a1e5766
     - both
     - ``make signoff RELEASE=1.2`` from a clean clone, FAIL (top's record check only); own checks and hand-off pass
     - as below
     - 0
     - as below
     - 0
     - 0
     - as below
   * - `release 1.2 run <009_release_1_2.rst>`_
     - 73dcfc9
     - acq_corr_150
     - ``make signoff RELEASE=1.2`` from a clean clone, SIGNOFF PASS
     - +0.253
     - 0
     - +0.079
     - 9 (free tracks)
     - 0
     - 267,187
   * - `release 1.2 run <009_release_1_2.rst>`_
     - 73dcfc9
     - hackberry_acq_150
     - ``make signoff RELEASE=1.2`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.257
     - 0
     - +0.054
     - 0
     - 0
     - 327,791
   * - `spare-cell bases <010_spare_bases.rst>`_
     - 45a0551
     - hackberry_acq_base
     - routed, sign-off's figure checks with ``--record``; every other check passed in a whole run stopped in the DRC
     - +0.669
     - 0
     - +0.103
     - 10 (free tracks)
     - 0
     - 336,854
   * - `spare-cell bases <010_spare_bases.rst>`_
     - 45a0551
     - hackberry_acq_150_base
     - routed, whole sign-off run with ``--record``, SIGNOFF PASS
     - +0.420
     - 0
     - +0.102
     - 1 (free tracks)
     - 0
     - 339,481
   * - `release 1.3 run <011_release_1_3.rst>`_
     - 2daf90c
     - acq_corr
     - ``make signoff RELEASE=1.3`` from a clean clone, SIGNOFF PASS
     - +0.327
     - 0
     - +0.073
     - 0
     - 0
     - 268,012
   * - `release 1.3 run <011_release_1_3.rst>`_
     - 2daf90c
     - hackberry_acq_base
     - ``make signoff RELEASE=1.3`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.669
     - 0
     - +0.103
     - 10 (free tracks)
     - 0
     - 336,854
   * - `release 1.3 run <011_release_1_3.rst>`_
     - 2daf90c
     - acq_corr_150
     - ``make signoff RELEASE=1.3`` from a clean clone, SIGNOFF PASS
     - +0.253
     - 0
     - +0.079
     - 9 (free tracks)
     - 0
     - 267,187
   * - `release 1.3 run <011_release_1_3.rst>`_
     - 2daf90c
     - hackberry_acq_150_base
     - ``make signoff RELEASE=1.3`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.420
     - 0
     - +0.102
     - 1 (free tracks)
     - 0
     - 339,481
   * - `ECO 2 in metal only <012_eco2_metal_only.rst>`_
     - 8885e20
     - hackberry_acq_eco2
     - ECO 2 on the 137.5 MHz base, routed; sign-off in the checkout: frozen, equivalence, rtl and DRC pass, bench fails on the old config case
     - +0.669
     - 0
     - +0.103
     - 0 (19 nets)
     - 0
     - 336,854
   * - `ECO 2 in metal only <012_eco2_metal_only.rst>`_
     - 8885e20
     - hackberry_acq_150_eco2
     - ECO 2 on the 150 MHz base, routed; sign-off in the checkout: frozen, equivalence, rtl and DRC pass, bench fails on the old config case
     - +0.420
     - 0
     - +0.102
     - 0 (19 nets)
     - 0
     - 339,481
   * - `release 1.4 run <013_release_1_4.rst>`_
     - 581dabf
     - acq_corr
     - ``make signoff`` (release 1.4) from a clean clone, SIGNOFF PASS
     - +0.327
     - 0
     - +0.073
     - 0
     - 0
     - 268,012
   * - `release 1.4 run <013_release_1_4.rst>`_
     - 581dabf
     - hackberry_acq_eco2
     - ``make signoff`` (release 1.4) from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.669
     - 0
     - +0.103
     - 0 (19 nets)
     - 0
     - 336,854
   * - `release 1.4 run <013_release_1_4.rst>`_
     - 581dabf
     - acq_corr_150
     - ``make signoff`` (release 1.4) from a clean clone, SIGNOFF PASS
     - +0.253
     - 0
     - +0.079
     - 9 (free tracks)
     - 0
     - 267,187
   * - `release 1.4 run <013_release_1_4.rst>`_
     - 581dabf
     - hackberry_acq_150_eco2
     - ``make signoff`` (release 1.4) from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.420
     - 0
     - +0.102
     - 0 (19 nets)
     - 0
     - 339,481
   * - `top layouts of 1.5 <014_top_layout_1_5.rst>`_
     - 120f342
     - hackberry_acq
     - routed, sign-off's figure checks with ``--record`` (slack, electrical, gate simulation, power and others), all passed
     - +0.397
     - 0
     - +0.118
     - 89 (free tracks)
     - 0
     - 414,071
   * - `top layouts of 1.5 <014_top_layout_1_5.rst>`_
     - 120f342
     - hackberry_acq_150
     - routed, sign-off's figure checks with ``--record``, all passed
     - +0.437
     - 0
     - +0.096
     - 205 (free tracks)
     - 0
     - 409,187
   * - `release 1.5 run <015_release_1_5.rst>`_
     - 29d7679
     - hackberry_acq
     - ``make signoff`` from a clean clone: SIGNOFF FAIL on crossings alone; port budgets, survivors' proofs open
     - +0.397
     - 0
     - +0.118
     - 89 (free tracks)
     - 0
     - 414,071
   * - `release 1.5 run <015_release_1_5.rst>`_
     - 29d7679
     - hackberry_acq_150
     - ``make signoff`` from a clean clone: SIGNOFF FAIL on crossings alone; port budgets open
     - +0.437
     - 0
     - +0.096
     - 205 (free tracks)
     - 0
     - 409,187
   * - `second top layouts of 1.5 <016_top_relayout_1_5.rst>`_
     - 3eff087
     - hackberry_acq
     - sign-off of slack, electrical, clocks, structure, crossings: pass
     - +0.190
     - 0
     - +0.094
     - 2,228 (free tracks)
     - 0
     - 408,933
   * - `second top layouts of 1.5 <016_top_relayout_1_5.rst>`_
     - 3eff087
     - hackberry_acq_150
     - sign-off of slack, electrical, clocks, structure, crossings: pass
     - +0.384
     - 0
     - +0.098
     - 542 (free tracks)
     - 0
     - 404,718
   * - `second release 1.5 run <017_release_1_5_second.rst>`_
     - 1459042
     - hackberry_acq
     - ``make signoff`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.190
     - 0
     - +0.094
     - 2,228 (free tracks)
     - 0
     - 408,933
   * - `second release 1.5 run <017_release_1_5_second.rst>`_
     - 1459042
     - hackberry_acq_150
     - ``make signoff`` from a clean clone, SIGNOFF PASS; own checks and hand-off pass
     - +0.384
     - 0
     - +0.098
     - 542 (free tracks)
     - 0
     - 404,718
