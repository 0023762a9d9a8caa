Hackberry-ACQ integration notes
===============================

Hackberry-ACQ is the subcarrier and symbol-rate acquisition engine of the
ground receiver, one per chip. It is a hard block of 4,959.36 by 1,239.84 um
in IHP SG13G2, placed in the strip between the carrier loop to the north and
the symbol synchronizer to the south, whose heights fix its own. It runs on one
clock at 137.5 MHz and talks to its neighbors over two valid/ready links.
Release 1.2 is a second speed grade of the same block at 150 MHz, with the
same function, cycle counts, outline and pins. These notes give its clock,
port budgets and hand-off folder where they differ. The design is described
in `Hackberry-ACQ specification` and its ports in
`Hackberry-ACQ interface`. The views themselves are described in
`Hackberry-ACQ hand-off notes`.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - contents
   * - routed top
     - ``hackberry_acq`` with its own logic, its two memories and the four
       partition instances u_corr0 to u_corr3 (u_corr2 and u_corr3 mirrored)
   * - partition abstract
     - ``acq_corr`` as placed in all four instances, with its LEF, its timing
       views at the slow, typical and fast corners, and its port budgets
   * - clock report
     - insertion delay and skew per instance and per memory, and hold-buffer
       area per level
   * - hand-off views of the top
     - GDS, LEF, Liberty (slow, typical and fast), Verilog netlist, SPEF
       (slow and fast), and SDC for the functional and scan shift modes

Everything is built by make from a clean checkout of the repository and the
installed tools. None of these files is committed, and the targets are listed
at the head of the Makefile. The hand-off folder of the 137.5 MHz grade is
``build/handoff`` and that of the 150 MHz grade ``build/g150/handoff``, made
by ``make signoff`` or, once it has run, by ``make handoff`` (with
``SPEED=150`` for the grade).

Links
-----

Both links carry 18 bits under valid/ready: a 2-bit type and 16 bits of data.
A word transfers on a rising edge where valid and ready are both high. The
ingress (``in_*``) sits at the middle of the north edge and takes samples
({I, Q}, 8 bits each), configuration headers, configuration data and
end-of-dwell markers. It accepts at most one word every four cycles, and
``in_ready`` does not depend on ``in_valid`` in the same cycle. The egress
(``out_*``) sits at the middle of the south edge and sends register read data,
result packets and a status word (0xAC01), which is always the first word after
a reset. Its data holds steady until it is taken. The ingress never stalls beyond the slot
rate. A register read that arrives while a reply still waits is held and
answered after that reply (release 1.1); only a read that finds another read
already held is dropped and counted. Words, packets, registers and results are specified in
`Hackberry-ACQ interface`.

The block was timed with these budgets at its ports, measured from the mean
clock arrival at its port registers. The neighbors must meet them. The 150 MHz
grade keeps the same shares of its shorter period, 40% at the ingress and 45%
at the egress.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - ports
     - budget at 137.5 MHz
     - at 150 MHz
     - outside the block
   * - in_valid, in_type, in_data
     - input delay 2.9 ns
     - input delay 2.6667 ns
     - the carrier loop launches and drives them
   * - in_ready
     - output delay 2.9 ns
     - output delay 2.6667 ns
     - the carrier loop captures it
   * - out_valid, out_type, out_data
     - output delay 3.3 ns
     - output delay 3.0 ns
     - the symbol synchronizer captures them
   * - out_ready
     - input delay 3.3 ns
     - input delay 3.0 ns
     - the symbol synchronizer drives it
   * - every input
     - driven by sg13g2_buf_4
     - the same
     - minimum delays 0 ns
   * - every output
     - 10 fF load
     - the same
     - 20 fF at the egress

Every port of the block is registered inside it, and no port register is
behind a clock gate.

Clock
-----

``clk`` enters at the middle of the north edge. It runs at 137.5 MHz
(7.2727 ns) in function and at 25 MHz (40 ns) in scan shift. The 150 MHz
grade runs at 6.6667 ns in function and shifts at the same 25 MHz, and the
rest of this section holds for both grades. There is no other clock and no
asynchronous domain. The block's own tree reaches every flip-flop
and memory clock pin at both levels with an insertion delay planned near 3 ns
and never above 5.1 ns, and with at most 0.6 ns of skew. The clock report gives
the measured figures. The chip's tree should deliver the clock to the
neighbors' port registers at the block's mean insertion delay, since the port
budgets above are measured from it. The block was timed with 0.22 ns of setup
and 0.05 ns of hold uncertainty and 5% OCV, which must also cover the clock's
jitter at the pin.

Reset
-----

``rst_n`` is active low and enters at the middle of the north edge. It may be
asserted and released at any time, without regard to the clock. ``in_ready``
and ``out_valid`` go low as soon as ``rst_n`` falls, so no port accepts or
offers a word from then on, and the four partitions are reset at once too.
The top's own logic takes the reset through its own two-stage synchronizer
on the second rising edge after ``rst_n`` falls,
and leaves it on the second rising edge after ``rst_n`` rises, so the clock
must run for the reset and for the release to take effect. ``in_ready`` first
rises four cycles after the release, in slot cycle 0 of the second slot, and
the first egress word is the status word. A reset abandons everything in
progress, but the schedule and candidate memories keep their contents. A
memory access in progress as the reset asserts completes at its own address
or does not happen. A write packet whose last data word was taken before
``rst_n`` fell may still complete, and a word offered on the ingress as
``rst_n`` falls is taken whole or not at all. With ``test_mode`` high the raw
pin drives every reset pin past the synchronizer, for the tester.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 54

   * - port
     - dir
     - edge
     - use
   * - scan_en
     - in
     - west
     - shift enable, also opens every clock gate
   * - test_mode
     - in
     - west
     - high during scan test, the raw ``rst_n`` drives the reset
   * - scan_in[3:0]
     - in
     - west
     - chain inputs
   * - scan_out[3:0]
     - out
     - east
     - chain outputs

The block has full scan in four chains, shifted at 25 MHz with 40% of the
period as the budget at the scan ports. Chain i runs from ``scan_in[i]``
through u_corr0, u_corr1, the top's own flip-flops, u_corr2 and u_corr3 to
``scan_out[i]``, with a lockup latch wherever it passes from one clock tree to
another. The memories are not in the chains, and their enables are held off
while ``scan_en`` is high, so shifting never writes them. Capture runs on the
functional clock and is timed as the functional mode. Each chain holds 500
flip-flops in each partition, a quarter of the top's own with the spare
flops, and four lockup latches. The hand-off notes give each chain's length.

Power
-----

The block has one supply, VDD at 1.2 V, and VSS. The memories' array supply is
joined to VDD inside the block. The block's supply pins are its TopMetal2
stripes, which run over the whole die, and the chip's grid joins them there.
Signals inside the block use Metal1 to Metal5, and the top grid uses TopMetal1
and TopMetal2. The static IR drop inside the block is held to 3% per rail from
its supply pins, shared as 2.0% in the partitions and 1.0% in the top. The
chip's own drop up to the block's pins comes on top of that figure.

Status
------

The RTL is frozen at commit bb7d751. The status of each check, with its
figure and the run that made it, is given in the README and in
`Hackberry-ACQ hand-off notes`, section Checks and results.
