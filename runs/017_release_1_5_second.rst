Second release 1.5 run
======================

Release 1.5 was released by one run of ``make signoff SIGNOFF_JOBS=6`` from a
clean clone of 1459042, with an empty build folder, an empty ``HOME`` and
``env -i``::

    env -i HOME=<empty folder> PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin TMPDIR=/tmp \
        bash -c 'make signoff SIGNOFF_JOBS=6'

It started at 03:19:00 UTC on 2026-12-25. Both grades ended by 04:48 with
every step passed. The survivors' proof valid_head reached its time limit
of 6,600 s at 05:09:02, and the run exited with status 2, a failure of
``signoff-survivors`` alone.

An earlier run from a clean clone of dbc1709 (started 01:54:51, same layouts
byte for byte) gave the same sign-off verdicts and figures, but its clock
report stopped on the synchronizer's falling-edge flop (``no clock arrival
at u_reset_sync.seen_fall$_DFF_NN0_/CLK``) and the hand-off folders were not
built. The clock report now counts a falling-edge sink's arrival from the
falling edge (1459042); that run's valid_head also reached the limit.

Results
-------

* SIGNOFF PASS for ``acq_corr`` and ``acq_corr_150`` (29 checks each), their
  layouts byte for byte those of releases 1.0 and 1.2 (DEF 9c48bb7e and
  48ae9c09, GDS 788ea6f6 and cf2645e2).
* SIGNOFF PASS for ``hackberry_acq`` and ``hackberry_acq_150`` (30 checks
  each; lock not applicable in the clone). Top layouts byte for byte those of
  the working checkout: 137.5 MHz DEF e6bd9e47e1e45881, GDS
  95a461c5dcec80f5; 150 MHz DEF 145bb2dfe3ffb43f, GDS 23a6c39df1aad81b.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 137.5 MHz
     - 150 MHz
   * - sign-off setup, hold (ns)
     - +0.190, +0.094
     - +0.384, +0.098
   * - DRC (862 rules), LVS
     - 0 in 2,414 s, pass
     - 0 in 2,420 s, pass
   * - power, IR drop VDD and VSS
     - 91.3 mW, 0.084% and 0.090%
     - 99.7 mW, 0.103% and 0.095%
   * - synthesized cells, cell area
     - 13,142, 408,933 um2
     - 13,189, 404,718 um2
   * - coverage, mutants
     - 99.8% lines, 97.7% branches; 100% (control 90%)
     - the same
   * - flat timing, functional setup, hold (ns)
     - +0.104, +0.049
     - +0.224, +0.078
   * - flat timing, shift setup, hold (ns)
     - +15.981, +0.049
     - +16.165, +0.078
   * - clock: flat insertion, flat skew, top hold cells
     - 2.513 ns, 0.481 ns, 3.00%
     - 2.403 ns, 0.408 ns, 1.32%
   * - port budgets
     - 0 of 1,184 missed
     - 0 of 1,184 missed
   * - scan shift
     - 4 x 500; 2,904 x 3 and 2,903, 0 wrong
     - the same
   * - reset assertion, reset timing
     - pass; hold +0.747 ns, A_MEN held low
     - pass; hold +1.289 ns, A_MEN held low
   * - timing correlation, setup margin needed and used
     - 1.13 and 0.45 ns
     - 0.93 and 0.60 ns

The four-state reset checks, the spare report (972 cells) and the stricter
antenna deck (0 markers) passed at both grades. The hand-off folders
``build/handoff`` and ``build/g150/handoff`` were built; their
``SHA256SUMS`` files hash to 36cc13e62820d7e8 and 889e8da7b7ec13ba.

Survivors' proofs: wait_second, length_second and shadow_lane3 proved,
head_wait failed as set, valid_head TIMEOUT at 6,600 s.

Open
----

* valid_head: no verdict in 6,600 s (538 s in release 1.4). Since 1.5 the
  partitions take the port reset and the top's own logic the clocked one, so
  the proof must also cover the cycles in which they differ.
* Timing correlation: the flow's setup margin covers less than the gap to the
  lower of sign-off's and flat timing's slack, on the long wires to the
  broadcast copies' data pins and to ``u_regs.stage1_value``, where the
  flow's extraction of the routed wires reads up to 1.1 ns more slack than
  sign-off's. Sign-off and flat timing pass.

Both stand in ``signoff/pending``.
