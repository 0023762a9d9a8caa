First full pass of both levels
==============================

Both levels were taken from the placed trial netlist through scan stitching,
clock trees, routing, GDS and the partition's abstract, and the sign-off
command was run whole on each, at commit 948ec92. Both runs gave SIGNOFF PASS.
The build folder of that pass was lost with its machine, so only the figures
below remain; the second full pass repeats every step from a clean build.

What the pass found
-------------------

The first GDS merge of the top placed the mirrored copies (u_corr2 and
u_corr3) one partition width off. The DEF reader looked for the block's LEF
by a path relative to the DEF and, without its size, mirrored about the
origin. The merge now resolves the LEFs from the working folder.

The scan trace of the routed top broke at inverter pairs that repair had put
on a chain. The trace now follows buffers and inverter pairs, and the shift
simulation passed on every chain (commit 79ce8f9).

The refinement controller set the list-full flag for winners that had failed
the other tests. The flag now marks only winners that passed them (commit
38f9ab7), as the interface states.

Results
-------

=======================  =================  =================
figure                   acq_corr           hackberry_acq
=======================  =================  =================
sign-off                 PASS (29 checks)   PASS (31 checks)
setup WNS (slow, func)   +0.697 ns          +0.833 ns
hold WNS (fast)          +0.107 ns          +0.092 ns
clock latency            1.57 ns            2.19 ns
clock skew               0.176 ns           0.202 ns
power                    21.2 mW            91.1 mW
static IR drop           0.09%              0.079%
utilization              49.7%              87.6% (partitions counted)
cell area                266,713 um2        264,253 um2
synthesized cells        11,708             9,010
DRC                      0                  0
=======================  =================  =================

Not checked in this pass: flat timing across both levels and the port
budgets in the four placed contexts, which were written during it but had
not run when the build was lost.
