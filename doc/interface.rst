Solsona-RCU interface
=====================

The recurrent cell unit is reached through two 64-bit valid/ready packet streams on ``fab_clk``, one
alarm output on ``core_clk`` and the scan ports. This note gives everything that is visible at those
ports, and at the ports of the ``rcu_gemv`` partition, in enough detail to verify the unit from it.
Arithmetic is given exactly in the specification (section "Arithmetic"). All numbers are two's
complement unless a field is called unsigned.

Top-level ports
---------------

======================  =====  ======  ==========  =====  ==============================================
port                    dir    width   clock       edge   function
======================  =====  ======  ==========  =====  ==============================================
``core_clk``            in     1                   west   core clock, 120 MHz, or 140 MHz at the
                                                          140 MHz grade
``fab_clk``             in     1                   west   fabric clock, 100 MHz, asynchronous to core
``core_rst_n``          in     1                   west   core reset, asynchronous, active low
``fab_rst_n``           in     1                   west   fabric reset, asynchronous, active low
``pkt_in_valid``        in     1       fab_clk     west   input beat valid
``pkt_in_data``         in     64      fab_clk     west   input beat
``pkt_in_ready``        out    1       fab_clk     west   input beat taken when valid and ready are
                                                          high; high while the input FIFO (8 beats)
                                                          has room
``pkt_out_valid``       out    1       fab_clk     west   output beat valid
``pkt_out_data``        out    64      fab_clk     west   output beat
``pkt_out_ready``       in     1       fab_clk     west   output beat taken when valid and ready are high
``alarm``               out    1       core_clk    south  sticky safety alarm
``scan_en``             in     1       shift       south  scan shift enable
``scan_mode``           in     1       shift       south  test mode: bypasses the reset synchronizers
``scan_in[10:0]``       in     11      shift       south  scan chain inputs
``scan_out[10:0]``      out    11      shift       south  scan chain outputs
======================  =====  ======  ==========  =====  ==============================================

A beat is transferred on a rising ``fab_clk`` edge at which valid and ready are both high. The sender
may hold valid low between any two beats, and the unit may hold ready low at any time. Once valid is
high it must stay high, with the data unchanged, until the beat is taken. ``pkt_out_valid`` and
``pkt_out_data`` keep to the same rule.

Where this note counts the edges of one clock from a beat or an event on the other clock, or from a
reset port, it counts the rising edges that follow the edge that takes the beat (or the event, or
the port's change), the first of them being edge 1. Each such path passes a two-flop synchronizer,
so a figure can be one edge later when the change falls within the first stage's setup time.

Scan chains: chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. Chains 0 to 7 run
through chain k mod 2 of partition k/2 and then through flip-flops of the top, chains 8 and 9 hold
the rest of the top's ``core_clk`` flip-flops and chain 10 its ``fab_clk`` flip-flops. The
specification ("Scan chains") gives the lengths. Until the chains are stitched the scan outputs
are driven low.

Modes
-----

=========  ===========  =============  ===========================================
mode       ``scan_en``  ``scan_mode``  clocks
=========  ===========  =============  ===========================================
func       0            0              ``core_clk`` 8.333 ns (7.143 ns at the
                                       140 MHz grade), ``fab_clk`` 10 ns
shift      1            1              both 40 ns
=========  ===========  =============  ===========================================

The unit is built once and signed off at two grades, 120 MHz and 140 MHz, which differ only in the
``core_clk`` period. The function is the same at both, cycle for cycle, and the counts of core
cycles in this note hold at both. The step latency, which takes in the time on ``fab_clk``, is the
exception (see "Step timing").

Packets
-------

Every packet is a header beat followed by ``length`` payload beats. Output packets add one trailer
beat after the payload. The header layout is common to both streams:

=========  ===========================================================
bits       field
=========  ===========================================================
[63:60]    opcode
[59:48]    length: number of payload beats that follow (unsigned)
[47:0]     opcode fields (below); bits not listed are ignored on input
           and zero on output
=========  ===========================================================

Input packets
~~~~~~~~~~~~~

======  ==============  =======  ==============================================  ==================================
opcode  name            length   header fields                                   payload beat
======  ==============  =======  ==============================================  ==================================
0x1     weight load     any      [41:40] partition, [32] bank (0 A, 1 B),        8 weights, byte k (bits 8k+7:8k)
                                 [8:0] first address                             for lane k (A) or lane 8+k (B)
0x2     checksum load   any      [41:40] partition, [8:0] first address          [15:0] checksum word
0x3     scale load      any      [1:0] first entry                               [15:0] multiplier (unsigned),
                                                                                 [20:16] shift (unsigned)
0x4     configuration   0        [0] cell type (0 LSTM, 1 GRU),                  none
                                 [15:8] shadow tolerance (unsigned),
                                 [16] alarm clear
0x5     state load      32       [4:0] track                                     [31:0] word of unit 2k,
                                                                                 [63:32] word of unit 2k+1
0x6     state unload    0        [4:0] track                                     none
0x7     step            8        [4:0] track                                     x[8k+i] in bits [8i+7:8i]
======  ==============  =======  ==============================================  ==================================

In the payload tables, k is the payload beat number counted from 0. The address of a weight or
checksum load, and the entry of a scale load, go up by one for each payload beat and wrap from 511 to
0 (scale entries from 3 to 0). A state word is ``{h[15:0], c[15:0]}``, with h in Q0.15 and c in Q4.11.

A header whose opcode is 0x0 or 0x8 to 0xF, or whose length differs from the fixed length of its
opcode (configuration, state load, state unload, step), is a bad command. It sets ``alarm`` as soon as
the decoder takes it (see "Bad commands and the alarm"). Its payload beats, as many as its length
field gives, are then taken and discarded, and an error report is sent.

Output packets
~~~~~~~~~~~~~~

======  ==============  =======  ===========================================  ==========================================
opcode  name            length   header fields                                payload beat
======  ==============  =======  ===========================================  ==========================================
0x7     step result     16       [4:0] track                                  h of units 4k to 4k+3, unit 4k+i in
                                                                              bits [16i+15:16i]
0x6     state unload    32       [4:0] track                                  as the state load payload
0xE     error report    0        [11:8] opcode of the bad header,             none
                                 [4:0] bits [4:0] of the bad header
======  ==============  =======  ===========================================  ==========================================

The trailer beat has 0xF in bits [63:60] and the status in bits [17:0]. All other bits are zero.

=======  ===========================================================================
bits     status
=======  ===========================================================================
[3:0]    checksum mismatch, bit p for partition p, in any block of the step
[7:4]    checksum mismatch, bit b for row block b, in any partition
[11:8]   shadow mismatch in the nonlinearity pass of row block 0 to 3
[12]     shadow mismatch in the tanh(c') pass (LSTM)
[13]     not configured: the step was not run (see "Configuration")
[14]     bad command (error report)
[15]     aborted: the packet was cut by a core reset and completed with zero words
[16]     committed: the step's new state was written
[17]     ``alarm`` as it stands after this packet's step; set in every error report and in
         every step result with bit 13
=======  ===========================================================================

A step result carries the h values that the state holds for its track after the step, read back
from the state memory as the packet is sent. After a failed step these are the old values. A
state unload's trailer status is 0, an error report's has the bad-command and alarm bits and an
aborted packet's only the aborted bit.

Configuration
-------------

These registers are set by packets and cleared by ``core_rst_n``. None can be read back.

=======================  ======  ==========================================================
register                 reset   set by
=======================  ======  ==========================================================
cell type                LSTM    configuration packet
shadow tolerance         0       configuration packet
``alarm``                0       set by a failed check, a bad command or a
                                 not-configured step; cleared by a good configuration
                                 packet with alarm clear set
weights loaded           0       any weight load packet
checksums loaded         0       any checksum load packet
scales loaded            0       any scale load packet
scale table, 4 entries   0       scale load packet
track valid, 32 bits     0       state load or a committed step of that track
=======================  ======  ==========================================================

The three loaded flags are set when a load packet's turn comes (see "Order and collisions"), so a
load of length 0 counts, and so does a load that a fabric reset cut in its payload. A load whose
header still waits for its turn when a fabric reset comes sets no flag. A state load writes each
word as its beat arrives and sets the track's valid bit with its last beat.

A step that arrives while weights, checksums or scales have not been loaded since the last core reset
is not run. The step result of such a not-configured step has the not-configured status bit and no
committed bit, and the step also sets ``alarm`` (see "Bad commands and the alarm"). A track whose valid bit is clear reads as h = 0 and c = 0, in a step, an unload and a step
result. The weight, checksum and state memories keep their contents through a reset, but they are
only trusted once loaded again. Partial loads are allowed, and words not loaded hold what was there.

Scale entry b is used for row block b. Its multiplier and shift requantize the block's accumulators
(specification, "Arithmetic").

Bad commands and the alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~

A corrupted command stream is reported on ``alarm`` as well as by the error report, because the
report travels on the output stream, which may itself be broken. The header of a not-configured
step (a good step header, opcode 0x7 and length 8, that the decoder takes while the unit is not
configured) sets ``alarm`` in the same way. Such a step is not run, so its track keeps the old state
while the host takes it as updated, and the step result is the only other sign of that. Releases
before 1.2 left ``alarm`` unchanged on a bad command, and releases before 1.4 on a not-configured
step, which was reported only by status bit 13. In the rules below, an alarm header is a bad
header or the header of a not-configured step.

* The decoder takes a header from the input FIFO on a core clock edge T when it is waiting for a
  header. If it is an alarm header, ``alarm`` is set on edge T + 1 and is high at the port from
  then on. When nothing is ahead of it in the decoder, T is the fifth ``core_clk`` edge after the
  ``fab_clk`` edge that takes the header beat on ``pkt_in``, so ``alarm`` is high after the sixth.
* The alarm does not wait for the packet's turn, its payload or the output stream. Only the discard
  of the payload and the packet's report (the error report, or the step result with bit 13) wait
  for the unit to be idle, as every packet other than a step that runs does.
* The decoder takes one packet at a time. An alarm header behind a packet that waits for its turn
  (a load behind a step in flight, or a step held by back-pressure on ``pkt_out``) is taken only
  when that packet has been taken in full, and ``alarm`` rises one edge later. An alarm header
  behind a packet that has been taken in full, such as a state unload whose report is held by
  back-pressure, is taken as soon as it reaches the decoder.
* ``alarm`` stays set until a core reset, or until a good configuration packet with alarm clear set
  is executed. A configuration packet is executed one ``core_clk`` edge after its turn comes, so
  with the unit idle its alarm clear takes effect on the sixth ``core_clk`` edge after the
  ``fab_clk`` edge that takes its header, as a set does. A configuration packet of the wrong length
  is a bad command: it sets ``alarm`` and clears nothing.
* A fabric reset that cuts the payload behind an alarm header leaves ``alarm`` set and queues no
  error report or step result. A core reset clears ``alarm`` whatever else happens in that cycle.
* The result of a not-configured step always has status bit 17 set, with bit 13 set and bit 16
  clear. The configuration cannot change while the decoder holds the step's header, because loads
  queue behind it.
* A set and a clear that reach the alarm register in the same cycle leave it set. A clear that
  follows an alarm header is executed only after that packet's report has been sent, and an alarm
  header that follows a clear is taken later, so the result is right in either order.
* Order is free for a step in flight. A bad header taken on ``pkt_in`` after a step's header and
  before that step's result header is taken on ``pkt_out`` may or may not show in the step result's
  status bit 17, depending on whether the decoder took it before the step's commit decision. An
  alarm header taken on ``pkt_in`` before the step's header always shows there, unless a
  configuration packet between them clears the alarm, and one taken after the result header never
  does. A not-configured step never follows a step in flight, because the unit stays configured
  until a core reset.

Order and collisions
--------------------

Packets are executed in the order in which they arrive, with these rules where requests meet on one
resource.

* Every packet other than a step that runs (loads, configuration, unload, bad commands and
  not-configured steps) waits until no step is in flight and no output packet is waiting or being
  sent. A step that follows it waits for it. This keeps weight, checksum and scale loads away from
  the single-port memories and from the blocks of a running step, and stops a state load from
  overwriting h before a waiting result has been read out.
* A step is in flight from the moment the decoder takes its last vector beat from the input FIFO,
  on the fifth ``core_clk`` edge after the ``fab_clk`` edge that takes that beat on ``pkt_in``,
  until its result is queued after its last state write. A step is issued only while the steps in
  flight plus the output packets waiting or being sent number fewer than two. Unstalled
  back-to-back steps therefore still run every 512 (LSTM) or 384 (GRU) cycles, and a result is never
  lost to back-pressure.
* A step waits while a step of the same track is in flight, or while an output packet of that track
  waits or is being sent. An output packet is being sent until its trailer is taken on ``pkt_out``.
* A step result is sent after its 64 state words are written. Output packets leave in the order of
  their steps and commands.
* The two state memory ports never read and write one word in the same cycle: the rules above keep
  every read of a track away from a write of that track.
* A configuration packet changes cell type and tolerance for the steps that follow it. A step in
  flight always finishes with the values that it started with.

Step timing
-----------

The step latency is counted in core cycles from the cycle in which a step's header is taken on
``pkt_in`` to the cycle in which its result header is taken on ``pkt_out``, for an LSTM step issued
to an idle unit with no gaps on either stream and ``fab_clk`` at 100 MHz. It is at most 640 core
cycles at either grade. The testbench's ``workload`` run measures:

=======  ============  ============  ==========================
grade    ``core_clk``  step latency  back-to-back LSTM steps
=======  ============  ============  ==========================
120 MHz  8.333 ns      628 cycles    one every 512 cycles
140 MHz  7.143 ns      630 cycles    one every 512 cycles
=======  ============  ============  ==========================

A GRU step has three row blocks and, measured the same way, takes 128 core cycles less at 120 MHz
(500 cycles) and 127 less at 140 MHz (503 cycles).

The header, the vector beats and the two FIFO crossings run on ``fab_clk``, which keeps its period
at both grades, so they take two core cycles more at 140 MHz. Back-to-back steps overlap them with
the previous step's last block, so their rate in core cycles is the same at both grades (see
"Order and collisions").

Resets
------

``core_rst_n`` and ``fab_rst_n`` must each stay low for at least 8 cycles of the slower running clock
(80 ns in func mode, 320 ns in shift mode). Either may be asserted at any time, alone or with the other.
During a reset ``pkt_in_ready`` and ``pkt_out_valid`` are low for as long as the FIFO half behind them
is in reset. ``pkt_in_ready`` rises again at the third or fourth ``fab_clk`` edge after the later of
the two releases.

Core reset alone (``core_rst_n``):

* All core control state is cleared: configuration, flags, scale table, track valid bits, the alarm, steps in
  flight, waiting results and the FIFO contents. Memory contents are kept.
* The fabric side hears of the reset through its synchronizer, at the second or third ``fab_clk``
  edge after ``core_rst_n`` falls, when ``pkt_in_ready`` and ``pkt_out_valid`` fall. Beats taken on
  ``pkt_in`` until then are lost with the FIFO, and beats sent on ``pkt_out`` until then carry their
  data.
* Input stream: beats already in the input FIFO are lost. If a packet was partly taken on ``pkt_in``
  at that edge, the rest of that packet (counted from its header's length) is accepted and
  discarded once ``pkt_in_ready`` rises again, so that the next beat taken is a header. The whole cut
  packet has no effect beyond the load words it had already written.
* Output stream: if a packet was partly sent on ``pkt_out`` at that edge, it is completed
  once ``pkt_out_valid`` may rise again: the payload beats still owed by its header's length are sent
  as zero words, and a trailer with only the aborted bit set follows, so that the receiver's framing
  holds. Output packets that had not started on ``pkt_out`` are lost.

Fabric reset alone (``fab_rst_n``):

* The sender and receiver on the fabric side are taken to be reset too. The next beat that the
  sender sends is a header, and the receiver expects a header.
* Input stream: the input FIFO is emptied, and the packet that the core was taking is discarded,
  except for the load words it had already written. A step whose last vector beat had not reached the
  decoder is not run, even if that beat was taken on ``pkt_in``. A step already in flight finishes
  and commits.
* The decoder takes no beat after the second ``core_clk`` edge after ``fab_rst_n`` falls, and on the
  third it drops the packet that it holds. A packet whose turn comes before that third edge is
  executed (a load's flag is set), and a step runs only if the decoder took its last vector beat by
  the second edge. The core counts a trailer taken on ``pkt_out`` at the third ``core_clk`` edge
  after the ``fab_clk`` edge that takes it. From that edge on, a packet that waits for an idle unit,
  or a step that waits for that output packet to leave, may take its turn.
* Output stream: the output FIFO is emptied. The oldest output packet whose trailer had not been
  taken starts again from its header once ``pkt_out_valid`` may rise again, and the packets behind it
  follow. If the FIFO held the end of one packet and the start of the next, both are sent again. A
  packet whose trailer was taken is never sent twice, and no result is lost.

A fabric reset ends both completions of a packet that a core reset cut (the rest discarded on
``pkt_in``, the zero words and aborted trailer on ``pkt_out``) at once, whenever it comes, because
the sender and receiver are reset with it. Both resets together, low at the same time in either
order, therefore clear everything except the memory contents, and a partly sent output packet is
dropped with no aborted trailer. ``scan_mode`` = 1 bypasses the four reset synchronizers, so that
the reset ports reach the flip-flops directly.

In scan mode, with ``scan_en`` = 0, both resets are asserted and released with both clocks stopped,
and both clocks run for at least 8 cycles while the resets are asserted. The FIFO write pointers,
the sent-packet count and the memory enables clear only on those edges. Afterwards every register
that has a reset holds its reset value, and ``pkt_in_ready``, ``pkt_out_valid`` and ``alarm`` are
low. Functional use resumes after ``scan_en`` and ``scan_mode`` are set to 0 and both resets are
applied as at power-up.

Partition ports (``rcu_gemv``)
------------------------------

Every port is registered inside the partition, and the top registers its side.

=====================  =====  ======  ========================================================
port                   dir    width   function
=====================  =====  ======  ========================================================
``core_clk``           in     1       core clock
``core_rst_n``         in     1       synchronized core reset, active low
``bcast_valid``        in     1       a column is broadcast in this cycle
``bcast_first``        in     1       first column of a row block: the accumulators start over
``bcast_last``         in     1       last column of a row block: the results move to the drain
                                      registers
``bcast_addr``         in     9       weight and checksum address, 128b + j
``bcast_elem``         in     8       vector element v[j]
``load_valid``         in     1       write a memory word in this cycle
``load_select``        in     2       0 weight memory A, 1 weight memory B, 2 checksum memory
``load_addr``          in     9       memory address
``load_data``          in     64      word (checksum memory: bits [15:0])
``drain_start``        in     1       start draining the 16 drain registers, lane 0 first
``drain_valid``        out    1       a drained value is on ``drain_value``
``drain_value``        out    24      accumulator of one lane, lanes 0 to 15 in 16 cycles
``drain_sum``          out    27      predicted sum of the block's 16 row outputs
``scan_en``            in     1       scan shift enable
``scan_mode``          in     1       test mode
``scan_in``            in     2       scan chain inputs
``scan_out``           out    2       scan chain outputs, driven low until stitching
=====================  =====  ======  ========================================================

Timing at the partition ports, in core cycles from the port:

* ``bcast_first``, ``bcast_last``, ``bcast_addr`` and ``bcast_elem`` are ignored while ``bcast_valid`` is
  low, and ``drain_value`` is undefined while ``drain_valid`` is low.
* A column on ``bcast_*`` in cycle t reads both weight memories and the checksum memory at
  ``bcast_addr``. ``bcast_first`` and ``bcast_last`` are never high in the same cycle, and a block is
  exactly 128 valid columns, which may have gaps (``bcast_valid`` low) between them.
* If the column with ``bcast_last`` is on the ports in cycle t, the drain registers and ``drain_sum``
  hold the block's results from cycle t + 5 until the next block's results replace them, at least 128
  cycles later. A ``drain_start`` may therefore come in cycle t + 4 at the earliest.
* ``drain_start`` in cycle t gives lane 0 on ``drain_value`` with ``drain_valid`` in cycle t + 2, and
  lane l in cycle t + 2 + l. A ``drain_start`` while a drain is running starts it again from lane 0.
* A core reset clears the partition's control state but not the drain registers and ``drain_sum``,
  which keep their values. A reset that begins by cycle t + 4 of a block's last column loses that
  block's results. No port takes a column, a load or a drain start while the partition is in reset.
* A column or load that the port registers took at the last edge before a reset began still reads
  or writes the memories at the next partition edge, at its own address, and the memories' inputs
  change on clock edges only. With the clock stopped through the reset, that access happens at the
  first edge after it. Its column reaches no drain register.
* ``load_valid`` and ``bcast_valid`` are never high in the same cycle. If they are, the memory word is
  written and the column's results are undefined.
