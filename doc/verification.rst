Hackberry-ACQ verification
==========================

The engine is verified at its ports by one self-checking testbench,
``hackberry_acq_tb`` in ``tb/hackberry_acq_tb.sv``. It holds the design as
``dut``, with ``scan_en``, ``test_mode`` and ``scan_in`` at 0, and knows
nothing of its inside. Every run plays one case from ``tests/cases/``: a
stimulus file that says what the upstream and the downstream do, and a
reference file with every egress word that the reference model
(``model/acq_model.py``) gives for that stimulus. Both are written by
``model/gen_cases.py`` and are never edited by hand. What is right at the
ports is taken from the Hackberry-ACQ interface, which is the contract for
the bench, the model and the RTL alike.

Bench structure
---------------

The clock period comes from ``+period_ns`` (7.2727 ns when it is absent,
137.5 MHz). The bench samples the outputs and sets its inputs on the falling
edge of ``clk``, half a period away from the rising edge where the design
moves. At each falling edge it therefore knows which ingress word will be
accepted and which egress word will be taken at the next rising edge, and
the result does not depend on the order in which the simulator runs its
processes. One process does all the driving, taking and checking.

A run starts with a power-on reset. If the first directive of the case is a
reset, its length is used for it, and otherwise the reset lasts 4 cycles.
``out_ready`` is high from the start until a directive changes it.

Stimulus directives are one a line, ``OP A B`` with A and B in hex:

====  ==================================================================
OP    action
====  ==================================================================
0     offer the word ``in_type`` = A, ``in_data`` = B and hold it until it
      is accepted. The next word follows in the next cycle.
1     hold ``in_valid`` low for A cycles
2     hold ``in_valid`` low until A result packets have ended at the
      egress since the start of the run
3     ``out_ready`` low (A = 0), high (1) or pseudo-random (2)
4     take exactly A more egress words, then hold ``out_ready`` low
5     reset: ``rst_n`` low for A rising edges, ``in_valid`` low meanwhile
6     hold ``in_valid`` low until A egress words have been taken since the
      start of the run
7     open (A = 1) or close (A = 0) the throughput window
8     read group (release 1.1): open it (A = 1), or close it with at
      least B of its reads dropped (A = 0) or at most B (A = 2)
9     end of the stimulus
10    time the next result packet (release 1.1), from the next
      end-of-dwell word to the cycle the result's first word is offered,
      against A cycles and one more for each memory header in between
====  ==================================================================

A reference line may carry a third field, ``swap``, on both words of a read
reply. Such a reply may be taken on either side of the result packet next to
it in the reference, and the bench then compares the words in the order they
come. The model writes it for a held read whose reply can reach the egress in
the cycle a result packet starts, which the model cannot place to the cycle.

Two more fields serve the read groups of release 1.1. ``free`` marks both
words of the reply to a read of a group. The model cannot place a stream of
replies against a result packet, so such a reply may pass the group's result
packets in either direction, while the replies keep their own order. The
bench follows the drop rule from the cycles it sees, and when it drops a read
of a group it strikes that read's reply from the reference. ``drops`` on a
read data word adds the number of reads dropped in groups since the last such
word, so a read of READ_DROPS after a group expects the bench's count.

A field ``or`` followed by a second hex value allows either value for that
word. The model writes it for a read of HYP_ENERGY or HYP_BIN close to a
readout, which may give the old or the new value. Both words of one reply
must then come from the same value, which the bench checks wherever the two
values differ in both halves.

A result packet counts as ended when an end-of-packet word is taken right
after a result word, so read replies and packets cut by a reset are not
counted. The pseudo-random ``out_ready`` is bit 0 of a 16-bit Galois LFSR
(taps 0xB400, seed 0xACE1) that steps once a cycle from the start of the
run, so it is high in about half the cycles and every run repeats exactly.
``rst_n`` falls and rises a quarter period after a rising edge, clear of
both clock edges, and the word that follows a reset is offered in the first
cycle after ``rst_n`` rises.

After the end directive, ``out_ready`` stays pseudo-random if the case left
it so and is high otherwise. The bench then takes the remaining reference
words and watches the egress for 2,000 more cycles, in which no word may be
offered. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line.
Every failure prints one line before it, with the case, the cycle, the index
of the egress word (from 0, across resets) and the expected and the seen
word, or the rule that was broken. The copy of back_to_back with one changed
reference word (see Checking the checks) ends with::

   ERROR case real_wrong cycle 4354: word 12: expected 1 780d (reference line 14), seen 1 780c
   BENCH FAIL

Checks
------

===========================  ===========================================================
check                        rule
===========================  ===========================================================
egress words                 every taken word equals the next reference word in type and
                             data, in order and across resets
missing word                 the reference is not used up within 100,000 cycles of the
                             last taken word
extra word                   a word is taken or offered after the last reference word
reset                        ``in_ready`` and ``out_valid`` are low in every cycle while
                             ``rst_n`` is low
reset release                ``in_ready`` and ``out_valid`` stay low at the first two
                             rising edges after ``rst_n`` rises, and ``in_ready`` first
                             rises four cycles after the second, in slot cycle 0 of the
                             second slot, so it is low up to the sixth and high at the
                             seventh
slot rate                    ``in_ready`` is high exactly every fourth cycle from then on
held word                    while ``out_valid`` is high and ``out_ready`` low,
                             ``out_valid``, ``out_type`` and ``out_data`` do not change
unknown values               after the first reset, no link output is X or Z
time-outs                    one word waits for acceptance, and a wait directive for its
                             count, at most 100,000 cycles
watchdog                     a run ends after 2,000,000 cycles at most
reply time (1.1)             every read reply's last word is taken at most 14 + H
                             cycles after its header's edge, or for a held read after
                             the edge at which the reply ahead was taken, 15 + H when
                             a write's last data word was accepted at that edge
unanswered read (1.1)        no reply comes without a read outstanding, and no read
                             is left unanswered at the end of a run
read groups (1.1)            the drops of a read group are those of the drop rule, and a
                             group drops at least or at most the reads that its closing
                             directive gives
result time (1.1)            a timed result packet's first word is offered at most A + M
                             cycles after its end-of-dwell word, with M the headers to a
                             memory window accepted in between
===========================  ===========================================================

The reset release and slot rate checks follow the Hackberry-ACQ interface,
sections Clock, reset and slots and Reset in mid-traffic. The engine leaves
reset on the second rising edge after ``rst_n`` rises, the slot counter is 0
in the cycle after that edge, and ``in_ready``, a flip-flop, rises four
cycles later. A word offered in the first cycle after ``rst_n`` rises is
therefore accepted at the seventh rising edge. A read behind a waiting reply
is dropped in release 1.0, and the bench checks that ``in_ready`` keeps the
slot rate while it happens and that READ_DROPS and STATUS bit 21 show it.

The reply-time and unanswered-read checks belong to release 1.1 (ECO 1) and
are in the bench of the patched copy only. The bench follows the reads itself
from the ingress words, with the rules of the Hackberry-ACQ interface
(section Egress order, Register reads). A valid read header that finds no
reply outstanding starts its bound at its own edge, one that finds a reply
outstanding is held, and one that finds a reply and a held read is dropped.
A reply is outstanding until the edge at which its end-of-packet word is
taken, and a header accepted at that edge no longer sees it. H counts the
edges after the start of the bound with ``out_ready`` low. The bound of 14 can
be changed with ``+reply_bound=N``, and the cycle for a write with
``+write_cycles=N``, which sign-off's runs never give. Each run prints its
number of replies, held reads and reads dropped, and the least margin to the
bound, for all replies and for those after a write, before its verdict.

A timed result counts from the end-of-dwell word, because the bench cannot
see the end of the readout. The interface lets a readout start at most 24
cycles after that word and take 4L cycles, and the result's first word follow
within 2 × CAND_COUNT + 94 cycles of the top's capture of the readout's last
word (Hackberry-ACQ interface, section Arming time). Each host access to a
memory can delay the engine a cycle (section Requests that meet). The bench
therefore adds a cycle for every memory header, which is how the review of
the held read counts host accesses against the result bound
(`Hackberry-ACQ design review`, section Release 1.1: the held read, item 15).

Runs
----

Each bench run is one plusarg ``+case=NAME``. The sign-off command adds
``+period_ns`` last. The last row is a run of the reference model alone. The
review findings are those of the Hackberry-ACQ design review.

.. list-table::
   :header-rows: 1
   :widths: 16 74 10

   * - run
     - what it covers
     - finding
   * - workload
     - samples offered in every cycle over several back-to-back dwells with
       refinement off, inside the throughput window. It gives the figure and
       the switching activity for power.
     -
   * - dwell_edges
     - markers one sample after the last metric and in mid-symbol after it,
       and one short dwell, at L = 8 and L = 120. After each dwell the best
       energy and offset of all 16 hypotheses are read. A read of
       HYP_ENERGY accepted 12 cycles after the last marker gives the
       previous dwell's value, since no readout starts before 16 cycles.
     - 1
   * - back_to_back
     - dwells at L = 8, 120 and 8 with shift 0, 15 and 0, the marker right
       after the last sample and the next sample four cycles later, bit-exact
     - 2
   * - readout_order
     - one L = 120 dwell, then four L = 8 dwells of minimum length and a
       stray marker. Every result and every counter are checked.
     - 3
   * - reset_mid
     - resets in mid-configuration-packet, mid-result-packet and mid-dwell,
       each followed by an access in the first cycle after the reset ends.
       In release 1.4 a reset also clears REFINE_TOL bit 31, and the
       half-rate test is back for the next dwell.
     - 4
   * - egress_hold
     - ``out_ready`` low for 10,000 cycles while short L = 8 dwells close and
       register reads arrive, then a result packet held for eleven slots
       after its third word while samples and three read headers arrive, one
       word in every slot. Order, RESULT_DROPS, READ_DROPS and STATUS bit 21
       are checked, and ``in_ready`` keeps the slot rate throughout. In
       release 1.1 the read of RESULT_DROPS and the read of CTRL are held and
       answered (60 and 1), and only the read of THRESHOLD is dropped, so
       READ_DROPS reads 1 where 1.0 gave 2.
     - 5, 11
   * - config
     - every register, reserved bits and words that cannot be placed, the
       counters, both memory windows, and reads behind a waiting reply,
       with READ_DROPS cleared by a write. In release 1.1 the second of the
       three reads (THRESHOLD) is held and answered and the third is
       dropped, so READ_DROPS reads 1 where 1.0 gave 2. In release 1.4
       REFINE_TOL bit 31 is written and read back.
     -
   * - rounding
     - ties of the half-to-even metric rounding at the shifts where they
       occur, bin saturation at 2^32 - 1, and dwells of random samples at
       every shift from 0 to 15 with all 16 HYP_ENERGY and HYP_BIN registers
       read after each
     -
   * - refine
     - refinement chains with third-harmonic aliases at 3fc and fc/3 and
       half-rate aliases in the list, the threshold, CAND_COUNT at 128 and
       above it, and a full list with a winner below the threshold, which
       carries only the threshold flag. The list holds normalized energies.
       In release 1.4 short dwells whose alias wins the half-rate test run
       with REFINE_TOL bit 31 clear and set.
     - 10
   * - alias_scale
     - a symbol of 20 samples seen by dwells at L = 40 and L = 20 in both
       orders, with a different shift and symbol count in each dwell of a
       pair. Only the L = 40 dwell is flagged as the half-rate alias, while
       the raw energies would decide both pairs the other way. The candidate
       words are read back.
     - 10
   * - stray
     - stray markers, idle drops, run cleared in mid-schedule, loop and
       schedule entries that are skipped as bad
     -
   * - sequence
     - looping schedules with refinement on that wrap after a scheduled and
       after a refined result, the refine bit changed while a dwell is open,
       and a schedule whose bad entries delay the next dwell's parameters
       past the current dwell's last metric. In release 1.4 REFINE_TOL
       bit 31 is written while a schedule runs and during candidate scans.
     -
   * - read_spacing
     - reads at the safe spacing of the Hackberry-ACQ interface (section
       Egress order, Register reads), 64 in each of three runs of reads: one
       every 16 cycles with ``out_ready`` low for 2 of them, every 24 with 10
       and every 40 with 26. The hold starts as each reply is first offered,
       and samples fill the slots between reads. The reads go to SAMPLE_COUNT,
       IDLE_DROPS and the schedule and candidate memories in turn, so a
       dropped read shows as a wrong word. READ_DROPS and STATUS are read
       after each run of reads.
     -
   * - read_hold (1.1)
     - reads in consecutive slots with ``out_ready`` low: two are answered in
       order, a third is dropped and counted (READ_DROPS and STATUS bit 21
       read back), and samples pass the held read. A write that clears
       IDLE_DROPS and one that clears READ_DROPS while a read of that counter
       is held, so the held read gives the value at its issue. A write's
       last data word at the edge where the reply ahead is taken, at four
       delays so that one of them meets it. A reset with a read held, after
       which no reply comes, READ_DROPS is 0 and two reads in consecutive
       slots are both answered. A result packet whose first word is taken
       before a schedule-memory read, with ``out_ready`` high from the
       header on, so the reply waits for the other seven words. Then 111
       dwells, each after a reset, with an ID read waiting behind
       ``out_ready`` low and a held schedule-memory read. ``out_ready`` rises
       one cycle later in each dwell, from 40 to 150 cycles after the
       marker, which covers the interface's window for the result. In one
       dwell the egress starts the result in the cycle the held reply
       reaches it, and that reply takes exactly 14 cycles with H = 0 (least
       margin 0). A second sweep of 58 dwells adds a write to REFINE_TOL
       whose last data word is accepted at the edge where the reply ahead is
       taken, at every slot edge of the window, once with ``out_ready`` high
       and once with it low for 2 cycles. With THRESHOLD at its top the
       result comes 2 cycles earlier, and at one edge the held reply takes
       exactly 15 cycles with H = 0 and 17 with H = 2 (least margin 0 after
       a write). Then three read groups. The first reads every 8 cycles with
       ``out_ready`` low 2 cycles in every 16 over three results, and a read
       is dropped. The second reads the candidate memory every 8 cycles with
       ``out_ready`` high and results 200 cycles apart, and none is. The
       third reads the candidate memory in every slot while the refinement
       scans. A dwell with CAND_COUNT 32 and no reads, and the two candidate
       groups, time their results. Last, three schedule-memory reads in
       consecutive slots with ``out_ready`` high, all answered.
     -
   * - alias sweep
     - ``python3 model/alias_sweep.py``, on the reference model: the rate at
       which the true rate (L = 20) wins the half-rate test against its alias
       (L = 40), for 10 to 200 symbols per dwell at three signal levels,
       500 seeds each, in about 5 minutes on 8 processes. It writes
       ``model/alias_sweep.txt`` and gives the shortest dwell of the
       Hackberry-ACQ interface, section Results, Shortest dwell.
     -

The sign-off of release 1.1 runs the patched copy with its own list of at
most 12 runs. read_hold takes the place of read_spacing there, because the
1.1 decoder holds the reads that read_spacing keeps apart, so that run no
longer reaches the drop rule it was written for, and its memory-window reads
and held egress are covered by config and read_hold. ``make eco1-bench``
still runs every case, read_spacing and alias_scale included.

Findings 6 to 8 of the design review concern the clock tree, the partition
outline and the port registers. They are covered by the clock report, the
utilization script and the sign-off clocks check, not by the testbench.

The 150 MHz grade
~~~~~~~~~~~~~~~~~

Release 1.2, the 150 MHz grade, is verified with the bench, model and cases
of release 1.1, which are locked for the grade. The grade's sources are a copy
of the 1.1 sources in ``build/g150/src``, and its bench and cases are those
of 1.1 (``tb/``, ``tests/cases/`` and the bench and model patches of
``eco/read_hold``). The grade's design files give the bench the grade's RTL
and the define ``ACQ_GRADE_150``. The sign-off bench of each grade
configuration runs the 12 runs of the 1.1 sign-off list, each with
``+case_dir=build/g150/src/tests/cases``: workload, dwell_edges,
back_to_back, readout_order, reset_mid, egress_hold, config, rounding,
refine, stray, sequence and read_hold.

Nothing in the RTL differs from 1.1, since the define selects no difference
yet. The bench is given ``+period_ns=6.6667``, which moves no cycle in a
simulation without delays, so every run checks the same words at the same
cycles as in release 1.1. The grade is checked as follows:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - check
     - where it runs
   * - the bench on the RTL, gate simulation of the synthesized and routed
       netlists, coverage, mutants, equivalence
     - the whole sign-off run of each grade configuration
   * - scan shift, four-state reset check on the RTL and the routed
       netlists, clock report, port budgets, flat timing
     - own checks, ``make RELEASE=1.2 own-checks``
   * - lock, design file and bench of the grade's top
     - CI, ``make RELEASE=1.2 check-design-grade``

The faults that the review of the grade's plan found, and the runs that
cover them, are items 18 to 22 of the `Hackberry-ACQ design review`
(section Release 1.2: the 150 MHz grade).

Release 1.4: the half-rate switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (ECO 2) adds REFINE_TOL bit 31, which switches the half-rate
test off (`Hackberry-ACQ specification`, section A change of function in metal
only: ECO 2, release 1.4). Its source copy is the 1.1 copy with the patches of
``eco/half_rate_off`` applied. ``rtl.patch`` changes the RTL, and
``model.patch`` changes the reference model, the case generator, the model's
self-tests and the cases config, refine, reset_mid and sequence. The bench is
that of release 1.1. It needs no change, because it only compares stimulus
and reference words, and every new case keeps its writes clear of the cycle
that decides.

``make RELEASE=1.4 eco2-bench`` runs all 14 cases of the patched copy. The
sign-off list stays the 12 runs of release 1.1, in
``designs/hackberry_acq_eco2.json`` and ``designs/hackberry_acq_150_eco2.json``,
and every new check sits in one of these runs. Sign-off's gate simulation
runs the same 12 runs on the synthesized netlist and on the final netlist
after the metal-only change.

The model stores bit 31, reads it back at bit 31 and clears it on reset, and
bits 30:24 still read 0. It takes each winner's copy of the bit at a
scan-start event, which it places 66 to 90 cycles after the readout ends.
The normalization takes 66 cycles (`Hackberry-ACQ specification`, section
Refinement), and 90 is the model's own bound on the result with no
candidates. Because the model cannot place that event to the cycle, it
refuses a REFINE_TOL write less than 12 cycles from it. A write during a scan is allowed only if it
leaves the tolerance bits as they are. When a write to bit 31 needs it, the
model also bounds the result from below by the scan's reads, two cycles for
each candidate. Cases without such a write leave that bound out, so they are
generated byte for byte as before. While the copy is set the alias flag is never raised, and
the list-full test then applies to that winner. Generating all cases again
changes config and the three extended cases and nothing else.

The model has six new self-tests, and ``python3 model/test_model.py`` passes
30 of 30. Each new test was seen to fail on a model broken on purpose, with
the copy taken at the result or at the readout end, without the scan's
effect on a write, without the read-back, or with the half-rate test kept.

The new checks are in four runs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what release 1.4 adds
   * - config
     - REFINE_TOL written with 0x80000000, 0x7F654321, 0xFF654321 and 0
       reads back 0x80000000, 0x00654321, 0x80654321 and 0. The bit is set
       again and reads 0 after a reset. The all-ones write of earlier
       releases now reads back 0x80FFFFFF.
   * - refine
     - dwells of 20 symbols at L = 40 and then L = 20, with a signal that
       gives the alias the larger normalized energy. With bit 31 clear the
       true rate is rejected (flags 0 and 2, CAND_COUNT 1). With the bit set
       both are kept (flags 0 and 0, CAND_COUNT 2), and the candidate words
       are read back. With the list full, the L = 20 winner carries the full
       flag (8) with the bit set and the alias flag (2) without it.
   * - sequence
     - eight L = 40 dwells of a schedule that runs once with refinement off.
       Candidate 99 makes every winner an alias, and the 99 empty candidates
       ahead of it make each scan about 200 cycles long. Bit 31 is written
       four times: to 1 while a dwell is open, to 0 and then to 1 in the
       middle of two scans, and to 0 after a readout but before its scan
       starts. The flags are 2, 0, 0, 2, 2, 0, 2, 2 and the entries 0 to 7
       in order, so the schedule never stops or restarts. CTRL, REFINE_TOL,
       CAND_COUNT and the appended candidates are read at the end.
   * - reset_mid
     - bit 31 set with a tolerance of 0, and a candidate at the winner's
       exact frequency and half its L. The dwell is accepted. After a reset
       REFINE_TOL reads 0 and the same dwell is flagged 2.

A trace of sequence shows how far the writes stay from the cycle that
decides. Each write in the middle of a scan lands 97 cycles after the copy
is taken. The write before the scan lands 36 cycles after the readout ends
and 47 cycles before the copy. No new case writes within 36 cycles of a
deciding cycle.

With bit 31 at 0 the patched RTL behaves as release 1.1. The 13 cases of
1.1 that never set the bit give the same ingress and egress traces on the
1.1 RTL and on the patched RTL, cycle for cycle. The 1.1 config case writes
all ones to REFINE_TOL, and its traces are the same up to the first
read-back of the bit (word 106), where the patched RTL gives bit 31 set
and the run fails, as it should. The traces and the figures of this section
were run on the patched copy of commit 9384771.

Control faults of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sources now hold both ECOs, so every case runs on the RTL in ``rtl/``
and ``make bench`` runs all 14 of them. The sign-off list in every design
file has the 12 runs that sign-off allows: the 11 of release 1.0 and
read_hold. Four new parts of sequence, each after a reset, cover faults of
the top's control logic in release 1.4. The generator builds each part
alone as well and requires the same words, so no part leans on memory
contents that another left, and requires that a reset between parts removes
only the new status packet. On the RTL of 1.4 sequence fails at word 324,
the first new part, and each part alone failed at the word given. All pass
on the RTL of commit ea664e2 and later:

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - part of sequence
     - what it checks
     - first miss on 1.4, part alone
   * - short retry
     - entry A (L 8, step 0x0c34), then 1 to 4 invalid entries, then C
       (base 0xa907b8). A ends short after 1 to 6 samples, 24 alignments in
       all, and each retry must test A's frequencies with A's L, shift and
       symbols. The fault showed for a marker after the second sample with
       1 to 4 invalid entries and after the fifth with 3 or 4.
     - word 2, entry 0 with C's frequency
   * - run restart
     - run cleared and set again while a refining dwell is open. The old
       dwell gives its result and starts no refinement, the new run's
       depth-1 dwell refines its own winner, CAND_COUNT reads 2 and each
       candidate holds its own chain's winner.
     - word 18, a depth-1 result of the old chain
   * - HYP reads
     - HYP_ENERGY and HYP_BIN read 28 to 84 cycles after each of 32
       markers. Each reply must be the old or the new value (``or``).
     - word 1, a running best of no dwell
   * - STATUS
     - STATUS during a long dwell, after run is cleared in a dwell, and
       with every entry invalid under loop, where nothing is armed.
     - word 1, entry 1 during entry 0's dwell

Three more parts came from the review of the change (`Hackberry-ACQ design
review`, section Release 1.5). A fifth part of sequence clears and sets run
while a dwell is open and then ends it short, with refinement off (entry 0
must open next, not the old entry) and on (the old depth-1 dwell is not
retried); on the RTL of commit 16d727b it fails at word 1272. Two parts of
reset_mid reset while a read reply is offered with out_ready low, kept low
after the release, and drive short pulses of ``rst_n`` (from 0.25 to 0.75
of a period, and from 0.75 to 1.40), each in every slot cycle, with a dwell
open and a reply held. Directive 11 drives such a pulse, in hundredths of a
period after a rising edge. For every reset the bench works out the
engine's release edge (the second rising edge after ``rst_n`` rises, and
never before the fourth after it falls), checks the ports just after
``rst_n`` falls and just before it rises, fails if ``out_valid`` falls with
``rst_n`` high and no word taken, and checks ``in_ready``'s first rise and
the status word's offer from the release. The status word's edge, two edges
after the release, is the design's and not the interface's. On 16d727b
reset_mid fails where a short pulse reset the engine twice, and a copy of
the RTL whose egress keeps ``offered`` out of the reset, a mutant that
survived sign-off's draw, now fails reset_mid as well.

The model arms a short dwell's retry within 32 cycles of its marker, starts
nothing in the new run for a dwell that was open or waiting for its result
when run was set again, gives each refinement dwell its own chain's
candidate entry, and keeps STATUS when loop runs over invalid entries only.
It has ten new self-tests, each seen to fail on a model broken on purpose,
and ``python3 model/test_model.py`` passes 40 of 40. The 14
earlier cases are generated byte for byte as before.

The fifth fault, a memory write cut by a reset, cannot be seen in a
simulation without delays. ``make reset-assertion`` checks the routed
netlist instead (``signoff/checks/reset_assertion.py``): every flop in front
of a memory input takes the clocked reset, the reset that asserts at once
clears only ``in_ready``, ``out_valid``, the partitions and the
synchronizer's port stages, and
``in_ready`` reaches the clocked logic through one flop. On the netlist of
the 1.4 RTL it fails with 54 memory pins that follow ``rst_n`` at once and
41 flops in front of them, and it fails on hand-edited netlists that move
one such flop or a partition's reset to the port reset or give ``in_ready``
a second capture flop. CI runs it on the synthesized netlist. ``make
reset-timing`` times the same reset on the routed top with the clear arcs
on: the clears hold at the edge where the reset asserts, and with the
synchronizer's last stage at 0 both memories' A_MEN are a constant 0. On
the 150 MHz layout without that gate, setup through the clears to the
memories missed by 2.669 ns.

The reset synchronizer's two chains (specification, section Reset) are held
to sign-off's crossings check at both grades: each first flop feeds only
its second, and the port chain's hold is listed under ``gated_by``. The check
failed on the synchronizer of the first 1.5 layouts, on a version whose
falling-edge flop held itself, and on one without the ``gated_by`` entry. No
simulation shows which way a metastable flop resolves, so the argument that
the port never leaves reset after the engine rests on the specification's
timing of the two first flops; the bench's reset checks and reset_mid's
short pulses run on the RTL without delays. The falling-edge flop is on
scan chain 3: the chain trace (``signoff/checks/scan_chains.py``) counts it
as no shift cycle, the shift simulation then compares 2,921 bits with 0
wrong, and the trace refuses a hand-edited netlist that moves the flop to the
head of the top's run of own flops, next to a lockup latch.

Throughput figure
-----------------

In the run that opens the window (directive 7), the bench prints
``FIGURE sample_cycles N`` before its verdict. N is the number of cycles from
the first to the last sample accepted in the window, divided by the number
of words accepted after the first sample up to and including the last, with
two decimals. The source offers a word in every cycle of the window, so an
engine that keeps to one word per four-cycle slot gives 4.00, which is the
goal.

Held reads under load
---------------------

The read groups of read_hold take the cases of items 12 and 15 of the
`Hackberry-ACQ design review` (section Release 1.1: the held read) into the
kept runs. Every group read goes to a memory
word that nothing changes during the group, and samples and markers fill the
slots between the reads. The bench printed:

.. list-table::
   :header-rows: 1
   :widths: 52 10 10 10 18

   * - group
     - reads
     - held
     - dropped
     - interface
   * - a read every 8 cycles, ``out_ready`` low 2 cycles in every 16,
       three results with CAND_COUNT 0
     - 123
     - 56
     - 1
     - at least one dropped
   * - a candidate read every 8 cycles, ``out_ready`` high, results 200
       cycles apart
     - 105
     - 1
     - 0
     - none dropped
   * - a candidate read in every slot while the refinement scans
     - 160
     - 91
     - 68
     - drop rule

In the first group the reply that meets the first result falls 7 cycles
behind, the reads never make it up, and the second result leaves a read behind
a waiting reply and a held read. In the second, one read finds the reply ahead
still waiting behind a result and is held, and none is dropped. READ_DROPS is
read after each group and matches the bench's count.

Three dwells with L = 8 and CAND_COUNT 32 time their results, one with no
reads and one during each candidate group. They were timed against
24 + 32 + 2 × 32 + 90 = 210 cycles from the end-of-dwell word:

=============================  ==============  ======  ===============
dwell                          memory headers  result  allowed
=============================  ==============  ======  ===============
no reads                       0               209     210
a candidate read in 8 cycles   28              220     238
a candidate read in each slot  55              222     265
=============================  ==============  ======  ===============

The result columns are cycles from the end-of-dwell word to the result's
first word. Without reads the result comes 1 cycle inside that bound, and
the reads delay it by 11 and 13 cycles. The result bound therefore holds
under host traffic only with a cycle for each host access, as the review and
the interface's section Arming time count them.

Build and run
-------------

The bench is built with Verilator 5 (``--binary --timing``) from the RTL, the
clock-gate model in ``tb/models/`` and the behavioural models of the kit's
SRAMs, and runs from the project root:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal +define+FUNCTIONAL \
     --top-module hackberry_acq_tb -Mdir build/bench/obj -o hackberry_acq_tb \
     rtl/common/acq_pkg.sv $(ls rtl/common/*.sv | grep -v acq_pkg.sv) \
     rtl/corr/*.sv rtl/top/*.sv tb/models/*.v \
     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     tb/hackberry_acq_tb.sv
   build/bench/obj/hackberry_acq_tb +case=workload +period_ns=7.2727

``+case_dir=DIR`` reads the case files from another folder.

The thirteen runs take about 2 s together on the RTL, well inside the 40 s that
the sign-off bench check allows, so gate-level runs and mutants can repeat
them many times:

=============  ======  ============  ===========  ========
run            cycles  ingress       egress       time (s)
=============  ======  ============  ===========  ========
workload       14,191  2,864         55           0.15
dwell_edges    13,603  1,437         307          0.21
back_to_back   7,859   1,133         93           0.10
readout_order  5,255   599           59           0.05
reset_mid      4,903   396           43           0.07
egress_hold    15,443  2,969         75           0.16
config         5,763   279           209          0.09
rounding       35,275  2,761         1,345        0.46
refine         21,795  3,243         165          0.25
alias_scale    17,283  3,470         69           0.27
stray          5,383   492           107          0.07
sequence       11,924  1,044         240          0.18
read_spacing   8,395   1,488         417          0.09
=============  ======  ============  ===========  ========

The ingress and egress columns count the words accepted and taken, as
``make bench`` printed them at commit c999b95, and for dwell_edges on the
testbench of commit 6b0f068. The
workload run prints ``FIGURE sample_cycles 4.00``.

On the patched copy of release 1.1 (``make eco1-src && make eco1-bench``) all
14 runs pass. The runs whose cases changed or are new give:

===========  =======  ============  ===========  ==============  ========
run          cycles   ingress       egress       replies (held)  time (s)
===========  =======  ============  ===========  ==============  ========
egress_hold  15,463   2,969         79           27 (2)          0.23
config       5,787    279           211          105 (1)         0.08
read_hold    116,439  9,605         2,990        705 (328)       0.51
===========  =======  ============  ===========  ==============  ========

Every other run gives the figures of the table above. read_hold's figures
are those of the testbench of commit 6b0f068. In read_hold 59
held reads' bounds took the cycle for a write, 72 reads were dropped (69 of
them in the read groups), and 135 held replies came on the other side of
their result packet from the reference. The least margin to the reply bound
is 0 in read_hold, also after a write, 4 cycles in egress_hold, 7 in config,
refine, alias_scale and read_spacing, and 8 in the rest.

On the patched copy of release 1.4 (``make RELEASE=1.4 eco2-bench``) all 14
runs pass. The figures of this section for release 1.4 were run on the
patched copy of commit 9384771. The four runs whose cases changed give:

===========  ===========  ======  =======  ======  ==============  ========
run          cycles, 1.1  cycles  ingress  egress  replies (held)  time (s)
===========  ===========  ======  =======  ======  ==============  ========
config       5,787        6,006   300      224     111 (1)         0.03
refine       21,795       38,631  6,843    235     37 (0)          0.22
reset_mid    4,903        6,946   688      68      14 (0)          0.04
sequence     11,924       24,677  3,999    322     72 (0)          0.14
===========  ===========  ======  =======  ======  ==============  ========

Every other run gives the figures of release 1.1. The least margin to the
reply bound in sequence is now 7 cycles, and the other three runs keep
theirs. The 12 runs of the sign-off list take 1.71 s together.

On the testbench of commit 6b0f068 the sign-off bench check
passed in every configuration, with 4 jobs:

======================  ====  =========  ==============
configuration           runs  check (s)  simulation (s)
======================  ====  =========  ==============
``acq_corr``            11    18.1       0.67
``hackberry_acq``       12    13.9       0.78
``hackberry_acq_eco1``  12    17.6       1.17
``acq_corr_150``        12    21.0       1.13
``hackberry_acq_150``   12    15.7       1.12
======================  ====  =========  ==============

The check's time includes building the bench. The simulation column adds up
the runs alone, of which read_hold takes 0.5 s.

Mutants
-------

The sign-off mutants check runs the bench on mutants of the RTL. On the top
at commit bb7d751 every mutant was killed and 85% of the control mutants
(three survivors), against a bar of 80%. The three survivors are equivalent
to the design, so no test can kill them:

* A counter's clock-gate enable stuck at 1 (``acq_regs``). With no step and
  no clear the counter loads its own value.
* The search index not cleared at the end of a readout stream
  (``acq_peak``). The search always ends at 15 and the 4-bit index wraps
  to 0, and a reset clears it too.
* The partition's ``start`` register without its reset (``acq_corr``). The
  clock keeps running in reset and loads it from the top's ``ro_start``,
  which the reset holds low.

The partition's bench is the top-level bench with ``dut.u_corr0`` as the
mutated design, and a mutant of ``acq_corr`` sits in all four copies. The
release 1.2 run left five survivors there. One of them, ``entry_wait[0] ==
4'd0`` stuck at 1 in ``head_ready`` (``acq_readout.sv:54``), starts every
readout that does not queue behind another one 12 cycles early. Its first bins
then reach the top 11 cycles after the marker, where the interface allows 16
at the earliest, and the read of HYP_ENERGY that dwell_edges now makes in
between returns them. The other four are equivalent to the design in the top
level:

* ``entry_valid[0]`` stuck at 1 in ``head_ready`` (``acq_readout.sv:54``).
  A readout could then begin from an empty queue entry. The top raises
  ``ro_start`` only for a complete dwell whose close has already reached the
  partition, and only after the peak search of the readout before it, so a
  pending start always finds a valid head entry.
* Bit 3 of the second entry's wait counter inverted (``acq_readout.sv:90``).
  The counter is only read when the second entry moves to the head at the
  end of a readout, and it can then hold up to 14 cycles where the design
  holds at most 9. The start for that entry comes after the 16 cycles of the
  peak search that follow the readout, when both have run out.
* The second entry's close condition stuck at 1 for its length
  (``acq_readout.sv:82``). The second entry's length then follows the
  partition's dwell length in every cycle. That length changes only when a
  dwell opens, and no dwell opens while the second entry waits, because both
  banks then hold dwells that have not been read out.
* ``word_valid`` stuck at 1 in lane 3's ``frequency_write``
  (``acq_slot_ctrl.sv:67``). The lane's frequency shadow then also loads in
  cycles without a bus word while the pin registers still hold a write to
  lane 3. The broadcast copies hold their word while ``bc_valid`` is low, so
  the shadow loads the value it already holds. The one exception is a reset
  right after such a write, and every dwell's lane frequencies are written
  again after a reset before the dwell opens.

Each argument is proved on the RTL by ``tb/formal/survivors.sby``, with one
task per survivor. The proof holds ``scan_en`` and ``test_mode`` low from a
reset and takes the whole top level, but gives free outputs to the memories,
the registers, the refinement, the egress, the other three partitions and the
decoder (with one word a cycle), and free values to the sequencer's sample
fields and schedule words and, where the lane is not the subject, to the
partition's dwell length. It therefore holds for the decoders of both
releases. A monitor beside the design models the mutant's register or signal,
or for the length the open that would change it, and flags the first cycle in
which the mutant's state would part from the design's. A fifth task,
``head_wait``, models the killed survivor and is expected to fail. From the
project root:

.. code-block:: sh

   sby -f --prefix build/formal/survivors -j 3 tb/formal/survivors.sby

Each task has a limit of 6,600 s, and one without a verdict by then fails.
On the sources of release 1.4 every task ended with PASS, ``head_wait``
because it found the counterexample it expects, a start pending while the
head entry still had 9 cycles to wait. On the sources of release 1.5
``wait_second``, ``length_second`` and ``shadow_lane3`` prove and
``head_wait`` fails as set, each done within 86 minutes of the start of a
run with 3 jobs, but
``valid_head`` reaches the limit (runs, Second release 1.5 run). Since 1.5
the partitions take the port reset and the top's own logic the clocked
reset, so the proof must also cover the cycles in which the two differ. The
single-clock tasks take the synchronizer's falling-edge flop on the rising
edge, since ``rst_n`` changes only between rising edges there.

The mutants figures of the partition, from ``signoff run --only mutants``
with 4 jobs on the testbench of commit 6b0f068, are:

==================  =====  =======  =========
configuration       all    control  survivors
==================  =====  =======  =========
``acq_corr_150``    96.7%  85%      4
``acq_corr``        96.7%  85%      4
==================  =====  =======  =========

The release 1.3 run from 2daf90c, whose testbench is that of 6b0f068, gave
the same figures for both partitions. The release 1.2 run had 96.7% and
80% with five survivors. The survivor left
in the draw over all modules is the first of the list above. Sign-off's bars
in these runs are 85% and 70%.

For release 1.4, sign-off's design, bench, coverage and mutants checks of
``hackberry_acq_eco2`` were run on the patched copy of commit 9384771, and
all four passed. The lock was not compared in that run, because the copy has
no lock beside it.

================  ==========================================
check             result
================  ==========================================
bench             12 runs pass, 19 s with the build
mutants           30 of 30 killed
control mutants   18 of 20 killed (90%)
coverage          99.6% of lines, 97.6% of branches
================  ==========================================

The two control survivors are equivalent mutants of the list above, the
partition's ``start`` register without its reset (in ``u_corr3``) and the
search index not cleared at the end of a readout stream. None of the 50
mutants drawn falls in the logic that ECO 2 adds. The wrong versions of that
logic in Checking the checks stand in for them.

Checking the checks
-------------------

Each check was seen to fail once, on hand-made cases kept outside
``tests/cases/`` and a small stand-in for the design: a wrong reference word,
a reference one word too long (missing word) and one word too short (extra
word), a wait for more result packets than come (time-out), and stand-ins
that change ``out_data`` while a word is held, drop ``out_valid`` before the
word is taken, keep ``in_ready`` high in reset, raise it one cycle early
after the reset, or raise it once outside slot cycle 0. The check that
``in_ready`` is high in every slot cycle 0 failed egress_hold on the RTL from
before reads were dropped, which stalled the ingress behind a waiting reply. On the RTL, a
copy of back_to_back with one result word changed fails at that word, and a
copy of reset_mid with its last reference word removed fails on the extra
word. All runs also pass from random initial states of the RTL (three seeds).

The read_spacing run was seen to fail on a copy with the egress held longer
than its spacing allows. That copy was generated with the case's own
builder, its spacing check turned off, as one run of reads every 16 cycles with
``out_ready`` low for 10 of them, and kept it outside ``tests/cases/``. The
RTL dropped the third read behind the second one's held reply, and the run
ended with::

   ERROR case spacing_16_hold_10 cycle 853: word 5: expected 0 0006 (reference line 7), seen 0 b94b
   BENCH FAIL

The same copy with a hold of 9 cycles passes, and so does one with reads
every 12 cycles and a hold of 2. No result packet is ahead of these replies,
so each leaves within 7 + H cycles of its header and the bench cannot reach
the 8 cycles that such a packet adds to the bound.

The reply-time check of release 1.1 was seen to fail on the patched copy
with the bound one cycle too short. read_hold passes at the default of 14
with least margin 0 and fails at ``+reply_bound=13`` on the held read that
meets the result packet::

   ERROR case read_hold cycle 63952: read reply taken 14 cycles after cycle 63938, allowed 13 + 0 with out_ready low
   BENCH FAIL

The ``swap`` field was seen to fail on a copy of read_hold with one bit of
a swappable reply word changed. The bench turned the reply behind the
result and then failed at that word (``ERROR case swap_wrong cycle 3122:
word 79: expected 1 0000 (reference line 83), seen 0 e51d``).

The checks added for release 1.3 were seen to fail on the patched copy,
each with a plusarg or with a copy of read_hold's case in which one directive
or one reference word was changed, kept outside ``tests/cases/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - error
   * - ``+write_cycles=0``
     - ``ERROR case read_hold cycle 105844: read reply taken 15 cycles after
       cycle 105829, allowed 14 + 0 with out_ready low + 0 for a write``
   * - first read group closed with ``8 0 2``
     - ``ERROR case more_drops cycle 110393: 1 reads of the read group
       dropped, at least 2 expected``
   * - first read group closed with ``8 2 0``
     - ``ERROR case no_drops cycle 110393: 1 reads of the read group
       dropped, at most 0 allowed``
   * - result without reads timed against 208 cycles
     - ``ERROR case result_bound cycle 111930: result packet offered 209
       cycles after the end-of-dwell word of cycle 111721, allowed 208 + 0
       for memory headers``
   * - one bit of a free reply changed
     - ``ERROR case free_wrong cycle 109579: word 2314: expected 0 95cc
       (reference line 2316), seen 0 95cd``
   * - every ``free`` field removed
     - ``ERROR case not_free cycle 109753: word 2358: expected 0 a6f2
       (reference line 2360), seen 1 0000``
   * - the ``drops`` field removed
     - ``ERROR case no_count cycle 110514: word 2542: expected 0 0000
       (reference line 2546), seen 0 0001``

The read of HYP_ENERGY before the readout in dwell_edges was seen to fail on
the mutant that it kills, with ``ERROR case dwell_edges cycle 9606: word 217:
expected 0 2827 (reference line 219), seen 0 ab21``.

The unanswered-read check failed twice, on inputs kept outside
``tests/cases/``. The 1.1 bench on the 1.0 RTL, with a case of a read and a
second read in the next slot made by the 1.0 model, ended with
``ERROR case second_read_dropped cycle 2087: 1 reads never answered``,
because that RTL drops the read that the bench takes as held. A stand-in for
the design that sends a reply no read asked for ended with
``ERROR case unasked cycle 13: read reply with no read outstanding``.

The checks of release 1.4 were seen to fail on the 1.1 RTL and on six wrong
versions of the patched RTL, each run with the new cases of the patched
copy. The 1.1 RTL fails all four runs, for example with::

   ERROR case refine cycle 31384: word 199: expected 1 0100 (reference line 201), seen 1 0102
   BENCH FAIL

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - RTL
     - runs that fail, at egress word
   * - release 1.1
     - config (106, expected 2 80ff, seen 2 00ff), refine (199), sequence
       (248), reset_mid (44, expected 2 8000, seen 2 0000)
   * - the live bit in place of the copy
     - sequence (256)
   * - copy loaded at the end of the readout
     - sequence (288)
   * - copy loaded in every cycle of the scan
     - sequence (256)
   * - bit 31 not cleared by reset
     - config (223), reset_mid (57)
   * - bit 31 read back at bit 30
     - config (106), reset_mid (44)
   * - bit 31 loaded by a write to any register
     - refine (199), reset_mid (45)

A seventh version, which loads the copy in every cycle of the normalization,
passes as it should. Its last load falls on the same edge as the design's.

What is not checked
-------------------

* ``scan_out`` and scan shift, which have their own simulation.
* Unknown values in Verilator, which has two states. The check only acts
  in a four-state simulator.
* The contents of every grid bin. Bins are seen only through the peak
  search, as the winner of each result and as HYP_ENERGY and HYP_BIN.
* The cycle timing of results, readouts and arming, but for the earliest
  readout start (dwell_edges) and the timed results of read_hold. Only the
  order and the contents of the words are compared, and the reference model
  is not cycle-accurate. The cases keep every sample clear of the
  arming-time bounds of the Hackberry-ACQ interface (section Dwells, Arming
  time).
* Requests whose order the interface leaves free, but for reads of
  HYP_ENERGY and HYP_BIN near a readout, which the ``or`` field covers (a
  write to the candidate memory during a refinement scan, a write to
  THRESHOLD, REFINE_DEPTH, REFINE_TOL or CAND_COUNT while a winner is
  tested). The cases keep such requests apart. In sequence's HYP part the
  RTL gave the old value in every read, so the new value's side is not
  exercised.
* BAD_ENTRIES after a short dwell's retry, which counts the skips after it
  again, and STATUS bit 0 after run is restarted during a dwell. No case
  reads them there.
* A candidate entry left half written by a reset between its two writes,
  and the result bound with a read reply ahead of the result or the egress
  held by out_ready. No case places a reset or a reply to the cycle there.
* The reset within a cycle. The bench drives ``rst_n`` a quarter period
  after an edge and simulates without delays, so the safety of the memories
  at reset assertion rests on ``make reset-assertion`` and on sign-off's
  timing of the clocked reset.
* Counter saturation at 0xFFFF, which would take about 260,000 cycles.
* The order of a held reply and a result packet that meet at the egress.
  The reference model cannot place the two to the cycle, so in read_hold's
  sweeps and read groups the bench accepts either order and checks every
  word and the reply time.
* The worst case of a register read. read_hold reaches the bounds of 14 + H
  and 15 + H with schedule-memory reads only.
* A held read issued close to a write of its own register, a sample or
  marker that changes it, or an event of the engine. The model keeps such
  requests 12 cycles apart, so the cases hold the egress stopped or keep
  them clear. The three reads in consecutive slots with ``out_ready`` high
  go to the schedule memory, which nothing else changes, and the model
  times them as the case places them.
* Mutants and coverage of the 150 MHz grade beyond those of release 1.1.
  The grade's RTL is that of 1.1, so its whole sign-off runs repeat them,
  and CI does not run them for the grade.
* The exact cycle that decides which winner a REFINE_TOL write applies to.
  No case writes in the cycle of the copy's load, and a mutant that loads
  the copy one cycle late would survive, because the bench cannot see the
  scan start and the cases stay clear of it.
* The scan start of the RTL against the model's window. The RTL starts the
  scan 83 cycles after the refinement sees the end of the readout, close to
  the model's upper bound of 90, and the model's 12-cycle margin covers the
  difference.
* The new logic of releases 1.4 and 1.5 wherever sign-off's drawn mutants
  did not reach it.
