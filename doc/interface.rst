Hackberry-ACQ interface
=======================

This document gives what is seen at the ports of ``hackberry_acq`` and of the
correlator partition ``acq_corr``: the link words, the packets, the registers
and the results, and what happens where two requests meet on one resource.
The signal processing behind the results is described in the specification
(`Hackberry-ACQ specification`, sections Signal processing and Dwells).

Clock, reset and slots
----------------------

Everything runs on ``clk``, at 137.5 MHz, or at 150 MHz in the speed grade
(`Hackberry-ACQ specification`, section Speed grade of 150 MHz).

``rst_n`` may be asserted and released at any time. ``in_ready`` and
``out_valid`` go low as soon as ``rst_n`` falls and stay low while the engine
is in reset, so no port accepts or offers a word from then on. The partitions
are reset at once as well. The top's own logic takes the reset through a
two-stage synchronizer on the second rising edge after ``rst_n`` falls, and leaves it on the second rising edge after
``rst_n`` rises. A memory access at the edge where the reset asserts
completes at its own address, and the memories are not accessed again until
the engine leaves reset, so they keep their contents. For instance, a write packet whose last data word was taken before
``rst_n`` fell may still complete in those two cycles, and a word offered on
the ingress as ``rst_n`` falls is taken whole or not at all. In test mode
(``test_mode`` high) the raw port drives the reset.

A free-running two-bit slot counter starts at 0 in the first cycle after reset
and counts every cycle. Cycle 0 of each four-cycle slot is the only cycle in
which the ingress accepts a word, so the engine takes at most one word every
four cycles (34.375 Mwords/s at 137.5 MHz, 37.5 Mwords/s at 150 MHz). A
source that offers a word in every cycle has one accepted exactly every four
cycles.

The two grades differ only in the clock period and in the port budgets that
follow from it (`Port timing`_). Every cycle count in this document holds
unchanged in both.

Top-level ports
---------------

======================  =====  =====  ==============  ================================================
port                    dir    width  edge            use
======================  =====  =====  ==============  ================================================
clk                     in     1      north, middle   core clock, 25 MHz in scan shift
rst_n                   in     1      north, middle   reset, active low
in_valid                in     1      north, middle   ingress word offered
in_ready                out    1      north, middle   ingress word accepted when both are high
in_type                 in     2      north, middle   ingress word type
in_data                 in     16     north, middle   ingress word
out_valid               out    1      south, middle   egress word offered
out_ready               in     1      south, middle   egress word taken when both are high
out_type                out    2      south, middle   egress word type
out_data                out    16     south, middle   egress word
scan_en                 in     1      west            scan shift enable
test_mode               in     1      west            test mode (the raw reset port drives the reset)
scan_in                 in     4      west            scan chain inputs
scan_out                out    4      east            scan chain outputs
======================  =====  =====  ==============  ================================================

Both links use valid/ready. A word transfers on a rising edge where valid and
ready are both high. ``out_valid``, ``out_type`` and ``out_data`` hold steady
from the cycle ``out_valid`` rises until the word is taken. ``in_ready`` does
not depend on ``in_valid`` in the same cycle.

Port timing
~~~~~~~~~~~

Every top port is registered inside the block. Its budget is the neighbor's
share of the period, counted from the mean clock arrival at the port
registers. The ingress budget is 40% of the period and the egress budget 45%,
and at 137.5 MHz both are rounded to a tenth of a nanosecond.

==============================  ============  ==========  ==========
ports                           budget        137.5 MHz   150 MHz
==============================  ============  ==========  ==========
in_valid, in_type, in_data      input delay   2.9 ns      2.6667 ns
in_ready                        output delay  2.9 ns      2.6667 ns
out_valid, out_type, out_data   output delay  3.3 ns      3.0 ns
out_ready                       input delay   3.3 ns      3.0 ns
==============================  ============  ==========  ==========

The scan ports, and every port in scan shift, have 40% of the period in both
grades. Minimum delays are 0 ns.

Ingress words
-------------

=======  ====================  ==============================================
in_type  name                  in_data
=======  ====================  ==============================================
0        sample                I in bits 15:8, Q in bits 7:0, two's complement
1        configuration header  see `Configuration packets`_
2        configuration data    16 bits of a register write
3        end of dwell          ignored, should be 0
=======  ====================  ==============================================

Egress words
------------

========  ==============  ==============================================
out_type  name            use
========  ==============  ==============================================
0         read data       low half of a register read
1         result          words 0 to 6 of a result packet
2         end of packet   last word of a read reply or a result packet
3         status          sent alone, first word after every reset
========  ==============  ==============================================

The status word carries 0xAC01 (engine 0xAC, packet format 1). It leaves
before any other word after a reset, so the receiver can find the next packet
boundary even when the reset cut a packet in half.

Configuration packets
---------------------

A packet starts with a header word:

=====  ==========  ================================================
bits   field       meaning
=====  ==========  ================================================
15     read        1 for a read, 0 for a write
14:10  reserved    must be 0
9:0    address     word address, see `Address map`_
=====  ==========  ================================================

A write packet is the header followed by two data words, the low half of the
32-bit value first. The write takes effect when the second data word is
decoded. A read packet is the header alone. Its reply is two egress words: a
read data word with bits 15:0 and an end-of-packet word with bits 31:16.

The decoder discards configuration words that it cannot place and counts each
one in ``BAD_WORDS``. After a discarded word it drops configuration data words
until the next header. The following words are discarded:

* a data word with no header before it, including the data words of a packet
  cut by a reset;
* a header with a reserved bit set or an address outside the map, and the
  data words after it;
* a header that names a read-only register in a write, and its data words;
* a third data word after a write packet.

A header that arrives while a write packet still waits for a data word ends
the old packet without a write. The cut packet counts as one bad word however
many of its data words had come, and the new header starts its own packet.
After a discarded header every data word counts as one bad word. Samples and end-of-dwell words may come
between the words of a packet and do not disturb it.

Address map
-----------

All registers are 32 bits. Bits not named read 0 and are ignored on write.
REFINE_TOL bit 31 was not named in releases 1.0 to 1.3, where it read 0 and
was ignored on write, so a host that writes it with 1 and reads it back
learns which release it has.

=======  ================  ====  ============================================================
address  name              mode  fields
=======  ================  ====  ============================================================
0x000    ID                RO    0x41430001
0x001    CTRL              RW    0: run, 1: loop, 2: refine
0x002    STATUS            RO    0: armed, 1: open,
                                 2: readout, from the readout's request, 3 cycles
                                 after a complete dwell's marker or, when it waits,
                                 the cycle after the result ahead of it is formed,
                                 until its peak search has ended, 3: refine busy,
                                 15:8: entry and 19:16: depth of the last armed dwell,
                                 held until the next dwell is armed,
                                 20: bank of the next dwell to open,
                                 21: a read was dropped (READ_DROPS is not 0)
0x003    SCHED_LEN         RW    7:0: schedule entries used, 0 to 128.
                                 Values above 128 must not be written.
0x004    REFINE_DEPTH      RW    3:0: most refinement dwells after a scheduled one
0x005    REFINE_TOL        RW    23:0: frequency tolerance of the alias tests,
                                 31: half-rate test off
0x006    THRESHOLD         RW    31:0: least winner energy that is accepted
0x007    CAND_COUNT        RW    7:0: candidates in the list, 0 to 128
0x008    SAMPLE_COUNT      RO    31:0: samples accepted since reset, wrapping
0x010    IDLE_DROPS        CNT   samples accepted with no dwell open
0x011    TAIL_DROPS        CNT   samples of an open dwell after its last metric
0x012    SHORT_DWELLS      CNT   dwells ended by a marker before their last metric
0x013    STRAY_MARKERS     CNT   end-of-dwell words with no dwell open
0x014    RESULT_DROPS      CNT   result packets dropped at a busy egress
0x015    BAD_WORDS         CNT   configuration words discarded
0x016    DWELLS_DONE       CNT   complete dwells, counted at their marker
0x017    BAD_ENTRIES       CNT   schedule entries skipped as invalid
0x018    READ_DROPS        CNT   read headers dropped while a reply waited and a read was held
0x020+j  HYP_ENERGY[j]     RO    best bin energy of hypothesis j (0 to 15)
0x030+j  HYP_BIN[j]        RO    6:0: offset k of that bin
0x100+i  SCHEDULE[i]       RW    word i of the schedule memory, 0 to 255
0x200+i  CANDIDATE[i]      RW    word i of the candidate memory, 0 to 255
=======  ================  ====  ============================================================

HYP_ENERGY and HYP_BIN hold the bests of the last complete readout and
change together two cycles after the top captures a readout's last word.
A CAND_COUNT written above 128 reads back as written, and the refinement
takes it as 128: the scan covers all 128 candidates and the list is full.
Every other address is outside the map. Registers marked CNT are 16-bit
counters in bits 15:0 that stop at 0xFFFF. A write of any value to a counter
clears it. A counter that is written and incremented in the same cycle reads 0
afterwards.

All registers reset to 0 (CTRL stopped, SCHED_LEN 0, CAND_COUNT 0, counters 0,
HYP_ENERGY and HYP_BIN 0). The schedule and candidate memories keep their
contents through a reset, and their contents after power-up are unknown.

Schedule
--------

Entry e (0 to 127) of the hypothesis schedule takes schedule words 2e and
2e+1:

=========  =======  =================================================
word       bits     field
=========  =======  =================================================
2e         31       rail: 0 takes I, 1 takes Q as the sample x
2e         30:24    L, samples per symbol, 8 to 120
2e         23:0     base: frequency word of hypothesis 0
2e+1       31:28    shift: metric LSBs dropped, 0 to 15
2e+1       27:16    symbols: whole symbols accumulated, 1 to 4095
2e+1       15:0     step: frequency spacing of the hypotheses
=========  =======  =================================================

Hypothesis j (0 to 15) tests the frequency word base + j x step, modulo
2^24. It runs in partition j / 4 (``u_corr0`` to ``u_corr3``), lane j mod 4.
An entry with L outside 8 to 120, or with symbols 0, is skipped and counted in
``BAD_ENTRIES``.

Writing CTRL with run set while run is clear starts the schedule at entry 0.
The refine bit is sampled when each dwell opens, and that dwell's result
decides on refinement by the sampled value.
After the last entry (SCHED_LEN - 1) the sequencer starts again at entry 0 if
loop is set, and otherwise clears run. With SCHED_LEN 0 it clears run at once.
The sequencer moves to the next entry, skipping and counting bad entries,
when a dwell opens (refinement off) or when its result is formed (refinement
on), and clears run at the end of the schedule at that dwell's marker or
result. BAD_ENTRIES counts an entry each time it is skipped, so a short
dwell's retry counts the skips after it again. The first dwell after run is
set is armed within 64 cycles, plus 8 cycles for each skipped entry.

Clearing run stops the arming of new dwells. An armed dwell that has not
opened is disarmed. An open dwell runs on to its marker and gives its result,
and its candidate is appended or overwritten as usual, but it starts no
refinement, even when run is set again before its result.

Dwells
------

A dwell opens at the first sample accepted after the sequencer has armed it.
That sample is n = 0, and its ``SAMPLE_COUNT`` value before the increment is
the dwell's start count. Metrics are taken for 2L <= n < (2 + symbols)L.
The end-of-dwell word then closes the dwell:

* if it arrives after the last metric's sample, the dwell is complete. Its
  grid bank is read out, its winner goes to the refinement, and a result
  packet follows. ``DWELLS_DONE`` counts it. Samples after the last metric
  and before the marker are dropped and counted in ``TAIL_DROPS``;
* if it arrives earlier, the dwell is short. It gives no result and starts no
  readout, ``SHORT_DWELLS`` counts it, and the same dwell (entry, depth and
  lanes) is armed again on the same bank within 32 cycles of the marker.
  Samples until then are dropped. A dwell that was open when run was
  cleared is not armed again, and the new run starts at entry 0;

An end-of-dwell word with no open dwell (the engine stopped, or a dwell armed
but not yet opened) is counted in ``STRAY_MARKERS`` and changes nothing else.
A sample with no open dwell is dropped and counted in ``IDLE_DROPS``.

Grid banks alternate between complete dwells, starting with bank 0 after each
reset. The sequencer arms a dwell only when the bank that it will write has
been read out, so no bank is overwritten before its result is formed. Readouts
run one at a time in the order of the dwells.

Arming time
~~~~~~~~~~~

When refinement is off, the sequencer loads the next dwell while the current
one is open, within 64 cycles of its opening plus 8 for each skipped entry.
If that load has ended and the bank of the next dwell is free when the marker
arrives, the next dwell is armed within the marker's slot, so the first sample
accepted after the marker is its n = 0. Otherwise it is armed within 8 cycles
of the later of the two.

A readout starts, with the top's capture of its first word, between 16 and
24 cycles after the marker is accepted, or within 10 cycles of the end of the
readout or of the offer of the result before it, whichever is later, and
takes exactly 4L cycles of that bank's L.
The result packet's first word is offered on the egress at most
2 x CAND_COUNT + 94 cycles after the top captures the readout's last word,
2 fewer for a rejected winner, plus a cycle for each host access to a top
memory in that time (`Requests that meet`_), and later by the words of a read
reply sent ahead of it and by each cycle in which out_ready holds the egress.
Reads of HYP_ENERGY and HYP_BIN
do not delay the peak search or the result. A readout waits for the
refinement ahead of it, so results are always far more than a packet apart.
When refinement is on, the next dwell is armed at
most 64 cycles after the result packet is offered, and samples until then are
dropped. With out_ready high the egress offers a word at least every second
cycle, and a read reply's last word is taken at most 14 + H cycles after
its header's acceptance when no reply waits, where H counts the cycles with
``out_ready`` low (`Register reads`_). ``in_ready`` follows the slot rate alone and never waits for the
egress.

Samples accepted between a close and the next arming are dropped and counted
in ``IDLE_DROPS``; the ingress never stalls them. The start count in each
result tells the receiver where the dwell began.

Results
-------

When a complete dwell's bank has been read out, the peak search takes the
bin with the largest energy over all 16 hypotheses and L offsets. Ties go to
the lowest hypothesis, then to the lowest offset. The best energy and its
offset for each hypothesis are kept in ``HYP_ENERGY`` and ``HYP_BIN``.

Dwells of different L, shift and symbols give bins of different scale, so the
alias tests compare normalized energies. The grid's mean bin is taken as the
dwell's noise floor and removed, and the rest is scaled to one symbol and to
L squared, the growth of an aligned integral's square with L. With T the sum
of all 16L bins of the dwell's grid and E the winner's bin, the normalized
energy is::

    N = (16 L E - T) 2^shift / (16 symbols L^3)

and it is held as a 32-bit word with a 7-bit exponent in bits 31:25 and a
25-bit mantissa in bits 24:0. For N > 0, the exponent is floor(log2 N) + 64
and the mantissa is floor(N 2^(24 - floor(log2 N))), which has bit 24 set. For
N = 0 the word is 0. The mantissa is truncated, and words of this form order
as unsigned integers in the same way as the values they hold.

For example, with a true symbol of 20 samples and amplitude A, a dwell at
L = 20 gives an aligned mean square of 800 A^2 per symbol and N about 2 A^2,
while a dwell at L = 40 gives 1,600 A^2 per symbol but N about A^2. The raw
bins favour the alias, the normalized energies the true rate.

The refinement controller then tests the winner (frequency f, L, normalized
energy N) against each candidate c < CAND_COUNT in the list (fc, Lc, Nc),
leaving out the candidate that the current refinement chain owns:

* third harmonic: \|f - 3fc\| <= REFINE_TOL or \|3f - fc\| <= REFINE_TOL,
  with L = Lc and Nc > N;
* half-rate alias: \|f - fc\| <= REFINE_TOL, L = 2Lc or Lc = 2L, and
  Nc >= N. On equal words the candidate already in the list stands.

In these tests REFINE_TOL stands for its bits 23:0. Bit 31 switches the
half-rate test off. The controller copies bit 31 in the last cycle of a
winner's normalization, as it moves on to the candidate scan, and the copy
holds for the whole of that winner's test. A write to REFINE_TOL takes effect
at the second rising edge after its last data word is accepted. A write that
takes effect before the copy's cycle applies to that winner, and one that
takes effect at the end of that cycle or later applies from the next winner.
While the copy is set the half-rate test is left out. The alias flag then
stays 0, and the winner is accepted if it passes the threshold, the
third-harmonic test and, for a scheduled dwell, the list-full test.

Frequencies here are unsigned integers, without wrap. The threshold applies to
the raw energy E. A winner with energy
below THRESHOLD, or that matches either test, is rejected. An accepted
winner of a scheduled dwell is written to the candidate list at CAND_COUNT,
which then counts up, and that entry belongs to the refinement chain that
follows. An accepted winner of a refinement dwell overwrites its chain's
entry. With CAND_COUNT at 128 a scheduled winner that passes the other tests is
not written and the full flag is set. Such a winner counts as not accepted,
so no refinement follows. Candidate c takes candidate words 2c and 2c+1:

=========  =======  =================================================
word       bits     field
=========  =======  =================================================
2c         31       0
2c         30:24    L
2c         23:0     frequency word
2c+1       31:0     normalized energy N, in the form above
=========  =======  =================================================

If refine is set and the winner was accepted, and depth < REFINE_DEPTH and
step / 4 (rounded down) is not zero, the next dwell refines it: same entry,
rail, L, shift and symbols, depth + 1, step' = step / 4 and base' = f - 8
step' modulo 2^24, so that the winner sits at hypothesis 8. Otherwise the
schedule goes on with the next entry.

A result packet has eight words, each with 16 bits of data:

=====  ==============  ==============================================================
word   out_type        data
=====  ==============  ==============================================================
0      result          15:8 entry, 7:4 depth, 3:0 flags
1      result          15:12 hypothesis, 6:0 offset k of the winner
2      result          frequency word bits 15:0
3      result          14:8 L, 7:0 frequency word bits 23:16
4      result          energy E bits 15:0
5      result          energy E bits 31:16
6      result          start count bits 15:0
7      end of packet   start count bits 31:16
=====  ==============  ==============================================================

Bits not named are 0.

Flags: bit 0 third harmonic, bit 1 half-rate alias, bit 2 below threshold, bit
3 list full. The full flag is set only for a winner that passed the other
three tests. A winner with no flag set was accepted and written to the list.

The winner's offset k marks the symbol boundary: the samples with start count
+ n, where n mod L = k, are the last samples of symbols. The count wraps at
2^32, like ``SAMPLE_COUNT``, and counts from the first sample accepted after
the reset.

Shortest dwell
~~~~~~~~~~~~~~

Over a short dwell the random data can give the half-rate alias a larger
normalized energy than the true rate. How often the true rate wins was
measured with the reference model. A symbol of 20 samples with amplitude A, on
hypothesis 6 and with noise uniform in -3 to 3, is seen by one dwell at
L = 20 (shift 2) and one at L = 40 (shift 3). Both dwells take the same
number of symbols, and each sees its own data, symbol timing and noise. A
decision counts as correct when the true rate's word is strictly larger,
because only then is the alias rejected in both orders. Each cell holds 500
seeds.

=======  ======  ======  ======
symbols  A = 35  A = 45  A = 60
=======  ======  ======  ======
10       76.4%   77.2%   76.2%
20       85.0%   86.4%   85.6%
30       92.4%   93.0%   91.8%
50       97.2%   96.8%   96.6%
100      99.6%   99.4%   99.6%
200      100%    100%    100%
=======  ======  ======  ======

The rate depends on the number of symbols and hardly on the level, since at
these levels the data pattern and not the noise sets the spread. The block is
specified for dwells of at least 100 symbols, the shortest dwell in the table
with at least 99% correct decisions at A = 35. Shorter dwells run, but their
half-rate test may keep the alias and reject the true rate. A host that runs
shorter dwells can set REFINE_TOL bit 31 to keep both rates in the candidate
list and choose between them itself.

Egress order
------------

The egress holds one read reply and one result packet. Packets never
interleave. At a packet boundary a waiting read reply goes first.

* A result packet that is formed while another result packet has not been
  fully sent is dropped whole and counted in ``RESULT_DROPS``. The search
  goes on.
* A read header that is decoded while a read reply still waits is held, and
  the read is issued once that reply's last word has been taken. One read is
  held at a time. A read header that is decoded while one read is held and a
  reply waits is dropped, with no reply, and counted in ``READ_DROPS``, and
  ``STATUS`` bit 21 is set until the counter is cleared. The ingress never
  stalls for a read, because a sample stream at the slot rate has no spare
  slots in which to catch up, and samples, writes and end-of-dwell words
  pass a held read. A held read is not a reply yet, so a result packet formed
  while it is held may go first.

Register reads
~~~~~~~~~~~~~~

A read reply is busy from the cycle after its header is accepted until the
rising edge at which its last word is taken. In the worst case it meets a
result packet that the egress started in the cycle the reply arrived, and
waits for all of it:

==================================================  ======
step                                                cycles
==================================================  ======
header accepted to read issued by the decoder       1
register value captured                             1
memory word captured (schedule and candidate only)  1
reply held by the egress                            1
result packet ahead of it, one word a cycle         8
the reply's two words                               2
total with out_ready high                           14
==================================================  ======

Every cycle with ``out_ready`` low delays the reply by at most one cycle. With
H such cycles after the header, the reply's last word is therefore taken at
most 14 + H cycles after its header was accepted. This is the bound on the
reply time of a read that finds no reply waiting.

A read whose header is decoded while a reply waits is held. It is issued in
the cycle after the edge at which that reply's last word is taken, as if its
header had been accepted at that edge, and from then on its reply is busy.
Its own reply is therefore taken at most 14 + H cycles after that edge, H now
counting from the edge. The one exception is a write whose last data word was
accepted at the same edge: the write and the read share the decoder's
address register, the write goes first, and the held read is issued one
cycle later, so its reply is taken at most 15 + H cycles after that edge.
Reads stay in the order of their headers. A held read is not yet a reply, so
a result packet formed while the read is held may go out ahead of it.

A held read returns the register as it stands when the read is issued. It
sees every write whose last data word was accepted at or before the edge at
which the reply ahead of it was taken, which can be the case once that edge
is 12 or more cycles after the read's header. A host that reads a register
and then writes it, for example to clear a counter after reading it, must
wait for the reply before sending the write, or the read may return the
cleared value.

A read is dropped only when its header is decoded while a reply waits and
another read is already held. A read accepted at or after the edge at which
the reply of the read two ahead of it was taken is therefore never dropped.
Two reads in consecutive slots are both answered whatever H is, and a third
in the next slot is dropped unless the first reply has been taken by then.

A host that cannot see the replies can keep to one of two spacings. Reads at
least 14 + H cycles apart, H counted over that spacing, are never even held:
16 cycles (a read in every fourth slot) while ``out_ready`` is low for at most
2 cycles between two reads, and one slot more for every further 4 cycles of
hold, as in release 1.0. Closer reads are held in turn, and each waits for
the reply ahead of it. A reply that meets a result packet falls 7 cycles
behind, and a read at a spacing of S cycles makes up S - 7 - h of that, where
h counts the cycles with ``out_ready`` low in that spacing and 7 is a memory
read's time with no contention (a register read takes 6). Reads in every
second slot (S = 8) are therefore safe only with ``out_ready`` high and result
packets at least 56 cycles apart. With 2 cycles of hold in every 16 a backlog
never drains, and a later result packet leads to a dropped read.

In release 1.0 a read header decoded while a reply waited was dropped, and
the safe spacing was 14 + H cycles between any two reads, 16 cycles while
``out_ready`` was low for at most 2 cycles between two reads.

Requests that meet
------------------

=========================================================  =====================================================================
case                                                       outcome
=========================================================  =====================================================================
write to CTRL, SCHED_LEN or the schedule during a dwell    the sequencer reads an entry when it loads that dwell; a write decoded
                                                           before the load is used, a later one from the next load on
write to CAND_COUNT in the cycle a winner is appended      the written value stands
write to the candidate memory during a refinement scan     the order is free: the scan may see the old or the new word
write to REFINE_TOL bit 31 during a refinement scan        it applies from the next winner (`Results`_)
write to THRESHOLD or REFINE_DEPTH during a winner's test  the order is free: each test may use the old or the new value
write to REFINE_TOL bits 23:0 during a refinement scan     candidates compared before the write use the old value and the rest
                                                           the new one
write to CAND_COUNT during a refinement scan               the scan covers every candidate below the smaller count and none at or
                                                           above the larger, the winner is appended at the old or the new count,
                                                           and the result may come up to 3 cycles after its bound taken with the
                                                           larger count
host access to a top memory in a cycle the engine uses it  the host goes first, the engine waits a cycle for each host access; a held
                                                           read can reach a memory in any slot cycle, and one that follows a write
                                                           makes the engine wait two cycles in a row
read of HYP_ENERGY or HYP_BIN during a readout             the order is free: each register gives the old or the new value
read of a counter in the cycle it counts                   the value before the increment
write to a counter in the cycle it counts                  the counter reads 0 afterwards
end-of-dwell word with no open dwell                       counted in STRAY_MARKERS, no bank changes
readout of one bank while the next dwell writes the other  both run; each grid memory gives its spare cycles to the readout
result formed while a result is still being sent           dropped and counted in RESULT_DROPS
second read while a reply waits                            the second read is held and issued once the first reply has been taken
third read while a reply waits and a read is held          the third read is dropped and counted in READ_DROPS
write while a read is held                                 the write takes effect at once; the held read gives the value at its
                                                           issue, so it sees the write when it is issued after it (the order is
                                                           free for the host, which cannot know H); a host that must read before
                                                           it writes waits for the reply
reset with a read held                                     the held read is abandoned with no reply and no count
reset in the middle of a packet or dwell                   everything is abandoned; the egress starts again with a status word
=========================================================  =====================================================================

Reset in mid-traffic
--------------------

A reset abandons the open dwell, the readout, the refinement, the packet being
decoded, a held read and the packet being sent. A candidate entry being
written as the reset takes effect can keep its old word 2c+1 with its new
word 2c. A pulse of rst_n low at one edge or at none still resets the
engine once: the engine takes the reset on the second edge after rst_n
falls and leaves it on the fourth. A pulse in the last cycle before the
engine leaves a reset either ends with that reset or lengthens it by up to
four cycles, with in_ready and out_valid low throughout. After the reset the ingress takes words as
in normal operation. The slot counter is 0 in the
first cycle after the synchronizer releases the reset, and in_ready, a
flip-flop, first rises in slot cycle 0 of the second slot, four cycles after
the release. The first egress word is
the status word. Configuration data words that follow the reset are discarded
until a header arrives.

Partition ports
---------------

The top drives each partition through its own copy of the broadcast bus. All
copies carry the same words in the same cycle, except the lane frequencies,
which are those of the partition's own hypotheses.

======================  =====  =====  ==============================================
port                    dir    width  use
======================  =====  =====  ==============================================
clk                     in     1      clock, a sink of the top's tree
rst_n                   in     1      the top's port reset
scan_en                 in     1      scan shift enable
test_mode               in     1      test mode
bc_valid                in     1      broadcast word valid
bc_cmd                  in     2      0 sample, 1 register write, 2 dwell open, 3 dwell close
bc_addr                 in     3      register of a write
bc_data                 in     26     payload
ro_start                in     1      stream the oldest complete bank not yet read
ro_valid                out    1      readout word valid
ro_data                 out    32     bin energy
ro_last                 out    1      last word of the readout
scan_in                 in     4      scan chain inputs
scan_out                out    4      scan chain outputs
======================  =====  =====  ==============================================

Every bus input (``bc_`` and ``ro_start``) is captured in a flip-flop at its
pin and every output comes from one.

At the partition's boundary the top takes 60% of the period, counted from the
mean clock arrival at the partition's pin registers. A bus input or ``rst_n``
may arrive that late, and a readout output is given that long to reach the
top's capture register.

=============================  ============  ==========  ==========
ports                          budget        137.5 MHz   150 MHz
=============================  ============  ==========  ==========
bc_*, ro_start, rst_n          input delay   4.3636 ns   4.0 ns
ro_valid, ro_data, ro_last     output delay  4.3636 ns   4.0 ns
=============================  ============  ==========  ==========

In both grades the bus inputs may change from 0.1 ns before the mean clock
arrival, and the readout outputs hold until 0.25 ns after it. In scan shift
the bus budgets are 60% of the 40 ns period. The top takes 75% of the period
at ``scan_in`` and ``scan_out`` and 40% at ``scan_en`` and ``test_mode``, and
``scan_out`` holds for 3% of the functional period past the mean clock
arrival (0.5% of the shift period).

=======  ========  ============================================================
bc_cmd   name      bc_addr and bc_data
=======  ========  ============================================================
0        sample    data 25:18 x, 17:10 n mod 256, 9:3 k, 2 bank, 1 metric valid,
                   0 first metric of the bin
1        write     address 0 to 3: lane frequency word in data 23:0;
                   address 4: data 10:7 shift, 6:0 L
2        open      the shadow registers take effect, phases and running sums
                   start from zero
3        close     data 0: 1 for a complete dwell, 0 for a short one
=======  ========  ============================================================

The partition's own slot counter runs in step with the top's. The top
accepts a sample in slot cycle 0, so the sample sits in the partition's pin
registers in slot cycle 0 of the next slot. A write lands in a shadow register,
which the next open copies into the lanes. The open's values travel with each
sample through the partition pipeline, so a sample of the previous dwell still
in the pipeline keeps its own L, shift and bank. A complete close queues its
bank for readout, and the partition streams it after ``ro_start`` once the
bank's last grid write has landed. A readout gives 4L words, one a cycle, in
the order k = 0 to L - 1 and, within each k, lanes 0 to 3. A sample reaches
the grid write exactly 10 cycles after it is captured at the partition's pins
(at most 13 are allowed).
