Hackberry-ACQ specification
===========================

Hackberry-ACQ finds the subcarrier frequency, the symbol rate and the symbol
timing of a deep-space telemetry downlink once the ground receiver's carrier
loop has locked. It takes one sample every four cycles of its 137.5 MHz clock
(34.375 Msps) and tests every sample against 16 square-wave subcarrier
hypotheses and every timing offset of one symbol rate at once. One such test
over a fixed number of symbols is a dwell. A schedule held in the engine steps
the dwells through symbol rates and frequency ranges, and a refinement
controller narrows the search around each winner.

The engine is built in IHP SG13G2 as one top level, ``hackberry_acq``, which
holds its own control logic, two memories and four placed copies of one
hardened correlator partition, ``acq_corr``. The words, packets and registers
seen at the ports are specified in `Hackberry-ACQ interface`. This document
describes the design behind them.

Data flow
---------

::

                carrier loop (north)
                       |
           ingress -> decode -> sequencer -> broadcast (four copies)
                                                 |
                 u_corr0    u_corr1    u_corr2    u_corr3
                    |          |          |          |
                       peak search -> refinement -> egress
                                                       |
                                      symbol synchronizer (south)

A word enters on the ingress link at the middle of the north edge. The top
registers it and decodes its type. For a sample of an open dwell it adds the
sample's place in the dwell (its index n, its timing offset k, its grid bank
and two metric flags), and the broadcast unit hands the sample to the four
partitions three cycles after the ingress accepted it. Every lane of every
partition wipes its subcarrier hypothesis off the sample, updates two running
sums and fetches the sums of one and two symbols back from its delay-line
memory. From these it forms the change between two adjacent symbol integrals,
squares it, and adds the energy into the grid bin of the sample's offset.

The upstream ends each dwell with an end-of-dwell word. The partitions then
close the dwell's grid bank and stream it back when the top asks for it, one
bank at a time. The peak search ranks the 16 hypotheses, the refinement
controller tests the winner against the candidate list for harmonic and
half-rate aliases and plans the next dwell, and the result packet leaves on the
egress link at the middle of the south edge. Configuration arrives in band, as
packets on the ingress link, and register reads are answered on the egress
link.

Signal processing
-----------------

After carrier lock the telemetry sits on one rail of the sample, Q for a
residual-carrier PM downlink and I for a suppressed carrier. The rail bit of
the schedule entry selects it as the sample x, and only x goes to the
partitions.

Each lane tests one subcarrier frequency word f. Its 24-bit phase accumulator
starts at 0 when the dwell opens and adds f after every sample, so sample n has
the phase n·f mod 2^24, and f counts in units of 2^-24 cycles per sample. A
subcarrier of 16 samples per cycle, for example, has f = 2^20. The in-phase
reference c is +1 while phase bit 23 is 0 and -1 while it is 1. The quadrature
reference s makes the same test on the phase plus a quarter turn (2^22). The
lane works on two arms, a = x·c and b = x·s, and for a symbol of L samples
(8 to 120) it computes, per arm::

    S[n] = S[n-1] + a[n]                          running sum, 0 before the dwell
    Y[n] = S[n] - S[n-L]                          integral of the L samples ending at n
    D[n] = Y[n] - Y[n-L] = S[n] - 2 S[n-L] + S[n-2L]
    M[n] = Da[n]^2 + Db[n]^2
    R[n] = M[n] / 2^shift, rounded half to even

D compares the integrals of two adjacent symbol periods. When n is the last
sample of a symbol and the data changes there, D has its full size. At any
other offset each integral takes part of its samples from the wrong symbol, so
the energy of the true offset grows fastest. Taking both arms makes M
independent of the subcarrier's phase. This is a squaring transition detector,
and the bin of offset k collects its energy over the dwell.

Formats
~~~~~~~

The formats follow "Customizing number representation and precision", section
Fixed-point arithmetic (subsections Format propagation, Quantisation process
and rounding modes, and Overflow modes). Every quantity is an integer, so each
format is Q\ :sub:`m.0` or uQ\ :sub:`m.0`, written below as s\ *m* or u\ *m*.
For an addition the rules take a common integer word length from the operands
and from the range of the result. For a product they add the operands' word
lengths, and where the range of the product is known to be smaller we keep
only the bits it needs.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - quantity
     - format
     - derivation
   * - x
     - s8
     - input, -128 to 127
   * - a, b
     - s9
     - The product rule gives s10 for s8 times the s2 value ±1. The products
       only range from -128 to +128, and +128 (the negated -128) needs the
       ninth bit.
   * - S
     - s16, wraps
     - A sum over a whole dwell has no useful bound, so S uses wrap-around
       overflow. Only differences over at most 2L samples are used, and a
       difference taken modulo 2^16 is exact whenever its true value fits s16.
       The width comes from the windows, since by the addition rule a sum of
       up to 120 s9 terms grows by 7 bits to s16.
   * - Y
     - s16
     - L ≤ 120 terms of magnitude at most 128 give \|Y\| ≤ 15,360, which needs
       s15. The common word length with S is 16.
   * - D
     - s16
     - \|D\| ≤ 2 × 15,360 = 30,720 < 2^15, so s16 holds it and the wrapped
       computation from S is exact.
   * - Da², Db²
     - u30
     - The product rule gives 32 bits, but a square is never negative and
       30,720² = 943,718,400 < 2^30.
   * - M
     - u31
     - The sum of two u30 values needs one more bit, and
       1,887,436,800 < 2^31.
   * - R
     - u31
     - ``shift`` LSBs (0 to 15) are dropped with convergent rounding. With
       shift 0 nothing is dropped, and with shift 1 or more R ≤ 943,718,400,
       so rounding never carries out of u31.
   * - bin
     - u32, saturates
     - Up to 4,095 metrics would need 31 + 12 = 43 bits. Saturation arithmetic
       at 2^32 - 1 keeps the bin in 32 bits.

R is rounded as the reference describes for convergent rounding. The first
dropped bit is added to the kept bits, and when the dropped bits are exactly
one half, the LSB of the result is forced to 0. With shift 2, M = 6, 10 and 14
(1.5, 2.5 and 3.5 units) give R = 2, 2 and 4, and M = 7 gives 2.

A bin that wrapped would rank a strong hypothesis below the noise, so bins
saturate at 2^32 - 1 and stay there for the rest of the dwell. The shift of a
schedule entry should keep the expected winner below saturation. At full scale
a bin saturates on its third metric at shift 0, while at shift 11 or more even
the longest dwell can't saturate (921,600 × 4,095 = 3,773,952,000). Saturated
bins are equal, and the tie rules of `Hackberry-ACQ interface`, section
Results, pick among them.

Dwells
------

A dwell opens at the first sample accepted after the sequencer has armed it,
and that sample is n = 0. The offset of sample n is k = n mod L. Metrics are
taken for 2L ≤ n < (2 + symbols)L, because the first metric needs S[n - 2L]
from the dwell itself. Bin k takes R[n] for every n in that window with
n mod L = k, so every bin receives exactly ``symbols`` metrics. The first
metric of each bin (2L ≤ n < 3L) overwrites the bin, so nothing from an earlier
dwell or from power-up reaches the peak search and the grid is never cleared.

Take L = 8 and symbols = 3. Samples 0 to 15 only fill the running sums.
Metrics are taken for n = 16 to 39, and bin 5, for example, gets n = 21
(overwriting), 29 and 37. The dwell is complete once sample 39 has been
accepted.

Tail drops and short dwells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upstream's end-of-dwell marker need not fall on a symbol boundary. Samples
after the last metric and before the marker are dropped and counted in
TAIL_DROPS, so every bin still has the same number of metrics. A marker that
arrives before the last metric's sample makes the dwell short. A short dwell
gives no result and starts no readout, it is counted in SHORT_DWELLS, and the
same dwell is armed again on the same bank. In the example above, a marker
after sample 30 ends a short dwell, and a marker after sample 44 ends a
complete dwell with five tail drops.

Banks and readout order
~~~~~~~~~~~~~~~~~~~~~~~

The grid holds two banks. Banks alternate between complete dwells, starting
with bank 0 after a reset. A closed bank is read out once its last grid write
has landed, and readouts run one at a time in the order of the dwells, each in
4L cycles of its own L. The sequencer arms a dwell only when the bank that it
will write has been read out. Samples that arrive in the gap are accepted at
the slot rate, dropped and counted in IDLE_DROPS, so the ingress never stalls a
stream that keeps to one sample every four cycles.

For example, an L = 120 dwell reads out in 480 cycles. If minimum L = 8 dwells
of one symbol follow it (24 samples, 96 cycles each), the first of them writes
the other bank during that readout. The second must wait until the L = 120
bank has been read, and its samples until then are dropped. A marker with no
open dwell is counted in STRAY_MARKERS and changes no bank. The bounds on
arming and readout times are in `Hackberry-ACQ interface`, section Dwells.

Placing a result in the sample stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The moment a dwell opens depends on readouts and refinement, and no port shows
it directly. So the ingress counts every accepted sample in SAMPLE_COUNT
(32 bits, wrapping), from the first sample after a reset, whether the sample
falls in a dwell or is dropped. The count of a dwell's n = 0 sample is its
start count, and the dwell's result packet carries it in words 6 and 7. The
winner's offset k then places the symbol boundaries in the stream. The samples
with count start + n, where n mod L = k, are the last samples of symbols.

For example, with start count 76,864, L = 24 and k = 5, symbols end at counts
76,869, 76,893, 76,917 and so on. A receiver that counts the same accepted
samples from the same reset can tie every result to its own stream. The
arithmetic is modulo 2^32, and at the full sample rate the count wraps about
every 125 s.

Correlator partition
--------------------

The partition ``acq_corr`` holds LANES hypothesis lanes (4 as planned), one
slot controller, the grid read-modify-write, the readout and four
RM_IHPSG13_1P_256x64_c2_bm_bist memories behind the wrapper
``acq_sram_256x64``. Hypothesis j of a dwell runs in partition j / 4, lane
j mod 4, so a dwell tests four times LANES hypotheses. LANES is the sizing
parameter. Trial synthesis may lower it to 3, which uses the same memories,
but five or six lanes would need a third memory of each kind, so it is not
raised.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - instance
     - contents
     - word
     - address
   * - u_dl0, u_dl1
     - S of both arms of lanes 0 and 1 (u_dl0) and lanes 2 and 3 (u_dl1)
     - 4 × s16
     - n mod 256
   * - u_gr0, u_gr1
     - bins of lanes 0 and 1 (u_gr0) and lanes 2 and 3 (u_gr1)
     - 2 × u32
     - {bank, k}

The delay line keeps the last 256 values of S, which is enough for S[n - 2L]
with 2L ≤ 240. A grid bank holds 128 offsets, enough for L ≤ 120.

Memory slots
~~~~~~~~~~~~

Samples arrive at most once in a slot of four cycles, and each sample owns one
slot in every memory. We number clock edges from the edge at which the ingress
accepts the sample (edge 0). The ingress accepts words only in slot cycle 0,
so edge e of every sample closes slot cycle e mod 4 of the top and of every
partition, whose slot counters run in step. An access at edge e means that the
memory latches its address and controls at that edge, and read data is
captured at the memory's pins at edge e + 1. The edges come from the stage
table below and move with it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - slot cycle
     - u_dl0, u_dl1
     - u_gr0, u_gr1
   * - 0
     - spare
     - spare
   * - 1
     - read S[n-L] of the sample accepted one slot earlier (edge 5)
     - write the bins of the sample accepted three slots earlier (edge 13)
   * - 2
     - read S[n-2L] of the same sample (edge 6)
     - read the bins of the sample accepted two slots earlier (edge 10)
   * - 3
     - write S[n] of the same sample (edge 7)
     - readout read of {bank, k}

Each memory sees at most one access a cycle, so single-port memories serve.
A delay-line write never meets a read of the same address, because S[n]
overwrites S[n - 256] while the oldest value read is S[n - 240].

The grid memory reads the bins of a sample at edge 10 and writes them back at
edge 13, as bin + R saturated at 2^32 - 1, or as R alone for the first metric
of the bin. Both lanes of a memory are updated in the same word. The next
metric for the same bin comes L ≥ 8 samples (32 cycles) later, so the
read-modify-write needs no forwarding. The next complete dwell writes the
other bank, and the repeat of a short dwell writes its first metric at least
2L samples (64 cycles) after it opens, long after the short dwell's last write.

Readout
~~~~~~~

A readout gives 4L words of 32 bits, one a cycle, in the order k = 0 to L - 1
and lanes 0 to 3 within each k. For each k the partition reads {bank, k} from
both grid memories in slot cycle 3 and sends the four bins in the next four
cycles, so the readout needs one of the two free grid cycles of each slot, and
it runs while the next dwell writes the other bank. When ``ro_start`` arrives,
the partition streams the oldest complete bank not yet read, once that bank's
last grid write has landed. That is CORR_LATENCY cycles (10) after the close
reached the partition's pins. The readout length comes from the L
latched with that bank, and a short close queues nothing.

Bank tags and dwell parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sample on the broadcast bus carries its own control: x, n mod 256, k,
its bank, and the metric-valid and first-metric flags (`Hackberry-ACQ
interface`, section Partition ports). Lane frequencies, L and shift are written
ahead of the dwell into shadow registers, and the open command copies them
into the lanes. From there they travel down the pipeline with each sample,
together with its bank. A sample of the previous dwell still in the pipeline
thus keeps its own L, shift and bank, which matters because the next dwell's
first sample can follow the previous dwell's last sample by two slots. Without
this, a dwell at shift 0 followed by one at shift 15 would have its last metric
shrunk 32,768 times and written into the next dwell's bank.

Memory read timing
~~~~~~~~~~~~~~~~~~

The memories' clock-to-output is 5.15 to 5.45 ns at the slow corner, against
a 7.27 ns period. Every read data bus is therefore captured by flip-flops at
the memory's pins with no logic in between. That leaves about 1.2 ns of slack
with the memory clocked level with the flip-flops (7.27 - 5.45 - 0.22 of
uncertainty, less about 0.4 ns for setup, a short wire and OCV).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The top takes 3 cycles (TOP_LATENCY in ``acq_pkg``) and the partition 10
(CORR_LATENCY), so a sample's grid write lands 13 cycles after the ingress
accepts it, within the 16 that the plan allows. Every broadcast copy has the
same number of stages, and every lane and partition has the same pipeline, so
the bins of all four partitions stay aligned. Assertions in the RTL check both
latencies: every accepted sample is on all four broadcast copies exactly 3
cycles later, and every metric sample at a partition's pins is written to both
grid memories exactly 10 cycles later, with no other grid write.

.. list-table:: Stages (from acq_ingress, acq_packet_decode, acq_broadcast, acq_lane, acq_slot_ctrl and acq_grid)
   :header-rows: 1
   :widths: 8 12 80

   * - edge
     - level
     - registered at this edge
   * - 0
     - top
     - ingress register
   * - 1
     - top
     - decode, rail select, n, k, bank and metric flags; SAMPLE_COUNT counts
       the sample
   * - 2
     - top
     - broadcast register, one copy per partition
   * - 3
     - partition
     - pin flip-flops (partition slot cycle 0)
   * - 4
     - partition
     - phase accumulator and running sums S[n], delay-line addresses
   * - 5
     - partition
     - delay-line read of S[n-L]
   * - 6
     - partition
     - S[n-L] captured at the memory pins, delay-line read of S[n-2L]
   * - 7
     - partition
     - S[n] - 2 S[n-L], S[n-2L] captured, delay-line write of S[n]
   * - 8
     - partition
     - \|D\| of both arms (D = S[n] - 2 S[n-L] + S[n-2L])
   * - 9
     - partition
     - partial products of both squares (\|D\| = 256 H + Lo)
   * - 10
     - partition
     - M = Da² + Db², grid read of {bank, k}
   * - 11
     - partition
     - R (the truncated value and the round-up bit), bins captured at the
       memory pins
   * - 12
     - partition
     - bin + R saturated at 2^32 - 1, or R alone for the first metric
   * - 13
     - partition
     - grid write

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - acq_ingress
     - valid/ready register slice that accepts one word per slot, counts
       samples (SAMPLE_COUNT) and drops samples outside a dwell
   * - acq_packet_decode
     - configuration packets into register reads and writes, markers and
       samples to the sequencer, and holds one read behind a waiting reply
   * - acq_regs
     - control, dwell parameters, status counters and windows onto both top
       memories
   * - acq_sequencer
     - runs the schedule, computes the lane frequencies, opens and closes
       dwells and alternates banks
   * - acq_broadcast
     - four equal-latency copies of the partition bus
   * - acq_peak
     - starts readouts, reads the four closed banks in parallel and keeps the
       best bin of each hypothesis and the overall best
   * - acq_refine
     - alias tests against the candidate list, threshold, candidate writes,
       the next dwell's plan and the result packet
   * - acq_egress
     - status word, read replies and result packets onto the egress link
   * - acq_sram_256x32
     - wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist, used for the schedule
       (u_sched) and the candidate list (u_cand)
   * - acq_clock_gate, acq_reset_sync
     - wrappers of sg13g2_slgcp_1 and of the reset synchronizer

Sequencer
~~~~~~~~~

The sequencer runs the schedule of `Hackberry-ACQ interface`, section
Schedule. For each entry it reads the two schedule words, skips an entry whose
L is outside 8 to 120 or whose symbols is 0, and computes the 16 lane
frequencies base + j·step with one adder, one a cycle. It writes them, with L
and shift, into the partitions' shadow registers over the broadcast bus in the
slot cycles that carry no sample, so a dwell can be loaded while the previous
one runs. It then arms the dwell and sends the open command ahead of the first
sample.

While a dwell is open the sequencer keeps n, k and the symbol count in
counters, sets the metric flags of each sample and drops the tail. On the
marker it sends a complete or short close, and it moves to the other bank
after a complete one. With refinement off the next entry is loaded when the
current dwell opens, so it is armed in the marker's slot when that load has
ended and its bank is free. With refinement on the next dwell depends on the
result and is armed after it.

Peak search
~~~~~~~~~~~

The peak search raises ``ro_start`` at all four partitions and takes the four
streams in parallel, four bins a cycle. For each hypothesis it keeps the
largest bin with a strict comparison, so that among equal bins the lowest
offset stays. After the last word it compares the 16 hypothesis bests in order
0 to 15, again strictly, so ties go to the lowest hypothesis, and the winner
goes to the refinement controller. HYP_ENERGY and HYP_BIN are a copy of the
bests, taken two cycles after the last word is captured. The host reads the
copy and the search reads the bests, so register reads never delay the search
or the result.

Refinement
~~~~~~~~~~

The refinement controller first normalizes the winner's energy, so that
dwells of different L, shift and symbols can be compared. The peak search
sums every bin of the grid as it streams past (T, 43 bits), and the controller
forms 16 L E - T and symbols L^3 with shift-and-add multiplies, brings both
to a leading one, and divides them bit by bit into a 25-bit mantissa. The
exponent is the difference of the two shifts plus shift - 4.

It then reads the candidate list, two words per candidate, and tests the
winner for third-harmonic and half-rate aliases on normalized energies and
against the threshold on the raw energy. It writes or overwrites the winner's
candidate entry with the normalized energy, and decides whether the next dwell
refines the winner (a quarter of the step, the winner at hypothesis 8) or goes
on with the schedule. The rules are in `Hackberry-ACQ interface`, section
Results. The normalization takes 66 cycles and the scan about two cycles per
candidate, and an accepted winner passes two candidate-write states before
its result, which a rejected one skips. The result packet's first word is
offered on the egress at most 2 × CAND_COUNT + 94 cycles after the top
captures the readout's last word, 2 fewer for a rejected winner, plus a
cycle for each host access to a top memory in that time, and later by a read
reply sent ahead of it or an egress held by out_ready.

The half-rate test looks both ways, because the schedule may run the alias's
L before the true one. With a true symbol of 20 samples, a dwell at L = 40
normalizes to about half of the L = 20 dwell's value, so whichever of the two
comes second is rejected if it is the alias and accepted if it is the true
rate. The noise floor is removed first because noise alone normalizes to
about 2σ²/L, which favours the shorter L at low SNR.

REFINE_TOL bit 31 switches the half-rate test off, so that a host running
dwells shorter than the specified 100 symbols can keep both rates (see A
change of function in metal only: ECO 2, release 1.4).

Egress
~~~~~~

After every reset the egress sends the status word first, so the receiver can
find the next packet boundary. It holds one read reply and one result packet.
A waiting reply goes first at a packet boundary, and a result that finds
another result still being sent is dropped whole and counted. A read behind
a waiting reply is held in the decoder (one address register and a valid
flag) and issued once the reply's last word has been taken. A third read,
which finds a reply waiting and a read held, is dropped and counted in
READ_DROPS, and STATUS bit 21 shows it. The held read never stalls the
ingress, so samples, writes and end-of-dwell words pass it. A write and a
held read that are due in the same cycle share the decoder's address
register, so the write goes first and the read follows a cycle later. The ingress never stalls for the egress, since samples come at the
slot rate and a stall of even a few slots could never be caught up. The order is given in
`Hackberry-ACQ interface`, section Egress order.

Clocking, reset and test
------------------------

Clock tree
~~~~~~~~~~

There is one clock, ``clk``, at 137.5 MHz in function and 25 MHz in scan
shift, with no asynchronous domain. The partition's clock pin is a sink of the
top's tree. The top's trunk runs along the north channel with strong buffers
at wide spacing and reaches the four partition clock pins at the same time, so
the inner partitions are given the delay that the outer ones spend on their
extra distance. Each partition's own tree reaches its flip-flops and memory
clock pins, and the top's own flip-flops are balanced to the partitions'
internal latency. Memory clock pins are balanced with the flip-flops and are
not tapped early.

Skew is counted over every flip-flop and memory clock pin of the flat design,
from propagated arrivals at each corner. Its limit of 0.6 ns is shared out as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - share
     - skew
     - covers
   * - inside a partition
     - 0.30 ns
     - gated and free branches, memory clock pins
   * - between the top and the four instances
     - 0.15 ns
     - top flip-flops against partition sinks, near against far instances
   * - margin
     - 0.15 ns
     - the abstract against flat extraction, corners

Insertion is planned near 3 ns against its 5.1 ns limit, and the limit is not
what sets it. With 5% OCV on the branches of the launch and capture trees that
are not shared, a path between two partitions can lose about 10% of the
insertion, 0.3 ns at 3 ns but 0.51 ns at 5.1 ns. The spread between near and
far partitions also grows with insertion.

Because memory clock pins are balanced with the flip-flops, memory input hold
at the slow corner (up to 1.05 ns) is met with delay cells, and the read path
keeps its 1.2 ns of slack. The hold-buffer budget below counts them.

Clock gates
~~~~~~~~~~~

Every register bank with an enable is behind ``acq_clock_gate``, a wrapper of
sg13g2_slgcp_1, with ``scan_en`` on its test enable. Registers on port paths
are never gated, at either level, and hold their value with a mux on D
instead. Sign-off's port-skew check holds them within 300 ps of the mean clock
arrival, and a gated branch arrives about 0.45 ns early. Port-path registers
are the ingress and egress registers of the top, the broadcast copies' output
flip-flops and readout capture flip-flops in the top, and the pin flip-flops
of the partition.

The held read's address (``held_addr``, 10 bits) is the one other bank that
holds its value with a mux on D. It came with release 1.1 as an ECO on the
routed top, where a gate would have added a new gated branch to the routed
clock tree, while its flops join existing leaves as they are.

Reset
~~~~~

``rst_n`` may be asserted and released at any time. The reset synchronizer
in the top, ``acq_reset_sync``, has two outputs. The clocked reset asserts on
the second rising edge after ``rst_n`` falls and releases on the second
rising edge after ``rst_n`` rises, and it resets the top's own logic. The
port reset asserts with ``rst_n`` and releases with the clocked reset. It
clears ``in_ready`` and ``out_valid``, so no port accepts or offers a word
from the moment ``rst_n`` falls, and, through their ``rst_n`` pins, all four
partitions, whose grid memories hold nothing that outlives a reset. The whole
engine leaves reset on one edge, so all slot counters start together. The
partitions take the port reset rather than the clocked one because they must
be in reset from power-up on: the clocked reset asserts only after two edges,
and a partition's assertions fail on its power-up state in those cycles.

The synchronizer holds two chains of two flops, and in each the first flop
feeds only the second.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - chain
     - flops
     - function
   * - engine
     - ``stages[0]``, ``stages[1]``
     - rising edge, no clear. ``stages[0]`` takes
       ``rst_n && (seen || !stages[1])``, and ``stages[1]`` is the clocked
       reset and the memories' enable gate.
   * - port
     - ``seen_fall``, ``seen``
     - cleared by ``rst_n``. ``seen_fall`` takes ``!stages[1]`` on the
       falling edge, and ``seen`` takes ``seen || seen_fall`` on the rising
       edge, so it holds once set. The port reset is
       ``seen && stages[1]``.

The port chain records that the engine has been in reset since ``rst_n``
last fell. A pulse of ``rst_n`` that falls and rises between two edges
clears it, and the engine's first stage then takes the reset from it until
the engine has been in reset, so the engine is reset once and the port
reset releases with it. After a long reset ``seen_fall`` takes the release
on a falling edge, half a cycle before ``stages[0]`` samples ``rst_n`` on
the rising edge, so ``seen`` is high by the edge at which ``stages[1]``
rises and the port never leaves reset after the engine, whatever either
first flop resolves to when ``rst_n`` rises near an edge. A pulse in the
last cycle before the engine leaves a reset either ends with that reset or
lengthens it by up to four cycles, with the port reset held throughout.

Both edges of the clocked reset are timed paths (recovery and removal)
across both levels. The partition's ``rst_n``, ``scan_en`` and ``test_mode``
pins feed buffer trees directly and are the only inputs besides ``clk`` that
have no pin flip-flop. In test mode the tester drives ``rst_n`` past the
synchronizer to every reset pin.

Because the clocked reset asserts on a clock edge, the flops in front of the
two top memories hold through that edge, so an access at it completes at its
own address. Their clears then reach the memories' inputs a few nanoseconds
later, too late for the next edge, so both memories' enables are gated with
``stages[1]`` itself, on a plain timed path, which holds them low from the
next edge until the engine leaves reset. No access is therefore made from a
half-cleared address or word. A write packet whose last data word was taken
before ``rst_n`` fell may still complete in the two cycles before the
clocked reset, and a word offered on the ingress as ``rst_n`` falls is taken
whole or not at all: ``in_ready`` enters the clocked logic only through the
ingress's word valid flag, while the word itself is taken on the slot count.
The own checks ``make reset-assertion`` and ``make reset-timing`` hold the
top's netlist and its routed timing to these rules.

There is one clock domain, so a reset always resets the whole engine. While
the clocked reset is asserted ``bc_valid`` and ``ro_valid`` are low as well,
so no port accepts or offers a transfer while the logic behind it is in
reset. A reset abandons the open dwell, the readout, the
refinement and the packets in progress, and the memories keep their contents
(`Hackberry-ACQ interface`, section Reset in mid-traffic).

Scan
~~~~

Full scan uses four chains at each level, shifted at 25 MHz. The chain ports
are declared in the RTL and tied off there, and the chains are stitched by
placement after the first global placement. Top chain i runs from
``scan_in[i]`` on the west edge through u_corr0, u_corr1, the top's own
segment, u_corr2 and u_corr3 to ``scan_out[i]`` on the east edge. Wherever a
chain passes from one tree to another, a lockup latch (sg13g2_dllrq_1 with its
reset tied off) is placed at the top, which makes four per chain and sixteen
in all. The one flop on the falling edge, the reset synchronizer's
``seen_fall``, sits inside the top's run of own flops, between two flops on
the rising edge: it takes each bit half a shift cycle after the flop ahead
of it and adds no shift cycle. The memories are not in the chains, and their
wrappers hold the memory enable low while ``scan_en`` is high, so that
shifting writes nothing.

Floorplan
---------

Die and partition outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition outline is sized on its routed area at RTL freeze (see RTL
freeze below): 265,621 um² of standard cells and four memories of 784.48 by
118.78 um, 372,720 um² together. At 52% utilization, counted as cells and
macros over the core, the core needs (265,621 + 372,720) / 0.52 =
1,227,579 um². The core is 1,071.84 by 1,145.34 um (2,233 sites and 303
rows, 1,227,621 um²). A ring of 0.96 um at the sides and one row at the
bottom and the top give a die of 1,073.76 by 1,152.90 um (1,237,938 um²).
Once routed, the partition's cells take 268,012 um², or 52.2%.

The die is a 4:1 strip, derived from the partition's abstract in the
floorplan script. Its height is one row, the partition, a north channel of
79.38 um and one row, 1,239.84 um, so its width is 4,959.36 um. Across it lie
19.2 um of edge at each end, the four partitions, two plain channels of
30 um, and the top's column, which takes what is left, 565.92 um. The die is
6,148,813 um². From west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - region
     - width
     - note
   * - edge
     - 19.2 um
     - scan inputs
   * - u_corr0
     - 1,073.76 um
     -
   * - plain channel
     - 30 um
     -
   * - u_corr1
     - 1,073.76 um
     -
   * - top column
     - 565.92 um
     - ingress above, egress below
   * - u_corr2
     - 1,073.76 um
     - mirrored
   * - plain channel
     - 30 um
     -
   * - u_corr3
     - 1,073.76 um
     - mirrored
   * - edge
     - 19.2 um
     - scan outputs

u_corr2 and u_corr3 are mirrored about the vertical axis, so that every
partition's pin group faces the column and one abstract serves all four.

The column is as wide as a top memory (416.64 um) with about 75 um on each
side. At the partition's mean cell size (about 16.7 um²) the top's 13,000
cells take about 260,000 um² after growth, and with the two memories
(99,000 um²) they fill the column (566 by about 1,200 um) to about 53%. The
broadcast copies and the lockup latches sit in the north channel by the
partition pin groups, outside the column, and trial synthesis gives the real
figure. In the column the ingress, decode, sequencer and peak search lie to
the north, where the buses arrive, the two memories in the middle, and the
refinement controller and the egress to the south.

Channels
~~~~~~~~

A top-level channel of at least 70 um runs along the north edge above the
partitions. It carries the broadcast and readout buses, the scan links and the
clock trunk. At its busiest cut, beside the column, it carries the buses of two partitions
(70 signals each), the scan links and the trunk, about 150 to 165 wires,
against 333 horizontal tracks (Metal3 and Metal5 at 0.42 um over 70 um). The
longest boundary wire runs about 1.45 mm from the column to an outer
partition's pin group. With the kit's Metal3 values (about 1.5 ohm and 0.18 fF
per um) its RC delay is about 0.3 ns, so a boundary path is short next to the
period. The channels between u_corr0 and u_corr1 and between u_corr2 and
u_corr3 are plain 30 um channels.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The four memories (pins on one long edge) stack against the edge away from the
pin group, from the south: u_gr0, u_gr1, u_dl0, u_dl1. In each facing pair
the lower memory is mirrored so that its pins face up, and the upper one is
upright with its pins facing down, into an 80 um channel that holds the
capture flip-flops and write muxes. A 20 um gap separates the backs of the two
pairs, and every memory has an 8 um halo. The stack rises about
4 × 118.78 + 2 × 80 + 20 = 655 um from the south edge. Above it the lanes
fill the width between the north pin group and the delay-line pair, and a
strip about 310 um wide beside the stack carries the grid pipeline and the
readout up to the pins. The grid pair lies nearest the south edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - edge
     - pins
     - ports
   * - top, north middle
     - 22
     - clk, rst_n, in_valid, in_ready, in_type, in_data
   * - top, south middle
     - 20
     - out_valid, out_ready, out_type, out_data
   * - top, west
     - 6
     - scan_en, test_mode, scan_in
   * - top, east
     - 4
     - scan_out
   * - partition, north edge
     - 79
     - every port, between 740 and 1,095 um from the west corner of the
       unmirrored abstract

Power grid
~~~~~~~~~~

The partition's grid has Metal5 stripes, which cross the memories' Metal4
supply pins, and TopMetal1 stripes, and its supply pins are on TopMetal1. The
top uses TopMetal1 and TopMetal2, and only TopMetal2 over the partitions,
joined to their TopMetal1 pins. Signals stay on Metal1 to Metal5 at both
levels. The static IR drop limit is 3% per rail, and a cell in a partition
sees the top's drop and the partition's in series, so the limit is shared as
2.0% in the partition and 1.0% in the top (24 mV and 12 mV of 1.2 V). The
partition takes the larger share because its current crosses the thin lower
layers to every cell, while the top's TopMetal2 carries it a short way to the
partition pins.

Budgets
-------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - ports
     - budget
     - derivation
   * - in_valid, in_type, in_data
     - input delay 2.9 ns
     - 40% of 7.27 ns, the carrier loop abuts
   * - in_ready
     - output delay 2.9 ns
     - as above
   * - out_valid, out_type, out_data
     - output delay 3.3 ns
     - 45% (3.27 ns), the synchronizer's inputs are farther in
   * - out_ready
     - input delay 3.3 ns
     - as above
   * - scan ports, and every port in shift
     - 40% of the period
     -
   * - drive and load
     - sg13g2_buf_4, 10 fF
     - 20 fF at the egress, minimum delays 0 ns

Port delays count from the mean clock arrival at the port registers, so the
insertion delay cancels. Every top port is registered, which leaves
7.27 - 0.22 - 2.9 = 4.15 ns at the ingress and 3.75 ns at the egress for the
pin buffer, the wire to the middle of the edge and the register. The 150 MHz
grade keeps these shares of its shorter period (see Speed grade of 150 MHz
below).

Every partition input goes to a flip-flop at its pin and every output comes
from one, so the partition's share of a boundary path is a pin buffer and a
short wire. The top's share is the launching flip-flop, the channel wire (up
to 1.45 mm) and the skew between levels. The partition's constraints give the
top the larger share and are sized for an outer instance, so the one abstract
holds in all four placed contexts. Flat timing across both levels with
extracted parasitics confirms this at the slow and fast corners.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - budget
   * - ingress acceptance to the partition pins
     - 3 cycles in every copy
   * - partition pins to the grid write
     - at most 13 cycles, equal in all instances (10 in the RTL)
   * - ingress acceptance to the grid write
     - at most 16 cycles (13 in the RTL)
   * - grid read-modify-write
     - inside one four-cycle window: read at edge 10, write at edge 13, and
       the next sample's read at edge 14
   * - sample throughput
     - one every 4 cycles, FIGURE sample_cycles at most 4.0 in the workload
       run

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of the standard-cell area at each level,
memory input delay cells included. A memory input needs up to 1.05 ns of hold
at the slow corner, and a flip-flop's clock-to-output with a short wire gives
about 0.4 ns of it. One or two sg13g2_dlygate4sd3_1 (16.3 um², about 0.7 ns at
the slow corner) on each of about 290 address, data and enable inputs per
partition come to about 7,500 um², or 3% of the partition's 250,000 um². That
leaves 7% for scan shift and the boundary paths.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - cells
     - memories
   * - acq_corr, each
     - about 15,000
     - 4 of 256x64
   * - hackberry_acq, own logic
     - about 13,000
     - 2 of 256x32
   * - whole engine
     - about 73,000
     - 18

The locked sign-off limits plan 30,000 cells per partition and 26,000 in the
top, twice these estimates. The outline joins the limits at RTL freeze, from the
measured areas.

RTL freeze
----------

The RTL was frozen at commit bb7d751, once both levels had been routed and
signed off on it and the bench had reached the coverage and mutant bars. From
then on an RTL change needs a reason from a report, a review or a failing
test, given in its commit. The areas measured on the routed levels of the
second full pass, for the outline to join the limits, are these.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - die
     - standard cells
     - memories
   * - acq_corr
     - 1,103.04 x 1,175.58 um
     - 265,621 um², 16,452 cells
     - 4 x 93,180 um² (784.48 x 118.78 um)
   * - hackberry_acq, own logic
     - 5,050.08 x 1,262.52 um
     - 330,350 um², 17,359 cells
     - 2 x 49,488 um² (416.64 x 118.78 um)

Changes after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was handed off, so later changes are made as ECOs on its routed
top. The frozen RTL, bench, model and scripts stay as they are, and ``make
RELEASE=1.0 signoff`` still rebuilds and signs off the 1.0 database. Each
change is a set of patches in ``eco/``, which make applies to a copy of
``rtl``, ``tb``, ``model`` and ``tests`` in ``build/eco1/src``. The patched
copy is synthesized with the same script, and an ECO script edits the routed
1.0 top. The partitions are not touched.

The ECO script works from a netlist delta. ``flow/eco_netlist.py`` pairs the
registers, memories, partitions and ports of the released and the patched
synthesis by name, compares the function of every sink between them by
simulation, and lists the sinks that are new or changed. Their cones come from
the patched netlist, cut where a net of the released netlist that still exists
in the routed database has the same function. ``flow/eco.tcl`` adds these
cells to the routed database with every released cell locked, removes the
released logic that they replace, joins new flip-flops to the clock tree and
to a scan chain as scan flip-flops, and repairs only the new cells.
``flow/eco_route.tcl`` routes the touched nets again, and the last stage fills
the rows as in 1.0. Sign-off's configuration ``signoff/hackberry_acq_eco1.toml``
includes the same limits, holds the layout to the 1.0 database in its
``[frozen]`` table and sets the ECO's own targets.

ECO 1 (release 1.1) holds a register read behind a waiting reply (`Hackberry-ACQ
interface`, section Register reads). It adds 11 flip-flops (``held_valid`` and
``held_addr``) and their next-state logic to ``acq_packet_decode``, and changes
the next-state logic of ``reg_read``, ``reg_addr`` and ``read_drop``.

Speed grade of 150 MHz
----------------------

Release 1.2 is a second speed grade of the same engine, clocked at 150 MHz
(6.6667 ns). Release 1.1 stays as it was signed off, at 137.5 MHz
(7.2727 ns). The engine still takes one sample every four cycles, which gives
37.5 Msps at 150 MHz, and scan shift stays at 25 MHz (40 ns).

The grade is the same design in the same chip. Its function is that of
release 1.1, the held read included, and its ports keep within every bound
and window of `Hackberry-ACQ interface`. No cycle count, reply bound, drop
rule, reset release edge or slot rule changes. The floorplan is the chip's,
with the same strip and partition outlines, the same four placements and
mirroring, the same pin edges and memories, and LANES = 4.

Targets
~~~~~~~

The grade's targets are listed beside those of release 1.1. Where the two
grades share a target, the 137.5 MHz column says so.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - target
     - 150 MHz
     - 137.5 MHz
   * - functional clock
     - 6.6667 ns
     - 7.2727 ns
   * - scan shift clock
     - 40 ns (25 MHz)
     - the same
   * - uncertainty and OCV
     - 0.22 ns setup, 0.05 ns hold, 5% OCV
     - the same
   * - ingress (in_valid, in_type and in_data input delay, in_ready output
       delay)
     - 2.6667 ns, 40% of the period
     - 2.9 ns
   * - egress (out_valid, out_type and out_data output delay, out_ready input
       delay)
     - 3.0 ns, 45% of the period
     - 3.3 ns
   * - scan ports
     - 40% of the period
     - the same
   * - drive and load
     - sg13g2_buf_4, 10 fF, 20 fF at the egress
     - the same
   * - partition boundary, the top's share
     - 4.0 ns, 60% of the period
     - 4.3636 ns
   * - die area
     - at most 1,240,000 um² (partition) and 6,150,000 um² (top), the 1.x
       outlines
     - the same
   * - strip and channels
     - 4:1, channels at most 30 um
     - the same
   * - utilization
     - 52% in the partition
     - the same
   * - latency to the grid
     - at most 16 cycles, equal in all four copies, with an RTL assertion in
       each
     - the same
   * - grid read-modify-write
     - inside the four-cycle slot
     - the same
   * - clock insertion
     - at most 5.1 ns at both levels
     - the same
   * - skew
     - at most 0.6 ns flat
     - the same
   * - hold buffers
     - under 10% of the cell area at each level
     - the same
   * - static IR drop
     - 2.0% in the partition, 1.0% in the top
     - the same
   * - throughput
     - FIGURE sample_cycles at most 4.0 in the workload run (37.5 Msps)
     - the same (34.375 Msps)
   * - sign-off
     - SIGNOFF PASS of ``signoff/acq_corr_150.toml`` and
       ``signoff/hackberry_acq_150.toml``
     - SIGNOFF PASS of release 1.1's configurations
   * - flat timing
     - both levels, functional and shift modes, with sign-off's parasitics
     - the same
   * - own checks
     - all pass
     - the same

The ingress and egress keep their shares of the period, and their budgets
still count from the mean clock arrival at the port registers. At 6.6667 ns
this leaves 6.6667 - 0.22 - 2.6667 = 3.78 ns at the ingress and 3.45 ns at
the egress for the pin buffer, the wire to the middle of the edge and the
register, against 4.15 and 3.75 ns at 137.5 MHz.

The partition's boundary budget also stays a share of the period. The top
takes 60% (4.0 ns) and the partition 40% less the setup uncertainty, about
2.45 ns. The top's side of a boundary path needs about 1.45 ns in an outer
copy and the partition's side about 0.4 ns, so both keep about 2 ns of margin
and one abstract still serves all four copies. The scan_in and scan_out
budgets still give the top 75%. The minimum budgets of the broadcast and
readout pins are kept from 1.x, so inputs may change 0.1 ns before the mean
clock arrival and outputs hold 0.25 ns past it. The port-budget check tests
them against the clock arrivals measured in the four placed contexts of the
grade.

The memory read path has the least room inside the partition. Its capture
flip-flops stay at the memory pins, and with the memories' clock-to-output of
up to 5.45 ns it keeps about 6.67 - 5.45 - 0.22 - 0.4 = 0.6 ns, half of its
slack at 137.5 MHz. The routed partition of the grade reads +0.48 ns there at
the slow corner with sign-off's extraction.

Building the grade
~~~~~~~~~~~~~~~~~~

Make builds and judges the grade when it is given ``RELEASE=1.2``, for
example ``make signoff RELEASE=1.2`` for both levels to GDS, the whole
sign-off run of each, the own checks and the hand-off. Both levels are built
in ``build/g150``. Their sources are a copy of release 1.1's, made in
``build/g150/src`` from ``rtl``, ``tb``, ``model`` and ``tests`` with the
patches of ``eco/read_hold`` applied. Unlike release 1.1, the grade's top is
synthesized and laid out in full from that copy rather than patched as an ECO
on the routed 1.0 top. The define ``ACQ_GRADE_150`` is given to synthesis,
the equivalence check and the simulator, and the grade's design files list
it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - files
     - contents
   * - ``designs/acq_corr_150.json``, ``designs/hackberry_acq_150.json``
     - the copied sources, the define and the bench runs of each level
   * - ``constraints/acq_corr_150.sdc``, ``constraints/hackberry_acq_150.sdc``
       and their ``_func`` and ``_shift`` mode files
     - the 137.5 MHz constraints with the grade's period, and at the top the
       grade's port budgets
   * - ``flow/settings/acq_corr_150.tcl``,
       ``flow/settings/hackberry_acq_150.tcl``
     - the grade's flow settings, read after each level's own
   * - ``signoff/acq_corr_150.toml``, ``signoff/hackberry_acq_150.toml``
     - sign-off configurations, each including the locked limits file of the
       same name with ``.limits.toml``

Without ``RELEASE=1.2`` none of these files is read. The 1.0 and 1.1 netlists
and layouts were rebuilt after the grade was added and are the same as
before, byte for byte. The grade's hand-off has its own folder,
``build/g150/handoff``, made by ``make signoff RELEASE=1.2`` or ``make
RELEASE=1.2 handoff``.

For the run records, ``make RELEASE=1.2 acq_corr-path-classes`` (and
``hackberry_acq-path-classes``) reports the setup slack of each path class
after placement and after global route. The classes are reset recovery, top
ports, partition ports, broadcast bus, readout bus, memory, scan and internal
paths, and the report gives the failing endpoints, the endpoints under 0.2 ns
and the worst path of each.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is not changed. The define selects no RTL difference, because no path
class failed that an RTL change could fix better than the layout flow. The
top's latency stays 3 cycles and the partition's 10, 13 in all to the grid.
The slot schedule, the partition's sample phase and the reset release edge
are those of release 1.1.

Both levels were first laid out with the grade's constraints and the 1.1
flow settings. In these first layouts of the grade the top met setup and hold
at sign-off (table below). At global route its least setup slack had been
+0.114 ns, on reset recovery, with 42 endpoints under 0.2 ns. The partition
missed at sign-off by -0.029 ns on 2 of its 4,335 endpoints. Both lie on the
round shift from ``u_slot_ctrl.tag[7]`` to lane 2's rounded register, where
two small gates drive 150 and 175 fF of wire. The flow had seen +0.157 ns on
that path. Sign-off extracts the slow corner with 12% more capacitance than
the flow's nominal rules, and on a path with this much wire that moves the
slack by more than the flow's setup margin of 0.3 ns.

The grade therefore raises the partition's setup margin from 0.3 to 0.45 ns
(``flow/settings/acq_corr_150.tcl``). The top, laid out again on the new
partition's views with its 1.1 margin of 0.05 ns, met at sign-off by
+0.095 ns but missed flat timing by -0.042 ns, on the path from
``u_cand.read_data`` to ``u_refine.not_weaker``, where a buf_1, an inv_1 and
an o21ai_1 each drive 75 to 93 fF. The top's setup margin in the grade is
therefore 0.3 ns (``flow/settings/hackberry_acq_150.tcl``), as the partition's
was at 137.5 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - level
     - flow settings
     - setup at sign-off
     - hold at sign-off
   * - hackberry_acq
     - 1.1, first layout of the grade
     - +0.442 ns
     - +0.087 ns
   * - acq_corr
     - 1.1 (setup margin 0.3 ns), first layout of the grade
     - -0.029 ns, 2 endpoints
     - +0.081 ns
   * - acq_corr
     - the grade's (setup margin 0.45 ns), commit 1d0fe11
     - +0.253 ns
     - +0.079 ns
   * - hackberry_acq
     - 1.1 (setup margin 0.05 ns), on the partition of 1d0fe11
     - +0.095 ns, flat -0.042 ns
     - +0.065 ns
   * - hackberry_acq
     - the grade's (setup margin 0.3 ns), commit fc682a2
     - +0.257 ns, flat +0.123 ns
     - +0.054 ns

The figures come from sign-off's timing group and the flat-timing check; the
whole sign-off runs of the grade are in the run record (runs, 150 MHz grade
closure). Only the period and the port budgets change in the constraints,
as described under Targets above. The floorplan, power grid, clock tree,
memories and scan are those of release 1.1.

Why no register stage was added
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan for the grade foresaw two RTL changes in case the top's long paths
missed at 6.6667 ns, a register stage on the partition buses and a copied
stage of the reset synchronizer. They did not miss. The top met at sign-off
in its first layout, and the one miss was a wire-loaded path inside the
partition, which a larger setup margin in the flow closed without touching
the latency or the slot schedule, as a larger margin at the top closed the
flat-timing miss of its second layout. Neither stage was added, and the grade
keeps the cycle counts of release 1.1. The define is kept, so that a
later change for the grade alone can be selected without touching 1.0 and
1.1.

Spare cells: the metal-only bases of release 1.3
------------------------------------------------

Release 1.3 is the base of both grades for later changes in metal only. Each
grade's top was laid out again in full from the 1.1 RTL with a pool of spare
cells, under the grade's targets, outline, floorplan and function. The
137.5 MHz base replaces the ECO'd 1.0 top of release 1.1 as that grade's
hand-off, and the 150 MHz base replaces release 1.2's top. The function is
that of release 1.1, the held read included, and the RTL is not changed. Both
bases are built from the patched sources that release 1.2 is built from, the
frozen RTL with the patches of ``eco/read_hold``. The 137.5 MHz base takes
the synthesis of that copy in ``build/eco1`` from which ECO 1 was made, and
the 150 MHz base takes the grade's synthesis of release 1.2 in
``build/g150``.

The partition has no spares. Each base uses its grade's released partition
byte for byte, with its abstract and budgets: the 1.0 partition at 137.5 MHz
(GDS digest 788ea6f6c5eba36d) and the 1.2 partition at 150 MHz
(cf2645e253e1d6f7). The partition holds the 52% utilization of this
specification in its fixed outline (see Die and partition outline), and
spares would push it past that figure. A change inside the partition is
therefore a new partition base in all layers, signed off in its four placed
contexts.

The spare pool
~~~~~~~~~~~~~~

Spares sit in seven regions, next to the logic that a later change is most
likely to touch. Three regions lie in the top's column, and four lie in the
north channel, one over each partition, beside its broadcast copies and its
readout capture.

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 10 10 10

   * - region
     - anchors
     - clusters
     - gates
     - flops
     - diodes
   * - north
     - the flops of the ingress, decoder, sequencer and peak search
       (``u_ingress``, ``u_decode``, ``u_sequencer``, ``u_peak``)
     - 8
     - 112
     - 12
     - 8
   * - memories
     - the channel between the two memories' facing pin edges
     - 8
     - 112
     - 12
     - 8
   * - south
     - the flops of the refinement controller and egress (``u_refine``,
       ``u_egress``)
     - 8
     - 112
     - 12
     - 8
   * - channel0 to channel3
     - the top's flops that drive the partition's inputs (broadcast copies)
       and that capture its outputs (readout capture)
     - 2 each
     - 28 each
     - 3 each
     - 69 each

Each column region must take a change of ECO 1's size on its own, which was
11 flops and 83 gates in the decoder. In metal alone a gate can only be made
from spares that already exist, either of the same function, or one spare with
unused inputs tied (a NAND2 from an O21AI, an AND2 from a mux), or a small
network of spares (an OR4 from two NOR2s and a NAND2). With these
substitutions ECO 1 needed at least 100 spare gates from a mix of 12 gates a
cluster, 96 in a region, so it did not fit. Each cluster therefore holds 14
gates, with a second NOR2 and a NOR3 or NAND3, and then ECO 1 needs at least
94 of a region's 112 gates. Each north-channel region holds about a quarter of
a column region, two clusters with 28 gates and 3 flops. The pool comes to
448 gates and 48 flops, with 176 tie cells and 300 diodes, 972 cells in all.
Their area is about 10,300 um² (4,355 um² of gates, 3,048 um² of flops,
1,277 um² of ties and 1,633 um² of diodes), about 3% of the top's cell area.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - cell
     - a cluster
     - note
   * - sg13g2_a22oi_1, inv_1, nand2_1, nor2_1
     - 2 each
     -
   * - sg13g2_a21oi_1, o21ai_1, mux2_1, buf_4
     - 1 each
     -
   * - sg13g2_xor2_1 and nor3_1, or sg13g2_xnor2_1 and nand3_1
     - 1 each
     - the two pairs in turn
   * - sg13g2_sdfrbpq_1
     - 2 or 1
     - in turn, 12 a column region
   * - sg13g2_tiehi, sg13g2_tielo
     - 5 or 6
     - at most 8 inputs each
   * - sg13g2_antennanp
     - 1, or one a tied input
     - the latter in the north channel

The gates follow the top's six commonest cells (a22oi, inv, nand2, o21ai,
nor2 and a21oi) and ECO 1's, and the buffer of drive 4 is there for a new
long net. The report of each base maps ECO 1 onto the spares of each column
region. On both bases the allocation takes 99 of the north region's 112 gates
and 11 of its 12 flops.

How the spares are placed
~~~~~~~~~~~~~~~~~~~~~~~~~

Spares are placed by a stage of their own, ``flow/spares.tcl`` with the
settings of ``flow/settings/spare_pool.tcl``, after global placement and
before the scan stitch and the clock tree. Global placement has by then put
the top's logic where it will stay, so the anchors can be found there, and the
stitch and the tree builder that follow take the spare flops like any other
register.

The anchors are found by query on the placed database, not by coordinates,
so that they follow the logic if the placement changes. A module region
anchors at the median place of each module's flops, the modules taken in
turn, with the clusters spread 40 um round each anchor. The memory region
spreads its clusters evenly along the channel between the two memories,
whose pins face each other. A north-channel region traces the partition's
input pins back through buffers to the flops that drive them and its output
pins forward to the flops that capture them. One cluster goes to the median
of each set, held over its partition and north of the pin band.

Each cluster is laid out in rows 36 um wide round its anchor, widest cells
first, and detailed placement then makes the rows legal. No spare ended more
than 34.5 um from its anchor at 137.5 MHz, or 30.6 um at 150 MHz.

Every gate input goes to a tie cell of its own cluster. Inputs of NOR2, NOR3
and O21AI cells go to a tie-high and all others to a tie-low, so that every
cluster has both values at hand for a later change. A tie cell drives at most
eight inputs, the library's fanout limit, so a cluster has five or six. Gate
outputs are left open. The antenna diodes are left unconnected. A column
cluster has one, and a north-channel cluster has one for each of its tied
inputs, since a partition output could drive any of them.

A spare flop takes its clock, reset and scan enable from the nearest register
of the top that is free of clock gates and reset from the synchronizer. A
register that is reset from ``rst_n`` itself or has its reset pin tied does
not qualify. The spare flop's D is tied low, so it resets to 0 and keeps 0.

Once placed, every spare is held there with a FIRM placement status. The
gates, ties, diodes and tie nets are marked dont-touch, so repair and fill
leave them alone. The flops are not, because the tree builder stops at a flop
that is not to be touched, and we want every spare flop on a leaf of the tree
like any register. The stitch then puts them in the chains by place, with the
chains balanced to within one flop (2,742, 2,742, 2,742 and 2,741 on both
bases), and the tree builder puts them on leaf buffers 10 or 11 levels from
``clk`` at 137.5 MHz and 11 or 12 at 150 MHz.

Routed electrical repair
~~~~~~~~~~~~~~~~~~~~~~~~

The bases add one stage after detailed route, ``flow/routed_eco.tcl``. It
extracts the routed wires, repairs slew and capacitance once more with the
flow's design margin of 15%, places only the cells that are new or resized,
routes their nets again and stops on any routing violation. Every other cell
keeps its place.

The stage came from the third layout of the 137.5 MHz base. Sign-off's
electrical check found one capacitance miss there, 306.8 fF against a limit of
300 fF, on a buffer that timing repair on the routed wires had added. The
design repair before it never saw that wire, and sign-off reads its load at
the maximum RC, about 12% above the flow's nominal extraction. The limit is
the cell's own, the same in both revisions of the Liberty. On the
final layouts of both bases the stage found nothing to repair, and it is kept
so that a base laid out again gets the same check.

Margins from the timing correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing reads the top about 0.14 ns below sign-off on the same
extraction, because the two read different revisions of the standard cells'
Liberty. Sign-off reads the flow platform's copy (revision 0.1.3), while the
flow and the own checks, flat timing included, read the kit's (revision
0.1.4), and the timing tables of 11 cells differ. A flow margin set from the
flow against sign-off alone is then too small for flat timing, as release
1.2's second layout showed (sign-off +0.095 ns, flat timing -0.042 ns).

Each base's flow margins therefore come from a correlation of the flow's slack
with the lower of sign-off's and flat timing's on the same endpoints, in the
functional mode at the slow and the fast corner (``make RELEASE=1.3
BASE=137|150 timing-correlation``, ``flow/correlation.py``). The flow's slack
is taken on its own extraction and constraints, and sign-off's is that of its
timing of the same routed layout. For the 200 endpoints with the lowest lower
slack, the margin needed is the largest amount by which the flow reads more
slack, rounded up to 10 ps. Setup is judged at the slow corner and hold at
the fast one. The partitions' input pins, which flat timing follows into the
partitions, are compared between the flow and sign-off alone.

Each base started from its grade's margins and was laid out again until the
margins used covered what the table asked for.

.. list-table::
   :header-rows: 1
   :widths: 12 32 18 18 20

   * - grade
     - layout
     - margins used, setup and hold
     - margins needed, setup and hold
     - outcome
   * - 137.5 MHz
     - first
     - 0.05 and 0.05 ns
     - 0.41 and 0.10 ns
     - margins raised
   * - 137.5 MHz
     - second
     - 0.41 and 0.10 ns
     - 0.37 and 0.11 ns
     - hold margin raised
   * - 137.5 MHz
     - third, clusters of 14 gates
     - 0.41 and 0.11 ns
     - 0.45 and 0.08 ns
     - setup margin raised, and one capacitance miss of 306.8 fF (limit
       300 fF) on a repair buffer at sign-off
   * - 137.5 MHz
     - fourth, with the routed repair, the base
     - 0.45 and 0.11 ns
     - 0.40 and 0.04 ns
     - covered
   * - 150 MHz
     - first
     - 0.30 and 0.05 ns
     - 0.49 and 0.05 ns
     - setup margin raised
   * - 150 MHz
     - second
     - 0.49 and 0.05 ns
     - 0.42 and 0.08 ns
     - hold margin raised
   * - 150 MHz
     - third, clusters of 14 gates
     - 0.49 and 0.08 ns
     -
     - missed at global route by -0.147 ns on ``u_refine.cand_freq3[23]``,
       setup margin lowered
   * - 150 MHz
     - fourth, with the routed repair, the base
     - 0.42 and 0.08 ns
     - 0.37 and 0.06 ns
     - covered

At 150 MHz a setup margin of 0.49 ns asked more of the path into
``u_refine.cand_freq3[23]`` than the flow could give, so the base went back to
the 0.42 ns that the second layout's table had asked for, and the final table
confirms it. The margins
are set in ``flow/settings/hackberry_acq_base.tcl`` and
``flow/settings/hackberry_acq_150_base.tcl``. The final tables read as
follows, where the flow and flat timing used the kit's Liberty and sign-off
the platform's copy.

.. list-table::
   :header-rows: 1
   :widths: 12 20 17 17 17 17

   * - base
     - check, corner
     - least lower slack
     - largest flow - lower
     - margin needed
     - margin used
   * - 137.5 MHz
     - setup, slow
     - +0.551 ns
     - +0.391 ns
     - 0.40 ns
     - 0.45 ns
   * - 137.5 MHz
     - hold, fast
     - +0.084 ns
     - +0.031 ns
     - 0.04 ns
     - 0.11 ns
   * - 150 MHz
     - setup, slow
     - +0.294 ns
     - +0.367 ns
     - 0.37 ns
     - 0.42 ns
   * - 150 MHz
     - hold, fast
     - +0.049 ns
     - +0.051 ns
     - 0.06 ns
     - 0.08 ns

The tables also give setup at the fast corner and hold at the slow one. At
150 MHz the hold row at the slow corner asks for 0.10 ns, more than the
0.08 ns used, but its least lower slack is +0.239 ns, so it does not bind.

Metal-only changes
~~~~~~~~~~~~~~~~~~

From release 1.3 on, the base layers of each top are frozen. A later change
follows these rules:

* every cell, its place and orientation, and the filler in the rows stay as
  they are in the base, so no cell is added, removed, moved or resized,
* spares are reconnected with Metal1 to Metal5 and Via1 to Via4, and
  TopMetal1, TopMetal2 and their vias stay unchanged, which leaves the top's
  supply straps and pins as they are,
* every spare input must be reachable in that way, which the spare report
  checks by fitting a Via1 on each input pin clear of supply wiring, routing
  blockages and block obstructions (spacing is left to the change's DRC),
* unused inputs of a spare go to its cluster's ties, with at most eight inputs
  on each tie,
* a spare input joined to a partition output in the north channel takes one
  of its cluster's diodes, because the partition abstract carries no antenna
  values,
* a released cell that the change no longer uses stays in place, and its
  inputs must not be left floating,
* the change's sign-off configuration holds its layout to the base's ports,
  pins, outline and placement, as ECO 1's configuration did.

The top's signals are routed on Metal1 to Metal5 only, so the frozen set
leaves a later change every layer that the base's own routing uses. A change
inside the partition is not metal-only, since the partition has no spares.

Building the bases
~~~~~~~~~~~~~~~~~~

Make builds and judges the bases when it is given ``RELEASE=1.3``. ``BASE``
picks the grade (``137``, the default, or ``150``), and ``make signoff
RELEASE=1.3`` without ``BASE`` runs both side by side, each with its
partition, sign-off run, own checks and hand-off. The 137.5 MHz base is built
in ``build/base`` and the 150 MHz base in ``build/g150/base``. The stages are
those of the top, with the spare stage after global placement and the routed
repair after detailed route, and ``make RELEASE=1.3 BASE=137|150
base-spare-report`` writes the spare report of the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - files
     - contents
   * - ``flow/base.mk``
     - the base's stages, GDS, pictures and spare report
   * - ``flow/spares.tcl``, ``flow/settings/spare_pool.tcl``
     - the spare stage and the pool's regions, cells, ties and diodes
   * - ``flow/settings/hackberry_acq_base.tcl``,
       ``flow/settings/hackberry_acq_150_base.tcl``
     - the margins of each base, read after the grade's settings
   * - ``flow/routed_eco.tcl``
     - the routed electrical repair
   * - ``flow/spare_report.py``, ``flow/correlation.py``
     - the spare report and the timing correlation
   * - ``signoff/hackberry_acq_base.toml``,
       ``signoff/hackberry_acq_150_base.toml``
     - sign-off configurations, each including its grade's locked limits

The own checks of a base add the stricter antenna deck, the spare report and
the timing correlation to those of the grades. Without ``RELEASE=1.3`` none
of these files is read, and the 1.0, 1.1 and 1.2 layouts are not touched.

A change of function in metal only: ECO 2, release 1.4
-------------------------------------------------------

Release 1.4 lets the host switch the half-rate alias test off. Over a dwell
shorter than 100 symbols the test can keep the alias and reject the true
rate (`Hackberry-ACQ interface`, section Shortest dwell), so a host that runs
such dwells can set REFINE_TOL bit 31, keep both rates in the candidate list
and choose between them itself. While the refinement controller's copy of
the bit is set, the half-rate test is left out for the winner under test. Its
alias flag stays 0, and it is accepted and written to the list if it passes
the threshold, the third-harmonic test and the list-full test. The copy is
taken as the controller leaves normalization for the candidate scan, at the
edge where it clears the harmonic and alias flags, and it holds for the
winner's whole test. The interface gives the cycle rule for a write that
meets a scan (`Hackberry-ACQ interface`, section Results).

With the bit 0, its reset value, every egress word is that of release 1.1,
cycle for cycle. The ID register keeps 0x41430001. In releases 1.0 to 1.3
bit 31 read 0 and was ignored on write, so a host can tell release 1.4 from
the earlier ones by writing the bit and reading it back.

The change is made in metal only on both bases of release 1.3, under the
rules of Metal-only changes above. Every cell of a base keeps its place, the
change reconnects spare cells on Metal1 to Metal5 and Via1 to Via4, and
TopMetal1, TopMetal2 and their vias are held as they are. The partitions are
not changed, and each grade keeps its released partition. The 150 MHz grade
takes the same patch, since its define ``ACQ_GRADE_150`` selects no RTL
difference.

The patch is ``eco/half_rate_off/rtl.patch``, applied on the 1.1 sources,
the frozen RTL with the patches of ``eco/read_hold``. It adds two
flip-flops. ``u_regs.half_rate_off`` is the register bit, read back at bit 31
of REFINE_TOL, and ``u_refine.alias_test_off`` is the winner's copy, which
gates the set term of the alias flag. The tolerance bits of REFINE_TOL sit
behind a clock gate, but a spare flop takes an ungated clock (see How the
spares are placed), so both new flops run on the free clock and hold their
value with a mux on D. The plan allowed two spare flops and about 15 to 25
spare gates. Every signal the patch needs already exists as one released net
(the write decode, the address decode, the released read-data bit, the scan
start and octave_length), so each base takes two spare flops and five spare
gates from its south region: a mux for each flop's hold, a mux for the
read-back and an inverter and a NOR2 that gate octave_length into the set
term (runs, ECO 2 in metal only).
