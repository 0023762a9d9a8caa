Second full pass, after the second review
==========================================

The first pass's build was lost with its machine, so this pass rebuilt both
levels from the committed files with make, after the RTL changes for items
10 and 11 of the design review (alias tests on normalized energies, reads
that never stall the ingress). It then ran the sign-off command whole on both
levels, the own checks and the hand-off views (``make signoff``).

What the pass found
-------------------

The own check of the partition's port budgets, run in the four placed
contexts, failed on every scan port. The top hands a chain over through a
lockup latch that is open while the clock is low, so ``scan_in`` arrives
about 58% of the period after the edge, against a budget of 40%. ``scan_out``
feeds such a latch too, which closes on the top's tree up to 0.13 ns after the
partition's mean clock arrival. The top now takes 75% at both scan ports, and
``scan_out`` holds 0.2 ns past the mean. The same check then found the
capture registers at the partition pins behind a clock gate whose enable came
straight from ``ro_valid`` (-0.16 ns). They now take every cycle, which the
bench allows since every use waits for the valid flag (commit bb7d751).

Sign-off read the partition's worst path at -0.119 ns where the flow had
+0.138 ns, because sign-off extracts the slow corner with 12% more
capacitance than the flow's nominal rules. A setup repair margin of 0.3 ns
gave +0.262 ns at sign-off. Sign-off also failed one delay-line address net
on its antenna ratio (212 against 200), since it counts the memory pin's own
Metal2 shape, about 90 of the ratio, which the router's check leaves out.
The partition's antennas are now repaired once more after detailed routing,
to a ratio of 110.

The top overflowed in global routing as its logic grew by 3,000 cells with
the normalizer. The first spots were in the strips beside the memory pair,
under a TopMetal1 strap (41 tracks), then in the north channel over
u_corr2's pin group (44 tracks), where the column's logic had spilled. Metal2
and Metal3 now keep 80% and 90% of their tracks at the top, and the north
channel and the strips beside the pair take cells only at 25% density. One
edge at u_corr1's north-east corner stays one track over its derated
capacity with free tracks left, which the flow now accepts; detailed routing
finished with no violation.

.. list-table:: Global route of the top
   :header-rows: 1

   * - change
     - overflow
     - setup WNS at global route
   * - none (logic grown by the normalizer)
     - 41
     - +0.271 ns
   * - Metal2 at 80%
     - 0 (before the partition's new views), 47 after
     - +0.384 ns
   * - Metal3 at 90%
     - 15
     - not read
   * - north channel at 25% density
     - 3
     - -0.182 ns (detours round the overflow)
   * - side strips at 25% density as well
     - 1 (within free tracks)
     - +0.009 ns

Results
-------

The partition's whole run gave SIGNOFF PASS (28 checks, 65 minutes, most
of it DRC), and then the top's whole run gave SIGNOFF PASS (30 checks, DRC
in 20 minutes). A first whole run of the top, started before the partition's
run had written its report, failed only the levels check for that reason.

=============================  =================  =================
figure                         acq_corr           hackberry_acq
=============================  =================  =================
sign-off                       PASS (28 checks)   PASS (30 checks)
setup WNS (slow, func)         +0.262 ns          +0.445 ns
hold WNS (fast)                +0.078 ns          +0.094 ns
clock latency (mean)           1.455 ns           2.028 ns
clock skew (own registers)     0.183 ns           0.212 ns
port skew                      0.097 ns           0.093 ns
static IR drop                 0.187%             0.105%
utilization                    49.6%              88.6%
cell area                      265,621 um2        330,350 um2
synthesized cells              11,708             11,835
placed cells                   16,452             17,359
coverage, lines and branches   100%, 100%         99.6%, 97.5%
mutants, all and control       96.7%, 80%         100%, 85%
=============================  =================  =================

The own checks ran on the routed netlists and sign-off's parasitics:

* scan shift: four chains of 500 flops in the partition and of 2,727 flops
  with four lockup latches in the top, every bit right (SCAN PASS);
* four-state reset check on the RTL and on the routed netlists (XCHECK PASS);
* clock report: insertion 1.653 ns inside the partition and 2.270 ns flat,
  skew 0.346 ns flat at the slow corner (0.249 ns fast), hold cells 3.68%
  and 0.82% of cell area (CLOCK REPORT PASS);
* flat timing of both levels in func and shift at slow and fast: setup
  +0.147 ns and hold +0.051 ns in func, +17.1 ns and +0.051 ns in shift
  (FLAT TIMING PASS);
* partition port budgets in the four placed contexts: 16 misses, all hold
  on u_corr3's ``ro_data`` at the fast corner, by up to 0.026 ns (PORT
  BUDGETS FAIL, listed in the open items).

From the partition's whole run::

    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3906 s
    SIGNOFF PASS acq_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The kit's antenna deck, made stricter as the sign-off notes describe (a
driver joined only by a higher metal no longer counts), found no marker on
the top's GDS.
