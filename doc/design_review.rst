Hackberry-ACQ design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each looked for one kind
of failure (ordinary operation, limits and errors and mode changes, budgets).
They worked concrete cases through the plan step by step, recomputed its
budgets, and reported only faults that they could show with a failing case.
The plan was fixed for every finding, and the fixes are part of the
`Hackberry-ACQ specification`. A second review of the fixed plan, done the same
way, found three more faults (items 9 to 11), which the interface and the
specification now settle.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - 1
     - A dwell that ends mid-symbol gives the bins k < j one metric more than
       the others. With L = 8 and 25 samples, bin 0 gets n = 16 and 24 and the
       true bin 1 only n = 17, so at low SNR the peak lands one sample off.
     - high
     - A dwell takes exactly ``symbols`` whole symbols (2L ≤ n < (2 +
       symbols)L). Samples after the last metric and before the marker are
       dropped and counted, and an earlier marker makes the dwell short.
     - dwell_edges: markers one sample after the last metric and mid-symbol
       after it, and a short dwell, at L = 8 and 120, with every bin checked
       against the model
   * - 2
     - The next dwell's L, shift and bank reach the last two or three samples
       of the previous dwell still in the partition pipeline. With A at
       shift 0 and B at shift 15, A's last metric shrinks 32,768 times and
       lands in B's bank. A readout started at the close reads a bin before
       its last write.
     - high
     - Each broadcast sample carries k, its bank and the metric flags. Dwell
       parameters are latched at the open and travel with the bank tag. A
       bank is streamed only after its last grid write, 13 cycles after the
       close reaches the partition, with its own latched L.
     - back_to_back: dwells at L = 8, 120 and 8 and shift 0, 15 and 0, the
       marker right after the last sample and the next sample four cycles
       later, bit-exact against the model
   * - 3
     - The 480-cycle readout of an L = 120 dwell outlasts the following
       minimum L = 8 dwells (96 cycles each). The dwell after next overwrites
       a bank before it is read, and two results are lost without notice. A
       stray marker can also swap banks during a readout.
     - high
     - A dwell is armed only when the bank that it will write has been read
       out. Readouts run one at a time in order, samples in the gap are
       dropped and counted, and a marker with no open dwell changes no bank.
     - readout_order: one L = 120 dwell, four minimum L = 8 dwells and a
       stray marker, with each result and IDLE_DROPS checked. stray: stray
       markers and idle drops.
   * - 4
     - A reset in the middle of a packet leaves the upstream's remaining
       configuration words, which the decoder takes as a header, so every
       later packet is misaligned. A result packet cut by the reset merges
       with the next one at the receiver.
     - high
     - Configuration header and data words have their own type codes. After
       a reset, or after a word it can't place, the decoder discards data
       words until a header. After a reset the egress sends a status word
       first.
     - reset_mid: reset in a configuration packet, in a result packet and in
       a dwell, each with an access in the first cycle after the reset. config:
       reserved and unplaceable words.
   * - 5
     - With the egress held off for 10,000 cycles while L = 8 dwells close
       every 100 cycles, about 100 results have no defined fate, and a
       register read waiting behind them stalls the ingress for about 2,490
       sample slots.
     - medium
     - One entry holds read data, which goes ahead of results at packet
       boundaries. A result that finds the egress busy is dropped whole and
       counted. A second read behind waiting read data is dropped and
       counted (item 11).
     - egress_hold: out_ready low for 10,000 cycles during short dwells and
       register reads, with order and RESULT_DROPS checked.
   * - 6
     - An early tap of 0.3 ns for memory clocks, inside a 0.6 ns skew window
       counted over flip-flops and memory clock pins, leaves about 0.3 ns for
       a tree whose far partition is about 3.5 mm from the port and whose
       gated branches alone spread about 0.27 ns.
     - high
     - Memory clock pins are balanced with the flip-flops. Memory input hold
       is met with delay cells (about 3% of cell area), and the read path
       keeps about 1.2 ns of slack. Strong-buffer trunks hold insertion near
       3 ns, and skew is shared as 0.3 ns in the partition, 0.15 ns between
       levels and 0.15 ns of margin.
     - clock report script on the first clock tree of each level and flat
       (insertion and skew per instance and per memory), hold-buffer area
       script per level, flat timing at the slow and fast corners
   * - 7
     - The partition outline of 1,060 by 1,130 um gave exactly 52.0% for the
       synthesized cells, so scan, the clock tree, hold cells and repair
       (15 to 20% growth) push the routed figure to 54 to 56%.
     - medium
     - The outline is sized on the routed area, about 1,103 by 1,173 um, and
       the die becomes about 5,050 by 1,263 um with the same column and
       channels.
     - utilization check in CI (floorplan check) on the placed partition and
       at every full run. The outline joins the limits at RTL freeze, from
       the measured areas.
   * - 8
     - Clock gates on the ingress and egress register banks put port-path
       registers about 0.45 ns ahead of the mean clock arrival, outside the
       port-skew limit of 300 ps.
     - medium
     - Registers on port paths are not gated at either level. They hold their
       value with a mux on D.
     - sign-off clocks check (port skew) at both levels in every full run,
       and the floorplan check in CI, which fails when a port register is
       gated
   * - 9
     - A reported timing offset can't be tied to any sample of the stream.
       Bin k counts from n = 0, the first sample after the sequencer arms,
       and no port shows that moment.
     - high
     - The ingress counts every accepted sample (SAMPLE_COUNT, 32 bits,
       wrapping from the first sample after reset). The count of each dwell's
       n = 0 sample is its start count, sent in words 6 and 7 of the result
       packet, and the winner's offset k places the symbol boundary at
       start + n with n mod L = k.
     - every bench run checks the start count in every result packet.
       back_to_back and readout_order check it where the arming delay varies.
   * - 10
     - The half-rate alias test compares dwells of different L, shift and
       symbols with no energy scale. With a true symbol of 20 samples, the
       aligned mean square is 800 A² at L = 20 and 1,600 A² at L = 40, so
       raw bins favour the alias, and a one-way test on L alone rejects the
       true rate when the alias ran first.
     - high
     - Both alias tests compare normalized energies: the grid's mean bin is
       removed and the rest is scaled by 2^shift / (symbols L²). The
       half-rate test looks both ways (L = 2Lc or Lc = 2L), and a candidate
       with an equal or larger normalized energy rejects the winner. The
       candidate list holds the normalized energy.
     - alias_scale: the true rate and its half-rate alias in both orders,
       with different shift and symbols, bit-exact against the model with
       the candidate words read back. refine: third-harmonic and half-rate
       aliases during refinement.
   * - 11
     - A second register read behind a waiting reply stalls the ingress.
       With out_ready low for 40 cycles, about ten samples are held up, and
       a stream at one sample every four cycles can never catch up, so the
       upstream buffer overflows and the dwell's later bins shift.
     - high
     - The ingress never stalls for a read. A read that finds a reply
       waiting is dropped and counted in READ_DROPS, and STATUS bit 21 is
       set while the counter is not 0.
     - egress_hold: two and three reads behind a held reply while samples
       arrive every fourth cycle, with in_ready, READ_DROPS and STATUS
       checked.

.. list-table:: Checked and found sound
   :header-rows: 1
   :widths: 60 40

   * - item
     - covered by
   * - format table: \|Y\| ≤ 15,360, \|D\| ≤ 30,720, M < 2^31, no carry out
       of rounding
     - rounding, which also covers bin saturation
   * - slot schedules of both memories in single-port memories, the same bin
       touched at most once in 32 cycles
     - workload, and the latency assertions in the RTL
   * - readout bandwidth
     - readout_order
   * - latency of 12 to 13 cycles to the grid, equal in all instances
     - latency assertions in the RTL, back_to_back
   * - memory clock-to-output of 5.04 to 5.46 ns
     - flat timing at the slow and fast corners
   * - north channel tracks (about 165 signals at the worst cut against 333
       tracks) and pin counts on every edge
     - floorplan check in CI
   * - setup on the 1.45 mm boundary wires, hold and hold-buffer area at the
       partition boundary
     - flat timing, hold-buffer area script
   * - IR split of 2.0% and 1.0%, grid layer directions
     - sign-off IR check at each level
   * - scan shift at 40 ns with lockup latches
     - scan shift simulation through every chain
   * - port budgets of 2.9 and 3.3 ns on registered ports
     - sign-off timing at the top
   * - mirrored u_corr2 and u_corr3 with one abstract
     - flat timing, clock report

The alias and refinement rules are covered by the refine run, and the register
map and packet framing by config.

Release 1.1: the held read
--------------------------

The change of release 1.1, a read held behind a waiting reply, was reviewed
the same way before its RTL was judged. The reviewer had no part in the
change and was given the requirements and the changed specification and
interface. The reviewer worked back-to-back reads in consecutive slots, a held
read meeting a result packet, a reset with a read held, a write to a counter
while a read of it is held, a write and a held read due in the same cycle, a
held read of a memory window, the reply-time bounds and the safe spacing,
cycle by cycle, on a harness of the patched ingress, decoder, registers,
memories and egress. Scan shift over the new flops was worked from the plan
only. The reply-time bounds (14 + H, and 15 + H with a write in the same
cycle), the drop rule and the reset behaviour held exactly.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - 12
     - The stated safe spacing 2S ≥ 14 + H took the reply of the read two
       ahead as taken within 14 + H of its own header, but a held read's
       bound runs from the reply ahead of it, so a backlog builds. At S = 8
       with ``out_ready`` low 2 cycles in every 16 and a result packet, a
       reply falls to 20 cycles behind its header and a read is dropped
       (2 of 1,500 reads with results 5,000 cycles apart).
     - medium
     - The interface drops the constant-spacing rule. It keeps the 1.0
       spacing of 14 + H, at which no read is even held, the drop rule (a
       read accepted after the reply two ahead is never dropped), and the
       backlog a result packet leaves (7 cycles, made up by S - 7 - h a
       read), so S = 8 is safe only with ``out_ready`` high and results at
       least 56 cycles apart.
     - read_spacing (the 1.0 spacing, in ``make eco1-bench``), read_hold
       (consecutive slots); since release 1.3 read_hold also keeps the
       review's backlog case at S = 8 (out_ready low 2 cycles in 16 with
       result packets, a drop required) and the safe case (out_ready high,
       results 200 cycles apart, no drop allowed)
   * - 13
     - A read of BAD_WORDS held behind a reply, followed by a write that
       clears it: with ``out_ready`` low for 9 cycles the write is issued
       first and the reply is 0, and the three counts are lost unseen.
     - low
     - The interface states which writes a held read sees, and that a host
       that reads and then writes a register waits for the reply.
     - read_hold (a write to a counter while a read of it is held)
   * - 14
     - A result packet formed while a read is held goes out before that
       read's reply, which "a waiting reply goes first" did not cover.
     - low
     - Egress order states that a held read is not yet a reply.
     - read_hold (the sweep of held reads round a result packet, where the
       bench takes either order and checks every word)
   * - 15
     - A write and a held read that fall due together make the engine wait
       two cycles in a row for the schedule memory, and a held read reaches
       a memory in any slot cycle, where the interface said the engine waits
       a cycle.
     - low
     - The requests-that-meet row says so. The result bound counts host
       accesses over whole packets, one per header, which the held read
       does not change.
     - since release 1.3, read_hold measures the result time under host
       traffic (209 cycles without reads, 220 and 222 with a read every 8
       cycles and in every slot, against 210 plus one cycle a memory header)
       and reaches the 15 + H bound exactly after a write
   * - 16
     - ``held_addr`` is a bank with an enable held by a mux on D, against
       the rule that every such bank is behind a clock gate.
     - low
     - Kept, with the exception and its reason in the specification, section
       Clock gates: a gate would add a gated branch to the routed clock
       tree, while the ten flops join existing leaves.
     - clock report of the ECO's database
   * - 17
     - The 15 + H sentence read "before its reply is taken", and a held read's
       busy time was not defined.
     - low
     - Reworded; a held read's reply is busy from its issue.
     - none needed

Release 1.2: the 150 MHz grade
------------------------------

The plan for the 150 MHz grade was reviewed the same way, by one reviewer who
had no part in it. The plan kept the function of release 1.1 and foresaw two
RTL changes in case the top's long paths missed at 6.6667 ns, a register stage
on the partition buses and a copied stage of the reset synchronizer. The
reviewer worked these cases through the plan:

* a stage between the ingress and the partition pins, against the grid's slot
  schedule and the readout
* one more reset flop, on the whole engine and on the partitions alone,
  against the reset release edge that the locked bench checks
* a second register beside the partition pins, against the 1.45 mm boundary
  wire
* a grade parameter with the 1.x default, under the locked bench
* the latency budget with four cycles in the top, and the partition's worst
  path

Neither RTL change was made in the end. The first layouts of the grade missed
only on paths that the layout flow could close, with a setup margin of
0.45 ns in the partition and 0.3 ns in the top (`Hackberry-ACQ
specification`, section Speed grade of 150 MHz). The fix column below gives
the plan's fix first and then what the grade has. Every run named there is a
run on the grade's build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - 18
     - A stage between the ingress and the partition pins moves the metric's
       grid read (edge 10, slot 2) into slot 3, where the readout fetches.
       A readout that runs under the next dwell's metrics then streams the
       open bank, and the grid's one-access assertion fires.
     - high
     - The plan derives the partition's sample phase and the readout's fetch
       slot from one constant of the grade, and the top's latency assertions
       take the new count. No stage was added. Both slots already come from
       ``CORR_SAMPLE_PHASE`` in ``acq_pkg`` (``FETCH_SLOT`` in
       ``acq_readout`` is ``(CORR_SAMPLE_PHASE + 2) % 4``), and the top's
       assertions count ``TOP_LATENCY``.
     - back_to_back, readout_order and every other run in which a readout
       overlaps the next dwell, in the grade's sign-off bench, with the
       grid's one-access assertion active in every run. Gate simulation of
       the grade's netlists.
   * - 19
     - One more reset flop makes the engine leave reset an edge later.
       ``in_ready`` then misses the seventh edge, and every locked run fails
       at its first check. A flop on the partitions alone skews their slot
       counters against the top's.
     - high
     - The plan keeps the release edge. It copies the synchronizer's second
       stage for each pair of partitions (depth two, with a test-mode bypass
       in each copy), or pairs a flop on the partitions alone with a
       broadcast stage whose shift cancels it. No reset flop was added.
     - every locked run, which starts with a reset and checks ``in_ready`` at
       the seventh edge, and reset_mid, in the grade's sign-off bench. The
       four-state reset check on the grade's RTL and routed netlists
       (``make RELEASE=1.2 xcheck xcheck-netlist``).
   * - 20
     - The broadcast copies already sit by the partition pins, so a second
       register there leaves the 1.45 mm wire and the column's logic in one
       cycle.
     - medium
     - The plan puts the stage where the path report splits logic from wire,
       at the column edge for the broadcast and at the column end for the
       readout, and holds it there with a region. No stage was needed,
       because no broadcast or readout endpoint of the top was under 0.2 ns
       of setup slack in any layout of the grade.
     - the top's setup slack by path class at placement and global route
       (``make RELEASE=1.2 hackberry_acq-path-classes``), with the figures
       in the run record (runs, 150 MHz grade closure)
   * - 21
     - A grade parameter with the 1.x default, under a bench that overrides
       no parameter, elaborates release 1.1. The locked bench would then
       never see the grade's RTL.
     - medium
     - One define, ``ACQ_GRADE_150``, is given to every tool, and the locked
       bench runs on the grade's RTL through the grade's design files.
     - the grade's sign-off bench, gate simulation and equivalence, run from
       the grade's design files in the whole sign-off runs of both grade
       configurations. With no RTL difference, these runs exercise the 1.1
       RTL under the define. CI runs the grade's lock, design and bench
       checks (``make RELEASE=1.2 check-design-grade``).
   * - 22
     - Four cycles in the top and 13 in the partition make 17, over the
       limit of 16. The partition's worst path in the plan was the grid's
       saturating adder, which the slot schedule holds to one cycle, and
       0.77 ns of it is one small buffer driving 153 fF.
     - low
     - The budget is 4 cycles in the top and at most 12 in the partition,
       which takes 10. The adder path is closed by placing the rounded
       registers beside the grid pair and by repair. The grade keeps
       3 + 10 = 13 cycles, and its partition timing is given below.
     - the top's latency assertions over all four copies and the
       partition's ``CORR_LATENCY`` assertions in each instance, in every
       bench run. The partition's setup slack by path class (runs, 150 MHz
       grade closure).

For item 22, the partition's internal paths of the grade were timed as
follows. The placement figures use ideal clocks, before the clock tree's
repair, and the routed figures are at the slow corner with sign-off's
extraction.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - path
     - stage
     - setup slack
   * - internal class, worst on delay-line read data into a lane
     - placement
     - -0.137 ns, 5 endpoints below 0 ns
   * - internal class
     - global route
     - no endpoint under 0.2 ns
   * - grid adder (``u_grid_high.memory_write_data``)
     - routed
     - +0.54 ns
   * - rounded registers
     - routed
     - +0.97 ns
   * - round shift from ``u_slot_ctrl.tag[7]`` to a lane's rounded register
     - first layout, at sign-off
     - -0.029 ns

The adder was not the worst internal path of the first layout. The round
shift was, and the partition's setup margin of 0.45 ns in the flow closed it.

Release 1.3: the spare-cell bases
---------------------------------

The plan for the metal-only bases was reviewed the same way, by one reviewer
who had no part in it and was given the requirements and the plan. The plan
laid each grade's top out again with a pool of spare cells, held the spares
with ties, kept the partition as released and froze the base layers. The
reviewer worked these cases through the plan:

* ECO 1 repeated in the decoder's region, gate by gate, on the planned spares
* the load on each cluster's tie cells, against the library's limits
* a later change that joins a north-channel spare to a partition output
* the flow's margins, against both sign-off's and flat timing's reading of
  release 1.2's top

The fix column below gives the plan's fix and what the bases have. Every run
named there is a run on both bases, ``make RELEASE=1.3 BASE=137`` and
``BASE=150``, and the figures are in `Hackberry-ACQ specification`, section
Spare cells: the metal-only bases of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - 23
     - The plan gave about 240 cells and 24 flops for seven regions, 3 to 4
       flops in each. Repeating ECO 1 (11 flops and 83 gates) in the
       decoder's region would then need new cells, which a metal-only change
       cannot add.
     - high
     - Each column region holds at least 11 flops and about 90 gates, and
       each north-channel region about a quarter of that, about 400 cells
       and at least 45 flops in all. The spare report then showed that 96
       gates a region (12 a cluster) did not fit ECO 1 with metal-only
       substitutions, which needed at least 100. The clusters therefore hold 14 gates, with a
       second NOR2 and a NOR3 or NAND3, so a column region has 112 gates and
       12 flops and the pool 448 gates and 48 flops.
     - the spare report of each base (``base-spare-report``,
       ``spare_report.txt``), with counts per region and type and ECO 1
       mapped onto the spare types of the decoder's region (north): at least
       94 gates needed, 99 of 112 gates and 11 of 12 flops taken, ECO 1 FITS
   * - 24
     - One tie-high and one tie-low a cluster would each drive 18 to 26
       inputs, over the library's fanout limit of 8, and sign-off's
       electrical check would fail.
     - medium
     - One tie cell for every eight tied inputs at most, five or six tie
       cells a cluster and 176 in the pool.
     - sign-off's electrical check in the whole sign-off run of each base
       (``signoff-base``), and the tie table of the spare report, which gives
       every tie net's load
   * - 25
     - A later change that joins a north-channel spare to a partition output
       needs an antenna diode, because the partition abstract has no antenna
       values, and a diode is a new cell in the base layers.
     - medium
     - Unconnected antenna diodes in every cluster, one in each column
       cluster, and in the north-channel clusters one for each spare input
       that a partition output could drive (34 or 35 a cluster, 300 in the
       pool).
     - the diode table of the spare report, with every diode unconnected,
       and the stricter antenna deck on each base's GDS (``antenna-strict``,
       an own check of the bases), 0 markers on both
   * - 26
     - Flat timing reads the top about 0.14 ns below sign-off, so a flow
       margin set from the flow against sign-off alone would be too small.
       Release 1.2's second layout of the top read +0.095 ns at sign-off and
       -0.042 ns in flat timing.
     - medium
     - The flow's margins come from the flow's slack against the lower of
       sign-off's and flat timing's on the same endpoints, at the slow and
       the fast corner: 0.45 ns of setup and 0.11 ns of hold margin at
       137.5 MHz, 0.42 and 0.08 ns at 150 MHz.
     - the correlation table of each base (``timing-correlation``,
       ``correlation/table.rst`` under the base's checks folder, in the run
       record), which asks 0.40 and 0.04 ns at 137.5 MHz and 0.37 and
       0.06 ns at 150 MHz on the final layouts, and flat timing in both
       modes at both corners (``flat-timing``), which passes on both bases
       with the kit's Liberty

Sign-off's timing reads the flow platform's copy of the standard-cell
Liberty (revision 0.1.3), and the flow and flat timing read the kit's
(revision 0.1.4). This difference in the timing tables of 11 cells is the
gap of item 26, and it is why the lower of the two readings sets the margins.

.. list-table:: Checked and found sound
   :header-rows: 1
   :widths: 60 40

   * - item
     - covered by
   * - spare flops on free clock leaves and on the reset and scan-enable
       nets, stitched into the chains
     - the spare report's flop and chain tables, scan shift through every
       chain (``scan-shift``)
   * - the spare flops' effect on skew, insertion and the hold-buffer share
     - clock report of each base (``clock-report``)
   * - chain balance with the spare flops
     - the spare report's chain table (a spread of one flop)
   * - IR drop and power with the spares
     - sign-off's IR and power checks in the whole run of each base
   * - the frozen layers against the top's routing limit of Metal5
     - sign-off's routing check (no net above Metal5), and the spare report's
       reachability table
   * - the equivalence, RTL and structure checks, which need no entry for
       the spares
     - sign-off's equivalence, RTL and structure checks in the whole run of
       each base

Release 1.4: ECO 2 in metal only
--------------------------------

The plan for ECO 2 was reviewed by one reviewer who had no part in it. The
reviewer read the requirements, the plan with its section on ECO 2, the
released interface, the bases' hand-off notes on spare cells, the spare
report, the refinement controller and register block RTL, ECO 1's sign-off
configuration and run record, and the sign-off notes on frozen layouts,
equivalence, ECOs and spares. The plan was fixed for each item below before
the ECO's first run. Every run named is a run on both bases, ``make
RELEASE=1.4 BASE=137`` and ``BASE=150``, and the figures are in the run
records ECO 2 in metal only and Release 1.4 run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - 27
     - ECO 1's netlist delta reuses a released net only where it can prove
       it over at most 18 register bits. The half-rate flag's set term
       depends on 51 bits and the read-back's data bit on about 30 for each
       register mux, so both tolerance sums and the read muxes would be
       rebuilt from spares: 100 to 200 gates against the south region's
       112, with drive-1 spares in a carry chain that already holds the
       150 MHz base's worst paths.
     - high
     - The patch is made at the narrowest released nets, found by
       ``flow/eco_net_search.py``: the copy gates octave_length, a
       registered input whose only function is the set term, with its scan
       link on the raw Q; the read-back is a mux on the released address
       decode into read-data bit 31, which reads 0 at REFINE_TOL in the
       base; the write decode is the enable of REFINE_TOL's clock gate. The
       patch list (``flow/settings/eco2_cells_137.tcl`` and
       ``eco2_cells_150.tcl``) takes 2 spare flops and 5 spare gates on each
       base, and no fan-in cone is rebuilt.
     - the spare report after the change (``eco2-spare-report``: 7 spares
       used in the south region, 443 gates and 46 flops left in the pool),
       and sign-off's equivalence, rtl and frozen checks and its timing in
       the whole run of each ECO'd base (``signoff-eco2``)
   * - 28
     - The design files already list twelve bench runs, sign-off's most, so
       a thirteenth run for the new bit fails the design check; and a kept
       case that writes all ones into a register would read the new bit
       back as 1 where its expected words say 0.
     - medium
     - The new cases go into existing runs (config, refine, reset_mid and
       sequence) within twelve runs and 40 s; config, which writes all ones
       into REFINE_TOL, was generated again from the patched model; the
       interface's address map names the bit and says that releases 1.0 to
       1.3 ignored it.
     - sign-off's design, bench and gate-level checks in the whole run of
       each ECO'd configuration; the bench of 1.1 (``check-design-eco1``)
       and of the bases (``signoff-base``) unchanged, and the run of the old
       config case on the patched top, which fails on the read-back as it
       should (ECO 2 run record, section What failed on the way)
   * - 29
     - With the bit in CTRL, a host that changes it writes run too: after
       the schedule has cleared run, a write with run set starts the
       schedule again at entry 0, and a write with run clear stops a running
       schedule. A host cannot know which it is in, since a read and a
       following write are at least 14 cycles apart.
     - medium
     - The bit is REFINE_TOL bit 31, whose write does nothing else, and the
       existing write decode of REFINE_TOL drives the new flop's hold mux.
     - the sequence run, which writes the bit four times while an
       eight-entry schedule runs (in an open dwell, during two winners'
       scans and between a readout and its scan) and checks every result,
       the entries in order and CTRL at the end against the model; the
       interface's address map and section Results

.. list-table:: Checked and found sound
   :header-rows: 1
   :widths: 60 40

   * - item
     - covered by
   * - the per-winner copy: flags cleared at the scan start and set only
       during the scan, so full, accepted, the chain skip and refinement
       chains behave as planned, and with the bit 0 every result is that of
       1.1 cycle for cycle
     - the 13 unchanged cases, whose traces on the 1.1 and the patched RTL
       are equal cycle for cycle, and the refine run's full-list case
   * - both registers reset to 0, mid-traffic resets included
     - the reset_mid and config runs, and the four-state reset check
       (``xcheck``, ``xcheck-netlist``) on the RTL and the routed netlist
   * - spare flops on free leaves, the synchronized reset and the chains
       with a hold mux on D; chains unchanged; no clock-tree change
     - the patch stage's trace of each used flop's clock to the clock port,
       sign-off's frozen check (clock tree, placement), the spare report's
       flop and chain tables and scan shift through every chain
       (``scan-shift``)
   * - tie room in each cluster
     - the spare report's tie table after the change
   * - the new nets' load and timing at both periods
     - sign-off's timing and electrical checks in each whole run, and the
       flow's reading of the changed endpoints in the ECO 2 run record
   * - the frozen keep list against the sign-off notes
     - sign-off's frozen check (11 items) on both ECO'd bases
   * - the column clusters' diodes for a small patch
     - the routing stage's antenna check (0 violations without a diode)
       and the stricter antenna deck (``antenna-strict``, 0 markers)
   * - the grade's define reaching synthesis, simulation and equivalence
     - the grade's design file and synthesis (``RELEASE=1.4 BASE=150``)

Release 1.5: control faults and the reset at assertion
------------------------------------------------------

Release 1.5 mends five faults of the top's control logic in 1.4 (a short
dwell retried with the next entry's fields, decisions of dwells from before
a restart of run, HYP registers read from a partly streamed bank, STATUS
showing the entry loaded ahead, and memory writes cut by a reset), changes
the reset scheme and lays the top out again. The changed plan (the
specification's sections Sequencer, Peak search, Refinement and Reset, and
the interface) was reviewed by one reviewer who had no part in it and who
read the requirements, the plan and the RTL of the change, and worked the
cases below in simulations of their own. Items 30 to 34 are the faults
shown, and item 35 one that sign-off found after the review. The fixes are
in commits 0b5ec8e, a04a769, 7f3a05a and the partitions' reset, and the runs
are in the run record Release 1.5 run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - A pulse of ``rst_n`` low at one edge reset the engine for a cycle,
       released it and reset it again, and ``out_valid`` rose for no time at
       the edge between; a long reset whose end met the flag's clear at an
       edge did the same.
     - medium
     - The engine's first stage takes ``rst_n && (seen || !stages[1])``,
       where ``seen``, cleared by ``rst_n``, is set only once the engine has
       been in reset, so the reset holds until the last stage has seen it:
       one reset, from the second to the fourth edge after the fall.
     - reset_mid's short-pulse part (a pulse between two edges and one
       across an edge), which failed on the earlier synchronizer; the
       interface's section Reset in mid-traffic
   * - 31
     - Run cleared and set again while a dwell is open, then a short
       marker: the retry reopened the old dwell instead of entry 0 (with
       refinement on, a refinement dwell of the old chain was retried and
       refined deeper).
     - high
     - A short dwell is retried only in the run that opened it
       (``dwell_in_run``).
     - a part of the sequence run, which failed before the fix; the
       interface's section Dwells
   * - 32
     - The result bound was exceeded by a read reply sent ahead of the
       result (97 cycles against 96 with CAND_COUNT 1) and by out_ready
       holding the egress.
     - medium
     - The interface and specification add both to the bound.
     - the reviewer's timed runs; no bench case times it (verification
       plan, What is not checked)
   * - 33
     - A reset that takes hold between the two writes of an accepted winner
       leaves word 2c new and word 2c+1 old.
     - low
     - None in the RTL: the two words are written in consecutive cycles and
       a reset may fall between them. The interface says so under Reset in
       mid-traffic.
     - the reviewer's simulation; no bench case (verification plan, What is
       not checked)
   * - 34
     - The clears of the flops in front of the memories reach the memories'
       inputs 4 to 7 ns after the edge where the reset asserts, so the next
       edge could take a half-cleared address, word or enable: timed with
       the clear arcs on, setup at the slow corner missed by 2.669 ns at
       150 MHz.
     - high
     - Both memories' enables are gated with the synchronizer's last stage,
       ``stages[1]``, on a plain timed path, which holds them low from the
       next edge until the engine leaves reset.
     - ``make reset-timing`` (hold of the clears at the asserting edge, and
       A_MEN a constant 0 with the last stage at 0), which failed on the
       layout without the gate; ``make reset-assertion``

   * - 35
     - Found by sign-off's gate-level simulation after the review: with the
       partitions on the clocked reset, a netlist started in all ones ran
       the partitions for two edges before their reset, and a partition's
       grid assertion failed in every run (acq_grid.sv line 78).
     - high
     - The partitions take the port reset, which asserts with ``rst_n``
       and releases with the clocked reset; their grid memories hold
       nothing that outlives a reset, and each of their outputs enters the
       top's clocked logic through one register.
     - sign-off's gate-level simulation (gatesim) in the release run;
       ``make reset-assertion``, whose rule d now checks the one capture
       register of each output of a partition cleared at once
   * - 36
     - Found by sign-off's crossings check in the release 1.5 run: the
       synchronizer's first stages fed more than one flop (``stages[0]``
       fed ``stages[1]`` and the allow flop, and the flag cleared by
       ``rst_n`` fed the port reset directly), so a metastable first stage
       could reach the memories' gate or the partitions' reset.
     - high
     - Two chains of two flops, each first flop feeding only the second:
       the engine's ``stages[0]``, ``stages[1]``, and the port's
       ``seen_fall`` (falling edge) and ``seen``. ``seen_fall`` samples on
       the falling edge so that the port never leaves reset after the
       engine whatever either first flop resolves to (specification,
       section Reset). The falling-edge flop sits inside the top's run of
       own scan flops and counts as no shift cycle.
     - sign-off's crossings check at both grades; the 14 bench cases;
       ``make reset-assertion`` and ``make reset-timing``; scan shift
       through every chain. The resolution argument rests on the
       specification, not on a simulation, which cannot show a metastable
       flop.
   * - 37
     - Found by the own port-budget check in the release 1.5 run: six
       broadcast pin times of u_corr3 and u_corr2 missed their budget (least
       -0.638 ns). The four copies of a bus bit share one data net, so
       placement left all 128 copies in one group up to 3.2 mm from their
       partition.
     - medium
     - Global placement sets each partition's copies in rows over the pins
       they drive and holds them there while the rest is placed.
     - the own port-budget check at both grades in the release run

.. list-table:: Checked and found sound
   :header-rows: 1
   :widths: 60 40

   * - item
     - covered by
   * - a long reset, and a pulse low at exactly two edges: the engine takes
       the reset on the second edge after the fall and leaves it on the
       second after the rise, ``in_ready`` first rises four cycles later
       and the status word comes first
     - the bench's reset checks in every run, and reset_mid
   * - a write packet whose last word is taken just before the reset
       completes, and one whose word is not taken does not happen
     - the reviewer's simulations; ``make reset-assertion`` for the single
       capture flop
   * - test mode, scan shift and power-up with a stopped clock
     - the four-state reset check (``xcheck``, ``xcheck-netlist``) and scan
       shift through every chain
   * - the decision counters: at most two results owed when a dwell opens,
       so two-bit counts never alias; a restart passes the old decision by
     - the assertion ``assert_results_owed_at_open`` in every bench run,
       and the sequence run
   * - a retry meeting a take of either schedule word, with valid and
       invalid entries
     - the sequence run's short-retry part (24 alignments)
   * - STATUS loaded only when a dwell is armed
     - the sequence run's STATUS part
   * - the HYP copy two cycles after the last word, and a search that no
       host read holds; the result bound of 2 x CAND_COUNT + 94 cycles (93 +
       2K measured, 2 fewer rejected)
     - the sequence run's HYP part and the reviewer's timed runs
