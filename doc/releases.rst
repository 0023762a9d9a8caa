Hackberry-ACQ releases
======================

1.0 (candidate)
---------------

Release candidate commit: 33fea70.

The first release of the block for chip integration. It contains the frozen
RTL of commit bb7d751, the floorplans of the 52% outline (partition
1,073.76 by 1,152.90 um, top 4,959.36 by 1,239.84 um), the constraints and
budgets of both levels, the bench and its cases, the reference model, the
sign-off configurations and the own checks. Everything in the hand-off folder
is built from these files by ``make signoff``.

One ``make signoff`` from a clean clone of commit 35f6fd5, with an empty
build folder, built both levels to GDS, passed every own check and built the
hand-off folder. The partition's whole run gave SIGNOFF PASS. The top's whole
run failed its ``record`` check alone, because the top's figures of the new
outline were recorded only after that commit, so ``make signoff`` exited 2.
Its summary and the folder's checksums are in the release record (runs,
Release 1.0 run). The layouts it built are identical to those of the closure
runs (runs, Closure at the 52% outline), whose whole runs gave SIGNOFF PASS
at both levels with ``--record``. The release is declared once a repeat of
``make signoff`` from this commit or a later one passes end to end.

The later commits up to the release commit change only documents and run
records.

Open items
~~~~~~~~~~

None in the sign-off configuration's list. The one-command release run
above is owed. The points
that an integrator should know are listed in `Hackberry-ACQ hand-off notes`,
section Open items.
