Release 1.5 run
===============

Release 1.5 was to be released by one run of ``make signoff SIGNOFF_JOBS=6``
from a clean clone of 29d7679, with an empty build folder, an empty ``HOME``
and ``env -i``::

    env -i HOME=<empty folder> PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin TMPDIR=/tmp \
        bash -c 'make signoff SIGNOFF_JOBS=6'

It started at 21:55:17 UTC on 2026-12-24. Both grades ended by 23:47, each
with ``failed: signoff-hackberry_acq own-checks``; the survivors' proof
valid_head was still running at 00:18 and the run was left to end with the
session, so it has no exit status. Release 1.5 is not signed off.

What passed
-----------

* SIGNOFF PASS for ``acq_corr`` and ``acq_corr_150`` (29 checks each), their
  layouts byte for byte those of releases 1.0 and 1.2 (DEF 9c48bb7e and
  48ae9c09, GDS 788ea6f6 and cf2645e2).
* The tops' layouts are byte for byte those of the working checkout
  (137.5 MHz DEF b3c289c60f0653cd, GDS 561f0e59894565a2; 150 MHz DEF
  b2d480bb96f84627, GDS 0e3ac379f9f3249f). On both, every sign-off check but
  crossings passed: setup +0.397 and +0.437 ns, hold +0.118 and +0.096 ns,
  DRC 0 with all 862 rules, LVS pass, 91.1 and 100.5 mW, IR drop 0.078% and
  0.093% on VDD, coverage 99.8% lines and 97.7% branches, mutants 100%
  (control 90%), bench 12 of 12 and gate simulation 24 of 24, record within
  2% of ``runs/signoff.csv``.
* Own checks that passed at both grades: scan shift (4 x 500 and 4 x 2,904,
  0 wrong bits), the four-state reset checks, clock report (flat insertion
  2.254 and 2.594 ns, skew 0.443 and 0.359 ns), flat timing (functional
  setup +0.257 and +0.224 ns, hold +0.049 and +0.070 ns), spare report (972
  cells, ECO 1 fits), reset assertion (0 violations), reset timing (+0.809
  and +0.735 ns, A_MEN held low), stricter antenna deck (0 markers).
* Survivors' proofs: wait_second, length_second and shadow_lane3 proved,
  head_wait failed as set.

What failed
-----------

* Sign-off's crossings check on both tops::

    fail reset/rst_n: rst_n to u_reset_sync.engine_reset_seen: stage 1 of 2
    (u_reset_sync.engine_reset_seen) must feed one flip-flop of its own clock
    and nothing else, and feeds u_corr0.rst_n, u_corr1.rst_n, u_corr2.rst_n and
    5 more, rst_n to u_reset_sync.stages[0]: stage 1 of 2
    (u_reset_sync.stages[0]) must feed one flip-flop of its own clock and
    nothing else, and feeds u_reset_sync.allow, u_reset_sync.stages[1]

  The synchronizer of 1.5 takes the port reset from the flag that rst_n
  clears and the allow flop from the first stage. The quick runs of the
  layout work (``--only slack,electrical`` and the figure checks) did not
  include crossings, so this was first seen here. At 150 MHz six spare
  flops also took their reset from the port reset's net. The fix is an RTL
  change to the synchronizer (allow and the port reset each behind a stage of
  their own) and a new layout.
* Port budgets: 6 of 1,184 pin times at 137.5 MHz (least -0.638 ns at
  u_corr3/bc_data[4]) and 1 at 150 MHz (-0.005 ns), on broadcast copies whose
  flops the placer put far from u_corr3. Flat timing passes.
* Timing correlation: the flow's setup margin covers less than the gap at
  137.5 MHz (0.92 ns needed against 0.45, at u_regs.stage1_value); at 150 MHz
  the table's 4.52 ns comes from u_reset_sync.stages[0]/D, which the flow's
  five-period constraint on rst_n leaves loose.
* The survivors' proof valid_head gave no verdict in over 3,000 s. Its
  harness followed the top's clocked reset while the partitions now take the
  port reset; the harness now follows the partitions' reset and has not been
  run again.

Each item stands in ``signoff/pending``. The hand-off folders
``build/handoff`` and ``build/g150/handoff`` were built but hand off a
design that is not signed off.
