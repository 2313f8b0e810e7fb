Solsona-RCU specification
=========================

The recurrent cell unit (RCU) computes one timestep of an LSTM or GRU cell for one radar track per step
command. The hidden state has 64 units and the input vector 64 INT8 elements. State for 32 tracks is
resident in the unit. Every step is checked twice before its state is committed: a checksum lane in
each GEMV partition predicts the exact sum of the partition's row outputs, and an 8-bit table shadow
checks every nonlinearity. The unit is ported from sky130 to IHP SG13G2 at 120 MHz, and the same RTL
is synthesized for sky130 as the reference. The ports, packets and ordering rules are given in the
Solsona-RCU interface note, which is part of this specification.

Function
--------

A step for track T with input x computes the gate pre-activations as a GEMV of the weight matrix W
against the 128-element INT8 vector v = [x ; h8], where h8 is the track's stored h requantized to INT8.
An LSTM has 4 x 64 = 256 rows, a GRU 3 x 64 = 192.

The GEMV is streamed by column. In every core cycle one element v[j] is broadcast to all 64 MAC lanes,
16 in each of four partitions, and each lane adds W[r][j] x v[j] to the accumulator of its row r. A
row block is the 64 rows that the lanes hold at one time and takes 128 cycles. An LSTM step is four row
blocks (512 cycles), a GRU step three (384 cycles). Row block b is gate b in the order i, f, g, o
(LSTM) or r, z, n (GRU). At the end of a block each lane copies its accumulator into a drain register
and starts the next block in the following cycle, so the lanes never idle within a step. The drained
values go one per cycle through a single requantize and nonlinearity lane in the top, and from there
into the cell update.

Levels
~~~~~~

=========  =============  ======  ===========================================================  ============
level      module         copies  contents                                                     planned size
=========  =============  ======  ===========================================================  ============
partition  ``rcu_gemv``   4       16 MAC lanes, checksum lane, two 512x64 weight memories,     16,000 cells
                                  one 512x16 checksum memory
top        ``rcu_top``    1       packet FIFOs, decoder and encoder, vector buffer and          14,000 cells
                                  broadcast, drain receiver, nonlinearity lane with shadow      of its own
                                  tables, cell update, commit and alarm, four two-port
                                  512x32 state memories
=========  =============  ======  ===========================================================  ============

The lane count is ``LANES`` in the package ``rcu_pkg``. The customer accepts 12 to 16 lanes, but a row
block takes 128 cycles however few rows it holds, so at fewer than 16 lanes an LSTM needs five or six
blocks: more checksum words than the 512x16 memory holds, more weight bytes than two 512x64 memories
hold at 14 lanes, and a step latency over its bound at 12, 14 and 15 lanes. ``LANES`` is therefore 16,
and an assertion at elaboration rejects any other value. The partitions are instantiated with no
parameter override.

Partition
~~~~~~~~~

* Row mapping. In row block b, lane l of partition p owns row r = 64b + 16p + l, which is unit
  u = 16p + l of gate b.
* Weights. The word pair at address 128b + j holds W[r][j] for the partition's 16 rows, lanes 0 to 7 in
  memory A and lanes 8 to 15 in memory B, lane k's weight in byte k mod 8. Both memories are read in
  every streaming cycle.
* Checksums. The 16-bit word at address 128b + j holds cs[j], the sum of W[r][j] over the partition's
  16 rows of block b. Its exact range is -2048 to 2032, so 12 bits would do; the word is read as a
  signed 16-bit number.
* MAC lane. A 24-bit accumulator takes the 8 x 8 product of every column (128 products of at most
  2^14 need 23 bits). There is no saturation and no rounding in the GEMV, so the check is exact.
* Checksum lane. A 27-bit accumulator takes cs[j] x v[j] over the block. Its result is the predicted
  sum of the 16 row outputs. The extreme case is cs[j] = -2048 and v[j] = -128 in all 128 columns,
  which gives +2^25 and needs 27 signed bits. Wider checksum words wrap modulo 2^27.
* Drain. The four partitions see the same broadcast, so the top gives each its own ``drain_start``.
  Each drain moves the 16 drain registers out, lane 0 first, one per cycle. The predicted sum is held
  on ``drain_sum`` for the block.
* Pipeline. Port registers, memory read, the registers at the memory outputs (with no logic in front
  of them, placed at the memory pins), product, accumulate. The memory outputs are captured by
  flip-flops with no logic in front of them.

Top
~~~

* Input and output FIFOs, 8 beats each, cross between ``fab_clk`` and ``core_clk`` with Gray pointers
  through two-flop synchronizers. Packet boundaries are tracked on both sides of each FIFO.
* Packet decoder. It takes headers and payload beats from the input FIFO, executes loads and
  configuration, hands state unloads and bad commands to the encoder, and writes the x half of the
  vector buffer for steps. A bad header sets the registered ``bad`` flag as it is taken, and the
  decoder drives ``bad_command`` high while it holds that header (states ``WAIT_TURN`` and
  ``TAKE_PAYLOAD``). In the same states it drives ``unconfigured_step`` high while the held opcode
  is a step (0x7) and ``configured`` is low. The status of a bad command's error report has bit 14
  and bit 17 set, and the result of a not-configured step has bit 13 and bit 17 set.
* Configuration registers. They hold the cell type, the shadow tolerance, the three loaded flags,
  the scale table, the track valid bits and the sticky ``alarm``. ``configured`` is the AND of the
  three loaded flags. The alarm is set by a failed step's commit decision, by ``bad_command`` or by
  ``unconfigured_step``, and a set wins over an alarm clear in the same cycle. Both decoder terms
  come from registers, so ``alarm`` rises one edge after the decoder takes the header. A set taken
  from the header beat itself would add a path from the input FIFO's read data to the alarm
  register. The terms do not wait for the packet's turn, because a not-configured step waits for an
  idle unit, which back-pressure on ``pkt_out`` can hold off without limit. Loads queue behind the
  held header, so ``configured`` cannot change under it. A bad header already sets the alarm in the
  same states, so ``unconfigured_step`` need not exclude it. Releases before 1.4 reported a
  not-configured step only by status bit 13 and left ``alarm`` as it was (release list).
* Vector buffer of 128 x 8 bits. The x half is written for the next step from column 64 of the last
  block of the step in flight, and the h half is filled from the state memory in the first 16 cycles of
  a step's first block.
* Drain receiver. It sums each partition's 16 drained values in 27 bits as they arrive and compares
  the sum exactly with that partition's ``drain_sum``.
* Nonlinearity lane. The accumulator is requantized by the block's scale entry, then goes through the
  main sigmoid or tanh and, in parallel, through an 8-bit table shadow indexed by the top 8 input bits.
  The check fails when the main result's top 8 bits and the shadow differ by more than the configured
  tolerance.
* Cell update, with two 64 x 16 buffers that hold the partial results until the commit.
* State memory: four two-port 512x32 memories. Each (track, unit) word is {h Q0.15, c Q4.11}, in bank
  unit[1:0] at address {track[4:0], unit[5:2]}. Port A only writes and port B only reads.
* Commit. One cycle decides from the checksum compares of every block and all shadow results. A pass
  writes the 64 words in 16 cycles, four a cycle, and then queues the result packet. A failure writes
  nothing, sets the sticky ``alarm`` and queues a result packet that names the failing checks.
* Encoder. It sends the queued output packets in order. A step result's h values are read back from
  the state memory through port B as the output FIFO drains, so the FIFO needs only a few beats.

Arithmetic
----------

All values are signed two's complement unless called unsigned. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), and sat16 clamps to -32768 ... 32767.

=========================  ======================================================================
quantity                   definition
=========================  ======================================================================
h8                         h >>> 8 (Q0.15 to INT8)
lane accumulator acc       sum over j of W[r][j] x v[j], 24 bits
predicted sum              sum over j of cs[j] x v[j], modulo 2^27
drained sum                sum of the partition's 16 sign-extended accumulators, modulo 2^27
requantized value q        sat16((acc x mult) >>> shift), Q3.12, with the block's scale entry
                           (mult unsigned 16 bits, shift 0 to 31)
main nonlinearity y        piecewise linear over 64 segments (below), Q0.15
shadow s                   table of 256 INT8 entries indexed by q[15:8] (below)
shadow mismatch            abs(y[15:8] - s) > tolerance, with y[15:8] and s as signed 8-bit values
=========================  ======================================================================

Main nonlinearity. For input q, the segment is k = q[15:10] as a signed 6-bit number and the fraction
f = q[9:0] as an unsigned number. Then y = base[k] + ((slope[k] x f) >>> 10), clamped to 0 ... 32767
for sigmoid and sat16 for tanh. base[k] = clamp(round(F(k/4) x 32768)) and slope[k] = base'[k+1] -
base[k], where base' is base extended to k = 32 (F(8)). F is the logistic function or tanh, and round
goes half away from zero.

Shadow. s[k] = clamp(floor(F((k + 0.5)/16) x 128), -128, 127) for the signed 8-bit index k = q[15:8].

The tables are generated by ``scripts/gen_tables.py`` into ``rtl/rcu_tables_pkg.sv`` (functions
``sigmoid_base``, ``sigmoid_slope``, ``tanh_base``, ``tanh_slope`` with a 6-bit index, and
``sigmoid_shadow``, ``tanh_shadow`` with an 8-bit index). The reference model uses the same
generator.

LSTM cell update, for each unit with i, f, o = sigmoid and g = tanh of their blocks:

==============  =================================================================
quantity        definition
==============  =================================================================
fc              (f x c) >>> 15, Q4.11
ig              (i x g) >>> 15, Q0.15
c'              sat16(fc + (ig >>> 4)), Q4.11
t               tanh of c' in Q3.12: 32767 if c' >= 16384, -32768 if c' < -16384,
                else 2 c'. This pass has its own shadow check.
h'              (o x t) >>> 15, Q0.15
==============  =================================================================

c' saturates in Q4.11, and saturates again when it is converted to Q3.12 for tanh, so that a large
cell state gives tanh near +1 or -1 of the right sign and never wraps.

GRU cell update, with the reset applied before the recurrent product. r and z are sigmoids and n is a
tanh:

==============  =================================================================
quantity        definition
==============  =================================================================
rh8             (r x h8) >>> 15, INT8. Block n streams v = [x ; rh8].
h'              sat16(n + ((z x (h - n)) >>> 15)), Q0.15
c'              0
==============  =================================================================

Step schedule
-------------

Cycles are ``core_clk`` cycles. A step's streaming starts in cycle S, when it has been issued and the
previous step's last column has been broadcast. Column j of block b is broadcast in cycle
S + 128b + j, with no gaps. The end of block b, E_b, is the cycle of its last column.

=========================  ================================================================
event                      cycles
=========================  ================================================================
h half of the vector       port B reads 4 units a cycle in S ... S+15 (0 for an invalid
                           track); written by S+20, first used at S+64
drain of block b           ``drain_start`` of partition p at E_b + 4 + 16p, so that the 64
                           values reach the lane in unit order, one a cycle
drain of LSTM block g      partitions 0, 1, 2, 3 at E_2 + 4 + {0, 16, 48, 80}. The lane takes
                           tanh(c') of units 0-15 in the 16 cycles after partition 1's drain,
                           of units 16-31 after partition 2's and of 32-63 after partition 3's,
                           so it is busy for 128 cycles without a gap before the o drain
GRU rewrite                in S+256 ... S+319 the h half is rewritten with rh8, unit u in
                           S+256+u, after block z's last use of h8 and before block n's first
c and h reads              LSTM: c of unit u from port B as f[u] leaves the lane.
                           GRU: h of unit u from port B as z[u] leaves the lane, kept in
                           buffer 1 for the final update. The n drain reads no memory, so the
                           next step can fill its h half in the same cycles.
commit decision            one cycle after h'[63]
state writes               64 words, 4 a cycle over the next 16 cycles, on port A
result                     queued after the last write
=========================  ================================================================

Buffer use. LSTM: buffer 0 holds i, then tanh(c'), then h'; buffer 1 holds fc, then c'. GRU: buffer 1
holds r, then h; buffer 0 holds z, then h'. A value is overwritten only after its last use, and the
next step's first drain comes at least 128 cycles after the previous step's last drain, after its
commit.

Port B has two users. The step schedule above reads one or four units a cycle at fixed times, and
the encoder reads four units (one output beat) in any cycle that the schedule leaves free.

Latency
~~~~~~~

The step latency is counted from the cycle in which the step's header is taken on ``pkt_in`` to the
cycle in which its result header is taken on ``pkt_out``, in ``core_clk`` cycles, for an LSTM step issued
to an idle unit with no gaps on either stream. It must be at most 640.

==============================================  ============
item                                            core cycles
==============================================  ============
header and 8 vector beats at 100 MHz            11
input FIFO crossing and decode                  4
h half fill ahead of column 64                  0
GEMV, four row blocks                           512
partition pipeline to the drain registers       5
LSTM g drain and tanh(c') ahead of the o drain  0
o drain, 64 values through the lane             64
lane, cell update and commit decision           12
commit writes, 4 words a cycle                  16
output FIFO crossing to ``pkt_out_valid``        4
total                                           628
==============================================  ============

The table is the budget at 120 MHz. The bench's workload run measures 628 cycles, which leaves
12 cycles of margin. Each FIFO crossing takes about one cycle more than budgeted, because the write
pointer passes a third register (see "Clocks, resets and modes"), and the lane and commit take a
cycle or two less. The header, the vector beats and the two crossings run partly on ``fab_clk``,
about 115 ns in all, so at the 140 MHz grade they take two more core cycles, and the workload run
measures 630.

Sustained LSTM steps on different tracks take 512 cycles each, since a step issues while the
previous one finishes its last block.

Clocks, resets and modes
------------------------

==============  ============  ============================================  ===========
clock           source port   func                                          shift
==============  ============  ============================================  ===========
``core_clk``    ``core_clk``  8.333 ns (120 MHz), 7.143 ns (140 MHz grade)  40 ns
``fab_clk``     ``fab_clk``   10 ns (100 MHz)                               40 ns
==============  ============  ============================================  ===========

From release 1.6 one layout is signed off at two grades: at 120 MHz under the specification's
limits, and at 140 MHz under the grade's limits, which differ in the ``core_clk`` period and in the
top's die goal (release 1.1's 5,000,000 um2). The function is the same at both, cycle for cycle.
The constraints take the grade from ``RCU_GRADE`` (120 or 140) and stop without it. The flow
builds both levels at 140, and each sign-off configuration names its own grade
(``signoff/rcu_gemv.toml`` and ``rcu_top.toml`` at 120, ``rcu_gemv_140.toml`` and
``rcu_top_140.toml`` at 140). The bound on every transfer between the clocks is the grade's
``core_clk`` period, in shift mode too.

The two clocks are asynchronous. The only crossings are the two packet FIFOs (Gray pointers through
two-flop synchronizers), a 2-bit Gray count of the output packets whose trailer was taken on
``pkt_out``, and the resets. The encoder keeps each output packet until that count says it has left,
so that a fabric reset can send it again. The write pointer passes one more register in the reading
clock after its synchronizer. A reset of the writing side clears the pointer, and the reader hears
of that reset through its own two-flop reset synchronizer, so without the third register the cleared
pointer could arrive a cycle before the reset and the reader would take a stale entry.

Each reset is synchronized into both clocks, four synchronizers in all:

==================  ===========  ============================  ======================================
reset               into         assertion                     drives
==================  ===========  ============================  ======================================
``core_rst_n``      core_clk     immediate, release synced     all core logic, the partitions
``core_rst_n``      fab_clk      synced                        fabric halves of both FIFOs
``fab_rst_n``       fab_clk      immediate, release synced     fabric halves and packet trackers
``fab_rst_n``       core_clk     synced                        core halves of both FIFOs, decoder
                                                               packet state, encoder packet position
==================  ===========  ============================  ======================================

A reset that reaches the other clock domain is asserted there in step with that clock, so a core reset
never changes ``pkt_in_ready`` or ``pkt_out_valid`` between fabric edges. Each FIFO half is held in reset
by the combination of both resets in its own clock. The minimum reset length of 8 cycles of the slower
clock covers the two-stage synchronizer (up to 3 cycles), the Gray pointer synchronizers of the other
side (3 cycles) and a margin of 2. With ``scan_mode`` = 1 all four synchronizers are bypassed.

A few registers clear on a clock edge of their own clock while the reset is low, not at once:

* both FIFO write pointers and the sent-packet count, so that a write address never moves between
  edges while an entry's clock gate may be open;
* the partition's two memory requests (``valid_s1`` and ``load_valid_s1``) and the state memory's
  write and read enables (``write_enable_q`` and ``read_enable_q``), so that no memory enable or
  address select moves between clock edges. A core reset that cleared them at once could move a
  weight memory's address in the hold window of a load's write and put the word at another
  address. Each macro's every input then comes from a register that changes only on the macro's
  own clock edge, and the timer checks every path to it. A request that is in these registers when
  the reset begins still reaches its memory on the next edge, at its own address.

A reset in scan mode therefore needs clock cycles as well. The test procedure is:

#. ``scan_mode`` = 1 and ``scan_en`` = 0, with both clocks stopped.
#. Both resets asserted.
#. At least 8 cycles of both clocks (the shift clock serves), with the resets still asserted.
#. Both clocks stopped, then both resets released.

Nothing times the reset ports against a clock in scan mode, so they are asserted and released only
while the clocks are stopped. After this procedure every register that has a reset holds its reset
value, which the four-state scan reset check shows on the final netlists.

The packet trackers on the fabric side of each FIFO are reset by ``fab_rst_n`` alone, so that they can
finish a packet that a core reset cut (interface note, "Resets").

Memories, clock gates and synchronizers
---------------------------------------

=================  ===============================  =====  ======================================
use                IHP macro                        count  sky130 reference
=================  ===============================  =====  ======================================
weights            RM_IHPSG13_1P_512x64_c2_bm_bist  8      two sky130_sram_2kbyte_1rw1r_32x512_8
checksums          RM_IHPSG13_1P_512x16_c2_bm_bist  4      one sky130_sram_2kbyte_1rw1r_32x512_8
h and c state      RM_IHPSG13_2P_512x32_c2_bm_bist  4      one sky130_sram_2kbyte_1rw1r_32x512_8
=================  ===============================  =====  ======================================

Every macro, clock gate and synchronizer is reached through a wrapper with the same module name in
``rtl/ihp/`` and ``rtl/sky130/``: ``rcu_sram_weight``, ``rcu_sram_checksum``, ``rcu_sram_state``,
``rcu_clock_gate`` and ``rcu_sync``. Both sets give a one-cycle read into the caller's register, so both
RTL configurations have the same cycle behaviour. The IHP wrappers tie ``A_DLY`` and ``B_DLY`` to 1
and the BIST inputs to 0. The sky130 state wrapper writes through the read-write port and reads through
the read port.

Memory clocks
~~~~~~~~~~~~~

A memory's clock to output takes most of a 140 MHz cycle at the slow corner: 6.42 to 6.56 ns for
the 512x64 weight memories, 6.25 to 6.39 ns for the 512x16 checksum memory and 6.56 to 6.86 ns
for the two-port state memories, 5% more when derated. With the capture register's setup time and
250 ps of uncertainty, a read into a register clocked at the memory's own arrival needs 7.3 to
7.5 ns in the partition and 7.62 ns at the top. Each memory is therefore clocked ahead of the
registers that capture its read data, by an advance built into the clock tree:

===================================  ==============  ===============
memory type                          target advance  least advance
===================================  ==============  ===============
``RM_IHPSG13_1P_512x64_c2_bm_bist``  0.4 ns          0.3 ns
``RM_IHPSG13_1P_512x16_c2_bm_bist``  0.4 ns          0.3 ns
``RM_IHPSG13_2P_512x32_c2_bm_bist``  1.0 ns          0.9 ns
===================================  ==============  ===============

The state memories need more, because the top flow keeps 0.3 ns of setup margin and the register
branch's early derate takes 5% of whatever the advance is built from. The clock-tree stage takes
each memory's clock pins off the clock net before the tree is built, so that the tree balances
the registers alone. It then puts a buffer at the memory's clock pins and feeds it from the latest
tap of the tree whose late arrival at slow, with the buffer, still lies the target advance ahead of
the early arrival of the capture registers (taken as 0.95/1.05 of their late one). Where no tap
gives the target, the tap with the largest advance is taken if it reaches the least advance, and
otherwise the stage stops. Placement sees the target advance as an ideal latency on the memories'
clock pins, so that it does not pull logic toward reads that the tree will fix. The constraints
carry no latency and no exception for it, so the advance holds in every mode and at both grades.
The advance shortens the paths into the memories by the same amount. Their address and data
setup times are negative at slow, and their enables (up to 0.97 ns of setup) come straight from
registers, so they keep ample slack. An earlier memory clock eases the hold of the memories'
inputs, and the reads keep the memory's 2.35 ns clock to output at fast against the advance.
``make memory-clocks`` reports each memory's arrival against its capture registers at slow and
fast on the final netlists.

Explicit clock gates (IHP ``sg13g2_slgcp_1``, sky130 ``sky130_fd_sc_hd__sdlclkp_1``, test enable on
``scan_en``) gate the drain registers, the vector buffer, the two cell-update buffers, the scale table and
the FIFO storage, and from release 1.7 every partition and the top's data registers (section "Clock
gating"). Every flip-flop is scanned, in eleven chains of one clock each, and each partition
chain continues through flip-flops of the top (section "Scan chains").

Clock gating
~~~~~~~~~~~~

The unit is idle most of the time, so its average power is its power with no command. Release 1.7
stops the clock of everything that has no work: each partition as a whole, and the top's storage and
data registers. Control stays on the free clock, because it must follow events from the fabric side
that no hold-off can bound, such as a result held by ``pkt_out_ready`` or a fabric reset that
restarts the output packet (review case R34). Nothing changes at any port in any cycle.

==========================  ===============================  ==================================================
gate                        clocks                           enable
==========================  ===============================  ==================================================
``g_partition[p].u_port``   partition p (``u_gemv_gate``)    hold-off count of partition p above 1, or
``.u_gemv_gate``                                             core reset
``g_partition[p].u_port``   the top's port registers of      a request to partition p, its hold-off count
``.u_port_gate``            partition p                      above 0, or core reset
``u_lane.u_data_gate``      the lane's data stages           ``in_valid`` or any stage valid
``u_cell.u_data_gate``      operand, product and rewrite     lane busy, lane output valid, stage 1 or 2 valid,
                            registers, and the 128 buffer    ``pass_read``, GRU rewrite or its first stage
                            entry gates behind it
``u_drain.u_data_gate``     ``value`` and ``sum``            any partition's ``drain_valid`` at the port
                                                             registers, or ``value_valid``
``u_state.u_data_gate``     request and read data            any write or read request, or read data leaving
                            registers                        the memories (``read_late``)
``u_encoder.u_queue_gate``  the four output queue entries    a job queued (``jobs`` > 0) or the queue not
                                                             empty
==========================  ===============================  ==================================================

A request to partition p is a broadcast beat (``bcast_valid``, shared by all four), a load addressed
to p, or p's ``drain_start``. Each sets p's hold-off count to 19, and the count falls by one each
core cycle. The deepest effect of a request is a drain: ``drain_start`` reaches the partition's port
register one edge after the top's, and the partition's ``drain_valid`` falls 18 partition edges
after that, so the partition's gate stays open while the count is above 1. The top's port registers
take ``drain_valid`` low one edge later, so their gate stays open while the count is above 0. A load
writes its memory two partition edges after the port register and the broadcast pipeline empties in
four, both well inside the hold-off. Every partition register that holds control has an asynchronous
core reset, except the two memory requests, which clear on the first partition edge in reset. Both
gates are open while the core reset is asserted, so that the partition and the port registers see
clock edges in reset. The memory requests need those edges, and a simulation model of an
asynchronous reset acts only on an edge, and the sign-off's gate-level runs simulate the partition
from its RTL: from a random start in which the reset was already low, partition 0's ``drain_valid``
kept its start value behind the closed gate, the port register took it at the end of reset, and the
drain receiver counted from then on, so the first step failed its checksum compare (final netlist,
seed 2, first release run of release 1.7). The count itself is reset with the core reset and stays
on the free clock.

The other gates follow their groups' valid bits, which stay on the free clock, so a group is clocked
exactly while a value moves through it and empties itself before the gate closes. The encoder's queue
entries are clocked while any job is queued, whatever ``pkt_out_ready`` does. The state memories'
data gate relies on port B's data being used three cycles after its request and at no other time
(the sequencer's h-half fill, the cell update's c or h read and the encoder's read-back all keep to
that).

Registers that sample every cycle without a qualifier may hold an old value behind a closed gate,
because nothing reads them then: the partitions' ``load_data_s1``, which sees the load bus of every
partition, the lane's scale multiplier input between steps, and the drain receiver's ``value``,
which holds zero after a drain as it would with the clock running (review case R37).

The decoder, configuration and flags, sequencer, commit and alarm, reset control, track valid bits,
both FIFOs' pointers, synchronizers and output registers, the encoder's jobs, phase, queue pointers
and count, and the spare flip-flops stay on the free clock. The state memories' clock pins stay on the
free trunk with their advance (section "Memory clocks"); with their enables low they draw no clock
power.

Assertions in the RTL check each gate's qualifiers: while a gate is closed, no valid bit, write
enable, drain start or buffer-gate enable reaches its group or stays inside it, and a partition's
``drain_valid`` is low behind its closed gate. They run in every bench run on the RTL. The fault
``tests/faults/partition_gate_early.patch``, listed under ``[[fault]]`` in the top's configurations,
closes the partitions' gates one cycle before the end of a drain, and the bench must fail on it.

Each partition's gate stands at the partition's clock pin, fixed there before placement
(``flow_place_pin_gates``), so that the gated net stays short and the gate's clock pin joins the tree
where the partition's pin stood. The tree builder balances it against the top's registers and puts
one buffer between the gate and the partition's pin. Every
enable is a few gates behind the registers of the sequencer, the decoder or the group itself, and
must meet its gate's setup at the gate's early clock arrival in both modes and at both grades. In
shift mode ``scan_en`` holds every gate open.

Sizes
-----

The first synthesis for IHP, with registers kept for the sign-off comparison, gave these counts.
The plan's estimates were 16,000 cells for a partition and 14,000 for the top's own logic. The
planned sizes below replace them, and no function was added or removed.

=========================  ======  ===========  ================  =================
level                      cells   flip-flops   cell area (um2)   macro area (um2)
=========================  ======  ===========  ================  =================
partition ``rcu_gemv``      9,175  1,574        153,028           345,514
top, own logic             25,149  6,518        500,619           602,601
=========================  ======  ===========  ================  =================

After layout the levels hold these placed instances (``scripts/cell_report.py`` on the final layouts
of run ``clean_1_7_1``, release 1.7.1). Repair buffers are the buffers, inverters and delay cells
that timing, slew, fanout, hold and port repair added. Spare cells are the top's clusters with their
ties and diodes (section "Spare cells"). The kit has no tap cells.

==========  =======  =========  ======  =====  =====  ======  =====  ======  =======  =====  =============
level       planned  synthesis  logic   spare  ties   repair  clock  diodes  fill     decap  without fill
                                                              tree
==========  =======  =========  ======  =====  =====  ======  =====  ======  =======  =====  =============
partition   16,000   9,316      9,037   0      462    1,460   415    103     12,475   0      11,477
top, own    14,000   25,551     23,397  799    1,026  8,285   1,862  712     58,999   0      36,081
==========  =======  =========  ======  =====  =====  ======  =====  ======  =======  =====  =============

The partition is smaller than estimated because its lanes are plain 8 x 8 multipliers with one
accumulator each. The top is larger, because its 6,518 flip-flops include the two 64 x 16
cell-update buffers (2,048), the 128 x 8 vector buffer (1,024) and the FIFO storage (1,024), each
with its read multiplexers, and the nonlinearity lane alone is about 4,000 cells.

Floorplan
---------

Utilization means standard-cell area, after scan replacement, over the core area less the macro
area. Partitions start at 53%.

Partition
~~~~~~~~~

The outline was derived from the measured area of release 1.0. 175,924 um2 of cells after scan
replacement at 53% need 331,932 um2 beside the 345,514 um2 of memories, so the core is
677,446 um2, which at 1.2:1 is 902.88 x 752.22 um (52.7% once rounded to whole rows and sites).
The top's floorplan, pins and spare lattice are built around this outline, so it is fixed in the
flow's settings from release 1.6 on. The 140 MHz netlist has 176,946 um2 after scan replacement,
53.0% of the same core; the rule alone would have grown it by one row and nine sites.

* Weight memory A lies on the north edge with its pin edge facing south, and B on the south edge
  facing north (mirrored). Both are flush with the west edge. The band between them is 370 um high
  and holds the MAC lanes, lanes 0 to 7 under A and 8 to 15 over B.
* The checksum memory would fit beside B only in a core at least 1,045 um wide, which would leave
  the cells 31% of the free area. It therefore stands at the east end of the band, facing south.
* All signal pins are on the west edge at the band, on Metal3 and Metal5. Signals use Metal1 to
  Metal5.
* Grid: Metal1 rails, Metal5 straps across the memories' upright Metal4 supply pins, and
  TopMetal1 straps that are the partition's supply pins. Metal5 straps over the band were dropped,
  because Metal5 runs parallel to the Metal1 rails and only blocked their via stacks.

Top
~~~

The top is 1.5:1 with a central hub column between two columns of partitions. Partitions 0 and 1
form the north row and 2 and 3 the south row. Partitions 0 and 2 stand west of the hub and are
mirrored, so that every partition's pin segment faces the hub, and the broadcast, drain and commit
paths have about the same length for all four. The hub holds the control, broadcast, drain receiver,
nonlinearity lane, cell update and the four state memories.

Outline
^^^^^^^

The height is set by the east column, which holds two partitions and the keep-out. The keep-out
reaches the die's corner, so the north core margin lies inside it:

==========================================  ==========
item                                        um
==========================================  ==========
core margin, south (3 rows)                 11.34
partitions 1 and 3                          2 x 759.78
channel between them (4 rows, at most 25)   15.12
clearance to the keep-out (3 rows)          11.34
keep-out, to the die's north edge           250.00
sum                                         1,807.36
in whole rows of 3.78 um                    1,810.62
==========================================  ==========

The die is three rows taller than that, 1,821.96 um, which leaves 25.94 um between partition 1 and
the keep-out. At 1.5:1 it is 2,733.12 x 1,821.96 um (4,979,635 um2, in whole sites of 0.48 um),
under the goal of 5,000,000 um2. The core margin is 10.08 um (21 sites) at the west and east edges
and 11.34 um at the south and north, so the core is 2,712.96 x 1,799.28 um, and the hub is what the
partitions leave of it: 2,712.96 - 2 x 910.56 - 2 x 5 um of halo = 881.84 um, from x = 925.64 to
1,807.48 um. One more row would give 5,000,483 um2. The smallest die in whole rows, 2,716.32 x
1,810.62 um, would narrow the hub to 865.04 um and the columns beside the memories by 8.4 um each,
for 1.2% less area, so the three spare rows are kept for the columns.

Release 1.0.1 had the same partitions on a die of 2,948.64 x 1,965.60 um with a hub of 1,097.36 um.
Its state memories stood upright, in face-to-face pairs across the hub, and a wire between the two
partition rows could pass a memory only on TopMetal1 or in the columns beside it. On a hub of 881.84
um those columns were 93 um wide, and the first global route put 1,063 wires across a cut through
the lower memory of the south pair against 742 tracks (``runs/top_route_signoff.rst``). The hub was
widened to 1,097.36 um to fix that, and the die grew to keep 1.5:1.

State memories
^^^^^^^^^^^^^^

Upright pairs do not fit the smaller outline (review cases R10 and R11). The memories are turned
instead, so that no memory stands across the hub's north-south traffic.

* Each pair is two memories turned by 90 degrees, face to face about a vertical channel of 90.72 um
  (189 sites) that holds the registers at their pins. The west memory is R90, with its pin edge
  facing east, and the east memory MXR90, with its pin edge facing west, so equal pins of the two
  memories stand at the same height. A turned memory is 219.77 um wide and 685.49 um high, and a
  pair is 530.26 um wide.
* The pairs are centred in the hub, with their west edges at x = 1,101.32 um. Columns of 175.68 um
  (west) and 175.90 um (east) stay free beside them, 170 um once the 5 um halos are taken off.
* There is one pair for each partition row, centred on the row: the south pair from y = 49.14 to
  734.63 um and the north pair from 824.04 to 1,509.53 um (10 rows above each row's bottom edge).
  The partition pin segments (y = 219.24 to 562.80 um in the south row, 994.14 to 1,337.70 um in the
  north row) therefore face the memories' sides across the columns, and a wire from a partition
  pin to the hub's logic runs east or west on Metal3 or Metal5, over a memory where it must.
* The hub's logic takes the columns, the pairs' channels, the band of 89.41 um between the two
  pairs and the strip above the north pair.

Wires against tracks
^^^^^^^^^^^^^^^^^^^^

A memory blocks Metal1 to Metal4. Metal2 and Metal4 (0.48 um tracks) and TopMetal1 are the
vertical signal layers. TopMetal1 has 2.28 um tracks, but its width and spacing of 1.64 um each let
a wire use only every second track, and its supply straps take a few more. The flow keeps 40% of
Metal2 and 10% of Metal4 in reserve for the router. A net can cross a horizontal cut anywhere
between the partitions' pin edges, 891.84 um apart, and the tracks there are:

=================================  ==========  ================  ==========================
horizontal cut of the hub          free width  Metal2 and        all vertical tracks,
                                   on Metal2   Metal4 tracks     after reserve
                                   and Metal4
=================================  ==========  ================  ==========================
below the south pair (y < 49)      891.84 um   3,716             2,787 + 186 = 2,973
through a pair                     452.30 um   1,884             1,413 + 178 = 1,591
between the pairs (y 735 to 824)   891.84 um   3,716             2,787 + 184 = 2,971
above the north pair (y > 1,510)   891.84 um   3,716             2,973
=================================  ==========  ================  ==========================

The demand at a cut through a pair is bounded by the nets that connect the two sides: the 314
partition signals of one row, the 150 nets of one pair, the 25 south pins, and the broadcast, load
and drain nets between the hub's logic and the rows. The most ever counted at one cut was 1,063, in
the first route of release 1.0 on upright pairs, which is 67% of the 1,591 tracks through a turned
pair. Release 1.0.1 put 797 wires across the same cut.

The hub cut count (``scripts/hub_cuts.tcl``) counts the nets that cross each horizontal cut of the
hub, one every five rows from halfway up the core's third row, against that cut's tracks. No cut
may need more than 70% of its tracks. The tracks leave out the memories, the supply straps and
every routing obstruction. Each obstruction is widened by half a wire and one spacing on both
sides, because a narrow one, such as a spare output pin's (section "Spare cells"), still takes
every track whose wire could not pass it at the layer's spacing. The count runs on three layouts:

* CI's own placement on the early partition views (``make top-cuts`` in CI)
* the placement of the routed layout (``make top-cuts`` in ``make signoff``)
* the final layout (``make top-cuts-final``), whose cells and obstructions are those that were
  routed.

The limit is conservative. In release 1.1 a placement on the early views needed 73.6% and still
routed with no violation (``runs/clean_1_1.rst``).

The clock tree adds nets across the cuts. Each cell-update clock gate drives one 16-bit word, and
the word's bits lie in their bit slices over up to 800 um of the hub's height, so a gated tree
whose leaves take at most 60 um of sinks splits each word into up to ten leaves behind another
level, and two or three of each gate's nets cross the hub beside a pair. From release 1.6 the
top's leaf clusters take up to 150 um, and the release run ``clean_1_6`` needed 62.3% after
placement, 69.9% on the routed layout and 68.9% on CI's placement (``runs/clean_1_6.rst``).

Pins
^^^^

* Packet, clock and reset pins are on the west edge at the strip above the north row, from y =
  1,551.02 to 1,810.62 um. The fabric-clock logic is placed beside them.
* ``alarm`` and the scan pins are on the south edge under the hub, between x = 925.64 and 1,807.48
  um. The south pair ends 37.8 um above the core's edge, so the pins' Metal4 is clear of it.
* Every signal pin stays where release 1.3 placed it, so the chip's wiring to the block does not
  change. The floorplan places each pin from the pin map ``flow/rcu_top/pin_map.txt`` (written by
  ``scripts/pin_map.py`` from release 1.3's final DEF) instead of running the pin placer. The
  floorplan stage fails when a mapped pin lies outside its group's region given above or when a
  port has no place, and the floorplan check fails when a pin of the layout stands elsewhere than
  its map entry. Release 1.5's
  first layout, in which the placer still placed the pins on the merged netlist, moved
  ``scan_out[8]`` to ``scan_out[10]`` by 6.7 to 12.5 um and most west pins within their groups.
* Pins use Metal3 and Metal5 on the west edge and Metal4 on the south edge.

Keep-out and channels
^^^^^^^^^^^^^^^^^^^^^

* The 250 um keep-out at the northeast corner, from (2,483.12, 1,571.96) to (2,733.12, 1,821.96) um,
  has a placement blockage and a routing blockage on every layer, its rows are cut, and the grid
  stops short of it. It forces a strip across the north of the die, 259.60 um high from the
  partitions' halo to the core's top edge.
* The channels between stacked partitions are 15.12 um, plain, with a placement blockage and no rows.

Grid
^^^^

* TopMetal2 straps, 2.4 um wide at a 37.8 um pitch, run over the whole die and join the
  partitions' TopMetal1 supply pins. Straps wider than 5.0 um would bring the wide-line spacing
  rule of TopMetal2 (5 um over a parallel run of 50 um) onto the signal wires beside them. The IR
  drop leaves no need for wider straps.
* Outside the partitions the top has Metal1 rails and TopMetal1 straps (2.2 um at a 75.6 um pitch),
  all tied to TopMetal2 (review case R9).
* A turned memory's Metal4 supply pins run east and west, parallel to Metal5, so Metal5 can't cross
  them. Each memory gets its own TopMetal1 straps instead, 2.2 um wide at a 37.8 um pitch, with via
  stacks to the Metal4 pins below and to TopMetal2 above. Within 47 um of the pin edge only short
  ``VDD!`` pins end, and the array supply ``VDDARRAY!`` starts beyond 53 um, so the pitch puts at
  least one ``VDD`` strap over each region. ``VSS!`` and some ``VDD!`` pins run the full depth.
* The straps are fed at their west and east ends. The straps in the top 250 um end at the keep-out
  and are fed from the west only. The feed points are written from the layout into
  ``signoff/rcu_top_supply.toml`` (integration notes, "Supply").

Utilization
^^^^^^^^^^^

The free core is the core (4,881,374 um2) less the partitions (2,767,301 um2), the state memories
(602,601 um2), the 57,259 um2 of the keep-out inside the core and the two channels (27,535 um2):
1,426,678 um2, or 1.43 mm2. The top's own cells after scan replacement (601,748 um2) fill 42.2% of
it, and the 705,983 um2 placed in release 1.0.1 would fill 49.5%, under the 53% that the flow
allows. The hub alone, between the partitions' pin edges and less the memories and their halos,
has 965,459 um2, and the placer fills it to about 52% and takes the rest of the cells into the
strip (review case A2).

Scan chains
-----------

Every flip-flop is scanned, and each of the eleven chains shifts on one clock. Tester time is set by
the longest chain, so the ten ``core_clk`` chains are balanced. Each partition has two chains of 787
flip-flops, stitched in its own layout. Chain k (0 to 7) enters at ``scan_in[k]``, runs through
chain k mod 2 of partition ``g_partition[k/2]`` and then through a segment of the top's
``core_clk`` flip-flops to ``scan_out[k]``. Chains 8 and 9 hold the rest of the top's ``core_clk``
flip-flops, and chain 10 holds every ``fab_clk`` flip-flop.

The lengths follow from the flip-flop counts of the database:

======================================================  ==========
flip-flops                                              count
======================================================  ==========
``core_clk``, in the eight partition chains (8 x 787)   6,296
``core_clk``, in the top (43 spare among them)          5,999
``core_clk``, all, over ten chains                      12,295
``fab_clk``, in the top (4 spare among them)            655
======================================================  ==========

12,295 over ten chains is 1,229.5, so five ``core_clk`` chains hold 1,230 flip-flops and five hold
1,229 (release 1.7's hold-off counts added 20 flip-flops and the state memory's ``read_late`` one
more). The first chains in port order take the extra flip-flops, so the segments of chains 0 to 4
hold 443 and those of chains 5 to 7 hold 442.

=====  ===============  ================  ============  ======================  =========  =====  =====
chain  scan input       scan output       clock         partition chain         partition  top    total
=====  ===============  ================  ============  ======================  =========  =====  =====
0      ``scan_in[0]``   ``scan_out[0]``   ``core_clk``  ``g_partition[0]``, 0   787        443    1,230
1      ``scan_in[1]``   ``scan_out[1]``   ``core_clk``  ``g_partition[0]``, 1   787        443    1,230
2      ``scan_in[2]``   ``scan_out[2]``   ``core_clk``  ``g_partition[1]``, 0   787        443    1,230
3      ``scan_in[3]``   ``scan_out[3]``   ``core_clk``  ``g_partition[1]``, 1   787        443    1,230
4      ``scan_in[4]``   ``scan_out[4]``   ``core_clk``  ``g_partition[2]``, 0   787        443    1,230
5      ``scan_in[5]``   ``scan_out[5]``   ``core_clk``  ``g_partition[2]``, 1   787        442    1,229
6      ``scan_in[6]``   ``scan_out[6]``   ``core_clk``  ``g_partition[3]``, 0   787        442    1,229
7      ``scan_in[7]``   ``scan_out[7]``   ``core_clk``  ``g_partition[3]``, 1   787        442    1,229
8      ``scan_in[8]``   ``scan_out[8]``   ``core_clk``  none                    0          1,229  1,229
9      ``scan_in[9]``   ``scan_out[9]``   ``core_clk``  none                    0          1,229  1,229
10     ``scan_in[10]``  ``scan_out[10]``  ``fab_clk``   none                    0          655    655
=====  ===============  ================  ============  ======================  =========  =====  =====

The stitcher computes these lengths from the flip-flops that it finds in the database and from
``flow(scan_block_flops)``, the partition's share of each chain. A pattern load or unload takes
1,230 shift cycles, 49.2 us at 25 MHz. Releases up to 1.4 kept all of the top's ``core_clk``
flip-flops in chains 8 and 9, 2,989 each, which took 2,989 cycles (119.6 us).

* No chain crosses a clock. The spare flip-flops stay in chains of their own clock.
* The hand-over from a partition's last flip-flop to the first of its segment is a path between two
  clock trees. No lock-up latch is used. The flow reads the shift constraints with the scan controls
  free, so its hold repair covers the eight hand-overs, and flat timing in shift mode at the fast
  corner, with 50 ps of hold uncertainty, reports each of them by name (review case R26). In run
  ``clean_1_6`` their hold slack ran from +0.241 to +0.638 ns and their setup slack from +38.74 to
  +39.23 ns at both grades. A latch, if one were ever needed, would go in at all eight hand-overs from the first
  layout, with an allowance in sign-off's structure check and both chain tracers taught to pass it.
* The eleven scan ports keep the pins, layers, sides and places that release 1.3 gave them
  (section "Pins"), so the chip's wiring to the block does not change.
* The partition keeps its two chains of 787 flip-flops. Release 1.6 rebuilt it at 140 MHz with
  the same flip-flop count, so the chains did not need rebalancing.

Stitching
~~~~~~~~~

The top's stitcher (``flow/rcu_top/scan.tcl``) runs in the placement stage. It first runs the
timing-driven placement and then stitches on the places that it gives, because that placement moves
many flip-flops by hundreds of microns from the places for wire length alone. In the first version,
which stitched before it, chain 1 grew from 17.4 mm of stitch wire to 36.1 mm once placed
(``runs/top_balanced_chains.rst``). In the release run ``clean_1_5c`` chain 1 has 18.9 mm after
placement, and the top's stitch wire of all eleven chains is 212 mm.

* The RTL wires each partition's scan output to ``scan_out[k]``. The stitcher finds the segment's
  start by query, from ``scan_out[k]`` back through any repeaters that placement put on that net to
  the partition's pin. The repeaters are removed when the port moves to the segment's end, and the
  net from the partition's pin is renamed ``scan_handover_<k>``, so that the final netlist and its
  parasitics give the hand-over the same name.
* A segment takes flip-flops only on its partition's side of the hub. On each side the lower
  partition's segments take the lowest flip-flops of the clock and the upper partition's the next
  band up. The two segments of one partition share their band in columns, the first chain nearest
  the partition.
* Chains 8, 9 and 10 have no partition. Each begins and ends on the four flip-flops nearest its
  ports (``flow(scan_port_flops)``). Chains 8 and 9 then split the rest of the top's ``core_clk``
  flip-flops by x, and chain 10 takes the rest of the ``fab_clk`` ones. Their ports are on the south
  edge, while most of their flip-flops lie far up the hub or in the north strip. In development run
  ``dev_1_5a``, whose port nets crossed the die, the hand-off views read ``scan_in[8]`` and
  ``scan_in[9]`` 65 and 169 ps kinder than sign-off, and ``make handoff-check`` failed.
* A hop of more than 400 um between such a chain's port and its nearest flip-flop is driven by a
  ``sg13g2_buf_8`` repeater (``scan_repeater_<chain>_in`` beside the port, ``scan_repeater_<chain>_out``
  beside the last flip-flop), which timing repair may not resize. Every ``fab_clk`` flip-flop lies by
  the packet ports in the north strip, so chain 10's first and last hops are about 1.6 mm long and
  both carry one. Before the repeater, the port buffer alone drove the first hop, and in run
  ``clean_1_5a`` the hand-off views read ``scan_in[10]`` 61 ps kinder in hold than sign-off. With
  the repeaters, in the release run ``clean_1_5c``, the hand-off check passed, and the kindest view
  was ``scan_in[10]`` at +18 ps at the slow corner.
* Each segment is ordered as a short path from its entry to its exit. The entry is the
  partition's scan output pin, or for chains 8 to 10 the last of the flip-flops by the scan input,
  and the exit is the scan output or the first of the flip-flops by it. The stitcher builds the
  nearest-neighbour path and then applies 2-opt and Or-opt moves (a run of up to three flip-flops
  moved elsewhere) over each flip-flop's ten nearest neighbours, with both ends held. The eleven
  chains take about 2 s in all.
* A hop that reaches the hub costs ``flow(scan_line_cost)`` (15 um) more for every line of the hub
  cut count that it crosses (one every five rows from halfway up the core's third row), so that
  few hops lie across the busiest lines. Up to release 1.6 each chain ran back and forth along
  strips of five rows between those lines instead. On release 1.6's netlist the short path gives:

  ========================================  ============  ============
  figure                                    strips        short path
  ========================================  ============  ============
  stitch wire at the stitch                 212.8 mm      158.0 mm
  stitch wire after placement               222.6 mm      180.4 mm
  stitch wire on the final layout           216.5 mm      174.6 mm
  hub's busiest line after placement        62.3%         60.5%
  hub's busiest line on the routed layout   69.9%         66.3%
  ========================================  ============  ============

  The timing-driven placement after the stitch moves most flip-flops, so any change of the order
  moves the hub's busiest line by a few points. Orderings with charges of 0 to 30 um put it
  between 60.5% and 67.0% after placement (section "Wires against tracks").
* A flip-flop whose data comes from a port, a tie cell or a flip-flop of another clock never ends
  a chain. Such a flip-flop is the first stage of a synchronizer, which must feed its second stage
  alone, or a spare flip-flop.

Checks
~~~~~~

The floorplan check (``scripts/check_floorplan.py``) traces every chain of the top from its scan
input through the partition to its scan output. It takes the length of each partition chain from
the partition's own DEF (``--partition-def``) and prints a table of every chain with its clock, its
partition and own flip-flops and its first and last own flip-flop.

=====================  ==========================================================================
item                   rule
=====================  ==========================================================================
``partition chains``   the partition's two chains, traced in its own DEF, each on one clock, with
                       every scan flip-flop on one of them
``scan chains``        every chain reaches its scan output, and every scan flip-flop is on a chain
``scan chain clocks``  every chain on one clock, the one that ``flow(scan_clocks)`` gives it
``scan block flops``   ``flow(scan_block_flops)`` equal to the partition flip-flops that each chain
                       passes in the layout
``scan balance``       no chain longer than the balanced length (1,230), and no two ``core_clk``
                       chains differing by more than one
=====================  ==========================================================================

Its bad cases (``tests/check_floorplan_bad.sh``) move one flip-flop into the longest ``core_clk``
chain, from the shortest one, which must fail ``scan balance``, and from the ``fab_clk`` chain,
which must fail ``scan chain clocks``.

* Flat timing in shift mode at the fast corner (``make top-flat``) names the eight hand-over paths
  with their setup and hold slack, and fails on a negative slack or a hand-over that it cannot find.
  Its bad case (``make top-flat-bad``) cuts chain 0's hand-over in a copy of the final netlist.
* ``tests/scan_shift.sh`` shifts through all eleven chains of the final netlists with the partition
  netlist linked in, and holds each length to the placement log. Its bad cases cut a chain link and
  cross chains 0 and 1 at the hand-over.
* ``tests/scan_reset.sh`` finds each partition register's place in the unloaded chains from the
  point where its chain enters the partition.
* ``make top-scan-wire`` reports each chain's stitch wire and longest hop on the placed top and the
  stitch hops across each line of the hub cut count. It is a report for run records, with no limit.

Spare cells
-----------

The top carries clusters of spare cells, so that a small fix after tape-out can be made in metal
and vias only. The clusters stand on a staggered lattice over the top's standard-cell area, which
is the hub and the north strip with the rows under the keep-out. Every standard-cell site of the top
lies within 200 um (Manhattan) of a cluster's centre. The partitions carry no spare cells, so a
change inside a partition still needs its base layers. The logic that a late fix most often touches
(decoder, configuration registers, encoder, drain receiver and commit) is all in the top.

Lattice
~~~~~~~

* Lattice points stand in rows 190 um apart, 380 um apart within a row, and alternate rows are
  offset by 190 um. Each point then covers a square turned by 45 degrees with a half-diagonal of
  190 um, and these squares tile an open plane, so every point of the plane lies within 190 um of a
  lattice point.
* The lattice is anchored on the hub's centre line and the strip's middle. The flow tries the 16
  offsets on a grid of 95 um in x and 47.5 um in y within one period and keeps the one that needs
  the fewest clusters, the first of equal ones. The layout of run ``clean_1_3`` uses 95 um in x and 0 in y.
* A lattice point whose nearest free spot for a cluster lies more than 100 um away stands deep
  inside a partition or a memory and is dropped. Every other point puts a cluster on that spot.
* The lattice alone leaves sites beyond 200 um along the strip's north and south edges and beside
  the memories. In the strip, 259.60 um high, two lattice rows 190 um apart stand about 35 um inside
  the edges, so a site on an edge midway between two points of the nearer row lies about 225 um
  from either of them.
* To close these gaps each row is sampled every 10 um and at its east end, and each sample is
  held to 195 um, which leaves 5 um for the spacing of the samples. While a sample is uncovered, a
  cluster goes on the free spot near the first uncovered sample that covers the most uncovered
  samples. Then each cluster whose removal leaves all samples covered is removed, the least used
  first.

==============================  ========
clusters of run ``clean_1_3``   count
==============================  ========
on the lattice                  45
added for coverage              4
removed as redundant            2
total                           47
==============================  ========

Cluster
~~~~~~~

Every cluster holds the same cells. Gates have drive 2 where the library has it, so that they can
drive the longer wires of a fix. The library has no XOR or O21AI of drive 2.

=========  ========================  =====  ===========  =========================================
label      cell                      count  width (um)   use
=========  ========================  =====  ===========  =========================================
flop       ``sg13g2_sdfrbpq_1``      1      16.80        scan flip-flop with reset, as in the design
mux        ``sg13g2_mux2_2``         1      5.28
delay      ``sg13g2_dlygate4sd3_1``  1      4.32         hold delay on a short new path
xor        ``sg13g2_xor2_1``         1      3.84
buffer     ``sg13g2_buf_4``          1      3.84         long wires and fanout
nand       ``sg13g2_nand2_2``        1      2.88
aoi        ``sg13g2_a21oi_2``        1      3.84
oai        ``sg13g2_o21ai_1``        1      2.40
inverter   ``sg13g2_inv_2``          3      5.76
nor        ``sg13g2_nor2_2``         1      2.88
tielo      ``sg13g2_tielo``          2      3.84         ties
tiehi      ``sg13g2_tiehi``          1      1.92         ties
diode      ``sg13g2_antennanp``      2      2.88         pin left open
all                                  17     60.48
=========  ========================  =====  ===========  =========================================

The twelve cells from ``flop`` to ``nor`` are the cluster's logic cells. The cells stand in two
stacked rows, and a cluster reserves 33.12 x 7.56 um (69 sites by two rows). That is six sites more
than half the cells' width, because no cell is split between the rows.

Ties
~~~~

Every input of a spare gate is tied to a tie cell of its own cluster, and every gate output is left
open. A cluster has 21 tied inputs, the 20 gate inputs and the flip-flop's D. The library's fanout
limit of 8, which sign-off applies to every net, lets one tie-low and one tie-high cell take only 16
of them, so a cluster has two tie-low cells and one tie-high cell.

==========================  ==================  ===============================================  =====
net                         driver              loads                                            loads
==========================  ==================  ===============================================  =====
``spare_<cluster>_low0``    first tie-low       flip-flop D, mux A0, A1 and S, delay A, xor A    8
                                                and B, buffer A
``spare_<cluster>_high0``   tie-high            nand A and B, aoi A1, A2 and B1, oai A1, A2      8
                                                and B1
``spare_<cluster>_low1``    second tie-low      the three inverters' A, nor A and B              5
==========================  ==================  ===============================================  =====

The spare gates, the tie cells and their nets are marked dont-touch, so that buffer removal,
design and timing repair and resizing leave them as they are. The constant inputs block every
timing arc through a spare gate, so no timing exception is written for the spare cells. An
exception that matches no path is an error in sign-off and in the flow's strict constraint reading.
Sign-off's structure check reports nothing on the spare cells, so the top's configuration lists no
allowance for them. An allowance that matches nothing would fail the check.

Spare flip-flops
~~~~~~~~~~~~~~~~

A metal-only fix cannot add a clock, reset, scan-enable or chain connection where the trees and
the buffered nets are full, so each spare flip-flop is connected when it is inserted:

=========  ===================================================================================
pin        connection
=========  ===================================================================================
CLK        the port net of its area's clock, before the clock tree is built, so that the tree
           builder hangs it on a free-running (ungated) leaf
RESET_B    that clock's reset after the scan bypass (``core_rst_core_n`` or ``fab_rst_fab_n``)
SCE        ``scan_en``
SCD        the chain, by the top's chain stitcher
D          ``spare_<cluster>_low0``, so the flip-flop holds 0 after reset and in functional mode
Q          ``spare_<cluster>_q``, which the stitcher takes to the next scan input
=========  ===================================================================================

* In the strip west of the hub, where the input FIFO's write side meets the decoder, the clusters
  take ``fab_clk`` and ``core_clk`` in turn. Everywhere else the spare flip-flops are on
  ``core_clk``. The layout of run ``clean_1_3`` has 4 spare flip-flops on ``fab_clk`` and 43 on ``core_clk``.
* The reset net is found by query as the scan-bypass multiplexer that reads both the reset port and
  the synchronizer's output (``u_reset.u_core_core.q`` or ``u_reset.u_fab_fab.q``). The insertion
  stops unless it finds exactly one.
* The stitcher puts each spare flip-flop into a chain of its clock, one of chains 0 to 9 for
  ``core_clk`` and chain 10 for ``fab_clk`` (section "Scan chains"). A flip-flop whose D comes from
  a tie cell does not end a chain, so no spare flip-flop drives a scan output.
* The spare flip-flops are not marked dont-touch, because the clock-tree builder refuses
  dont-touch sinks. The clock trees, the reset and ``scan_en`` buffering and the chain lengths
  include them.

A later fix changes only D and Q of a spare flip-flop.

Insertion and names
~~~~~~~~~~~~~~~~~~~

The clusters are inserted by ``flow/rcu_top/spares.tcl`` at the end of the flow's power-grid
stage, after the macros, the cut rows and the grid and before the first global placement. The
floorplan already cuts the rows at the macros' 5 um halos, at the channels and at the keep-out, so
every site of a row is legal, and a cluster takes the same span of two stacked rows. Clusters in
one row are kept at least four sites apart. The spare cells are placed FIRM (fixed) on their sites,
and the placer fills around them. They are not in the synthesized netlist.

* Cells are named ``spare_<cluster>_<label>_<index>``, with the labels of the table above and the
  index counting the cells of one label in the cluster from 0 (``spare_07_inverter_2``,
  ``spare_12_flop_0``).
* Clusters are numbered with two digits from south to north, and from west to east among clusters
  at the same height.
* Tie nets are ``spare_<cluster>_low0``, ``spare_<cluster>_high0`` and ``spare_<cluster>_low1``,
  and the flip-flop's Q net is ``spare_<cluster>_q``.

Open outputs
~~~~~~~~~~~~

Release 1.4 found a spare gate output under a Metal2 wire of another net, where a fix could reach it
only through a short. From release 1.5 the insertion puts a Metal2 routing obstruction over every
Metal1 shape of each open spare gate output, 517 outputs in all (11 gates in each of 47 clusters).
The obstructions are made in the power-grid stage, so every later database carries them and the
router keeps other nets' Metal2 off the pins. They are routing obstructions only and never reach the
GDS. A metal fix takes the obstruction off each pin that it uses.

From release 1.7 an output's obstruction leaves open the Metal1 shapes that lie across an input of
the same cell, overlapping it in x within 0.5 um above or below it, because that input's Metal2
landing runs vertically through them; where every shape does, the one farthest from the inputs stays
covered. One free landing on the pin is all that a fix needs. The output of ``sg13g2_nand2_2`` wraps
its own input ``A``, and with the whole output covered, ``A``'s Metal2 landing had no room on the
tracks. The first route of release 1.7, where global routing kept every layer on its tracks, ended
with the router's patch at ``A`` touching the obstruction in 18 clusters (36 shorts) and did not
close. A first version of the rule also opened shapes beside an input within 0.5 um, and in its
release run another net's Metal2 over the opened bar of ``spare_20_aoi_0/Y`` left the spare-pin
trial a short there, so shapes beside an input stay covered. The 517 outputs now carry 1,551
obstructions.

The obstructions are kept to the pins, not spread over whole clusters (review case R27). Metal2
blocked over a whole cluster would cost about 41 vertical tracks, and where a lattice row puts two
clusters at one height in the hub, the worst cut of the hub cut count would go over its 70% limit.
The pin obstructions cost nothing at the worst cut, which passes through a memory pair, and take 3
Metal2 tracks off the one cut that crosses a cluster row (``runs/top_spare_pins.rst``).

A free pin alone does not show that a fix can reach it, so ``make signoff`` runs a trial route on a
scratch copy of the final top (``make top-spare-trial``, ``tests/spare_trial.sh``). In each cluster
the gates are paired and drive each other's inputs, and each spare flip-flop's Q gets a branch to a
gate input, started from its held chain wire, as a fix would tap that wire. The 564 outputs (517
gate outputs and 47 flip-flop outputs) are routed in five rounds with the kept fix library, on
Metal1 to Metal3 with every other net held. Each round is spliced into the final DEF, checked for
open nets, checked by the router's design rule check over each cluster and held to its fix list by
the floorplan check. The trial fails and names every output that it does not reach without a
violation. Its bad case (``make top-spare-trial-bad``) takes the obstructions off
``spare_19_aoi_0/Y`` in a copy of the final DEF and covers the pin with Metal2 wires of the nearest
other net, as release 1.4 found it, and the trial must fail there and name that output. The
integration notes ("Spare cells") say what the trial shows and what it leaves to the fix.

Checks
~~~~~~

The floorplan check (``scripts/check_floorplan.py``) judges the spare cells on CI's placement of the
top and, in ``make signoff``, on the final layout:

==========================  ==================================================================
item                        rule
==========================  ==================================================================
``spare cells``             each cluster holds the cells of the cluster table, by type
``spare logic share``       the spare logic cells are 1% to 3% of the placed logic cells
``spare reach``             every point of every row's centre line lies within 200 um of a
                            cluster's centre, measured exactly along each row segment
``spare ties``              each tied input is on a tie net of its own cluster, with at most
                            8 loads
``spare placement``         every spare cell is fixed
``spare flip-flops``        clock on a free-running leaf of the right domain, reset, scan
                            enable, chain and D as in the spare flip-flops' table
``spare outputs``           no spare gate drives a net, except the cells of a fix list
``fix list``                with ``--fix-list`` only: every listed cell connected as listed,
                            with every signal pin, and every net that a used cell moved listed
==========================  ==================================================================

The check's bad cases (``tests/check_floorplan_bad.sh``) fail ``spare cells`` with one cluster
removed and ``spare flip-flops`` with a spare flip-flop's clock moved to its tie-low net. With
``--fix-list`` it takes the final DEF and fix list of the spare-pin trial's first round, passes with
that list and fails ``spare outputs`` with the first used gate left off it. The size
report (``scripts/cell_report.py``) counts the spare cells in a class ``spare`` of their own. Scan
shift runs through every chain with the spare flip-flops in it. The scan-mode reset check
(``tests/scan_reset.sh``) runs on the final netlists and holds every spare flip-flop at 0 after the
functional reset and after the scan procedure, and its bad case holds one at 1. The four-state reset
check plays the RTL, which has no spare flip-flops.

Count and area
~~~~~~~~~~~~~~

The spare logic cells must number between 1% and 3% of the top's own placed logic cells, 23,189
in release 1.2, and the ties and diodes are outside that count. At 12 logic cells a cluster this
allows 20 to 57 clusters, and coverage sets the number within that range. A square grid meets the
200 um rule only at a pitch of 200 um, which gives each point 40,000 um2, and would need about 62
clusters (744 logic cells, 3.2%). The staggered lattice gives each point 72,200 um2 (380 x 190 um),
because its squares of 190 um half-diagonal tile the plane without overlap.

======================================  ==========================================
quantity                                value
======================================  ==========================================
clusters                                47
spare logic cells                       564, 2.43% of the layout's 23,202
tie cells and diodes                    235
cell area of a cluster                  60.48 x 3.78 um = 228.6 um2
cell area of all clusters               10,745 um2
reserved blocks                         47 x 33.12 x 7.56 um = 11,768 um2
share of the free core (1,426,678 um2)  0.82% reserved, 0.75% in cells
======================================  ==========================================

Changes from the plan
~~~~~~~~~~~~~~~~~~~~~

* Ties. The plan gave each cluster one tie-low and one tie-high cell. Those can drive 16 inputs
  within the fanout limit of 8, against 21 tied inputs in a cluster, so a second tie-low cell was
  added.
* Lattice and count. The plan expected the staggered lattice alone to meet the 200 um rule with
  about 49 clusters, which assumes the 190 um radius of an open plane. Along the strip's edges and
  beside the memories the lattice leaves sites about 225 um from the nearest cluster, so the
  insertion adds clusters where row samples are uncovered and then removes those that are no longer
  needed. The layout of run ``clean_1_3`` has 47 clusters, 45 from the lattice, 4 added and 2 removed.
* Area. The plan estimated about 190 um2 of cells a cluster and 0.66% of the free core. The cells as
  built take 228.6 um2 a cluster and 0.75% of the free core.

Release 1.4 and its merge
-------------------------

Release 1.4 was the first fix after the tape-out of release 1.3, made in metal and vias only on
release 1.3's routed top (commit ``8efe1cf``, run ``clean_1_4``). It added the not-configured step
to the alarm's set term. Because synthesis keeps only register names, the term was built from the
decoder's state and opcode registers and the three loaded flags, with seven spare gates of clusters
22 and 25. Only the 22 changed nets were routed, on Metal1 to Metal3 with every other net held, so
the fix changed five masks (Metal1, Via1, Metal2, Via2 and Metal3). The RTL, model and bench changes
stood as patches applied to a copy, so that the tree still rebuilt release 1.3, and the rebuilt top
was checked against the checksums of release 1.3's top from run ``clean_1_3``
(``runs/rcu_top_1_3.sha256``, which stays as a record).

The merge (commit ``ece35bd``) applied those patches to the tree: RTL, model, model tests, bench,
case generator and cases. The term is now part of the alarm rule (section "Top") and is
synthesized with the rest of the top, so every spare cell of a new top layout is free. Release
1.4's bench is the locked bench. The fix stage left the tree, with its own sign-off configuration,
the check of the rebuilt top against release 1.3's checksums and the own checks that ran on the
fixed top. ``make signoff`` signs off the partition and the top, and the hand-off views come from
the top's own layout. The fix stage is kept in release 1.4's commit ``8efe1cf``, and commit
``404494b``, the last before the merge, also holds its picture (``doc/rcu_top_metal_fix.png``).

What release 1.4 found still holds for the next metal fix:

* A spare gate's open output can end up under a Metal2 wire of another net, where the router can
  reach it only through a short. The aoi output of cluster 19 in release 1.3's layout was one. The
  top of release 1.5 blocks Metal2 over every open output for this reason (section "Spare cells").
* A net that gains a load keeps its old wiring, and only the new branch is routed, because the old
  wiring may use Metal4 or above. A branch that joins the old wiring on a piece that reaches the
  driver only through Metal4 sees no driver until Metal4 is made, and the strict antenna deck counts
  that piece against the new gate input.
* The parts of the fix stage that do not depend on the change stay as a library:
  ``flow/rcu_top/metal_route.tcl`` routes listed nets on Metal1 to Metal3 with every other net held,
  ``flow/rcu_top/metal_splice.py`` splices the new wires into a DEF and fails on a new wire or via on
  Via3 or above, and ``scripts/check_floorplan.py --fix-list`` holds the used spare cells to a list
  of cells and nets (integration notes, "Metal-only fixes"). The spare-pin trial (section "Spare
  cells") is the library's user in this tree, and the library's bad cases
  (``tests/metal_splice_bad.sh`` and ``tests/check_floorplan_bad.sh --fix-list``) take the trial's
  files, so none of them reads a file that only the retired fix stage wrote (review case R28).

Constraints
-----------

Constraints are written for each level and mode (``constraints/``), arranged by clock and interface.

* Periods and uncertainty as in "Clocks, resets and modes", with 250 ps for setup and 50 ps for
  hold, and 5% early and late derates on cells and nets.
* Port budgets count from the mean clock arrival at the registers. Packet inputs have 4.5 ns and
  packet outputs 5.0 ns on ``fab_clk``, and ``alarm`` 3.3 ns on ``core_clk``. Minimum port delays are
  0 ns.
* Every input is driven by an ``sg13g2_buf_4`` and every output drives 25 fF, about 100 um of wire
  at 0.17 fF/um plus one cell input.
* Scan inputs and outputs have 2 ns in func mode and 10 ns in shift mode.
* The FIFO pointer crossings and both reset inputs are bounded by the core period with no hold check.
  No clock group or blanket false path is used.
* In scan mode the resets reach the flip-flops without synchronizers. The test procedure asserts
  and releases them with the clocks stopped and clocks both domains for 8 cycles in between
  ("Clocks, resets and modes").

A partition port is registered on both sides and crosses at most one channel, so the partition's
constraints give each port the rest of the cycle after the wire at the top. Their derivation is in
``constraints/rcu_gemv.sdc``.

Verification and sign-off
-------------------------

The reference model ``model/rcu_model.py`` implements this specification at packet level, bit
exact, and ``tests/gen_cases.py`` writes the expected outputs of every bench case from it. The
self-checking bench ``tb/rcu_tb.sv`` plays those cases and checks the port protocol and framing at
all times.

=======================  =======================================================================
bench run                content
=======================  =======================================================================
``workload``             66 back-to-back LSTM steps on alternating tracks with different
                         weights in every partition; prints ``FIGURE step_latency`` and
                         ``FIGURE step_cycles``; gives the activity for power
``gru``                  GRU steps with random weights, same-track steps, unloaded track, state
                         load and unload, a step before any load
``loads_between``        loads between back-to-back steps and the 27-bit checksum extreme
``checks``               checksum and shadow misses, alarm and its clear, bad commands
``backpressure``         results held back across several steps, a state load behind a held result
``saturation``           c' at both limits
``reset_core``           core reset in an input packet, in an output packet and with a beat
                         offered during the reset
``reset_fab``            the same for the fabric reset, then the case's last step 14 more times
                         with ``fab_rst_n`` swept over the seven core cycles after its last beat,
                         each point either committed with its result or not run, changing once
``reset_random``         both resets at minimum length, alone and together, swept over every cycle
                         of a transfer on both streams, followed by the probe case
``scan_mode``            traffic and resets with ``scan_mode`` = 1 and ``scan_en`` = 0, with the
                         ready and valid outputs checked at each reset
``bad_command``          the alarm of bad commands and not-configured steps (review cases R13
                         to R16 and R24)
=======================  =======================================================================

A thirteenth case, ``idle``, is not one of the design file's runs, because the sign-off command
takes at most twelve. It configures the unit, loads weights, checksums, scales and state, runs a
few steps, takes every result and then leaves both clocks running with no input and
``pkt_out_ready`` high for 120 us, as IDLE commands of 4,000 fabric cycles each, because the bench
stops a run with no beat for 50 us. The idle configurations name it as their power workload and
take power from 90 to 190 us, after the last trailer (80.7 us at 120 MHz, 78.2 us at 140 MHz). The
sign-off command plays it on the final netlist for power, and CI plays it on the RTL at both core
periods.

The ``checks`` run expects ``alarm`` after each of its bad commands. The ``bad_command`` run holds
every bad-command scenario in one run, because the sign-off command takes at most 12 bench runs. Its
sections, in order, are a step header of length 2,056 followed by silence, the same header cut by a
fabric reset, each reset alone and both together in a bad command's payload, a configuration of the
wrong length on an unconfigured and on a configured unit, a bad header behind a result held by
``pkt_out_ready``, an alarm clear followed at once by an all-zero beat, a bad header while a step
is in flight, a not-configured step behind a state unload whose result is held by ``pkt_out_ready``,
and the same step cut in its payload by a fabric reset and then by a core reset. A timed check
samples ``alarm`` a given number of core edges after the last beat taken on ``pkt_in`` and fails
unless it has risen by edge 6. Where the interface note leaves a step's
status bit 17 free, the expected trailer marks that bit as not compared.

The step latency is measured from the header taken on ``pkt_in`` to the result header taken on
``pkt_out``, in core cycles. The step rate is the time between the first and the last of 64 result
headers, divided by 63.

The partition has its own bench, ``tb/rcu_gemv_tb.sv``, which drives the partition ports as the
interface note allows and checks every drain value and predicted sum. Its inputs change a quarter
period after the clock edge and its outputs are compared a quarter period before the next one.

=======================  =======================================================================
partition bench run      content
=======================  =======================================================================
``workload``             48 LSTM steps of four row blocks back to back with random weights and
                         staggered drains; gives the partition's activity for power
``random``               three seeds of gaps inside blocks, drains at any legal time, drain
                         restarts, loads in gaps and resets in mid-block
``loads``                loads in a block's gaps to the words next read and last read
``reset_block``          a reset at every cycle offset of a block with the clock running, and an
                         access in the first cycle after it
``reset_stopped``        the same with the reset asserted and released while the clock is stopped
=======================  =======================================================================

Sign-off is the installed ``signoff`` command, configured in ``signoff/rcu_gemv.toml`` and
``signoff/rcu_top.toml``, which include the specification's limits, in ``rcu_gemv_140.toml`` and
``rcu_top_140.toml`` for the 140 MHz grade, and in ``rcu_top_idle.toml`` and
``rcu_top_140_idle.toml`` for power with no command at each grade. ``make signoff`` builds both
levels from a clean checkout, runs the command on each and then the project's own scripts for what
the command does not measure:

==============================  ================================================================
script                          checks
==============================  ================================================================
``tests/scan_shift.sh``         all eleven chains of the final netlists, with the partition
                                netlist linked, traced, held to the placement log's lengths and
                                shifted through
``tests/scan_reset.sh``         the scan-mode reset procedure leaves every reset register at its
                                reset value and every spare flip-flop at 0, control outputs low
``tests/four_state_reset.sh``   no control output unknown after reset, in four-state simulation
                                from an unknown start and eight random starts
``tests/compare_traces.sh``     identical beats and port values at every edge in both kits
``make top-flat``               flat timing of both levels at both grades, both modes, slow and
                                fast, with the parasitics scaled as sign-off scales them, and in
                                shift mode the eight hand-overs by name, each with positive setup
                                and hold slack (section "Scan chains")
``scripts/check_ir_sum.py``     the two levels' static IR drop added per rail, at each grade
``scripts/check_floorplan.py``  utilization, outline, die area, turned state memory pairs,
                                channels, keep-out, pin sides, every pin at its place in the
                                pin map (section "Pins"), macro orientation, routing
                                layers, the chains and their balance (section "Scan chains")
                                and the spare cells (section "Spare cells")
``make top-equiv-final``        the top's final netlist equal to the RTL, the partitions
                                compared at their pins
``make top-cuts``               nets across every horizontal cut of the hub after placement,
                                at most 70% of the cut's vertical tracks less every routing
                                obstruction (section "Wires against tracks")
``make top-cuts-final``         the same count on the final layout
``make top-spare-trial``        every spare output of the final top reached on Metal1 to
                                Metal3 on a scratch copy (section "Spare cells")
``scripts/release_sums.sh``     both levels' DEF, netlist and GDS equal the release run's lists
                                (run by hand after the release run)
``tests/antenna_strict.sh``     the kit's antenna deck with diodes counted only below the summed
                                layer, on both GDS, within 1.1 times the limit
``make handoff-check``          the top's hand-off views against the top's sign-off figures at
                                each grade, per port, at most 50 ps kinder
``tests/check_lanes.sh``        the elaboration check on ``LANES``
``scripts/check_gds_top.py``    each GDS holds one top cell, the block
``scripts/supply_sources.py``   each grade's committed feed points and partition power match
                                the layout and the partition's run at that grade, busy and, in
                                the idle supply files, at the partition's leakage
``scripts/idle_clocks.py``      no partition clock pin toggles in the window of either idle
                                sign-off run (section "Clock gating")
``tests/survivors.sh``          every surviving mutant gives the same ports as the RTL in every
                                bench run of its level, or is proved to change no output of its
                                module
``tests/fab_reset_stop.sh``     every point of the bench's fabric reset sweep at both periods
                                gives the outcome of the interface note's decoder stop
``make abstract-check``         the top's abstract beside a 250 um dummy macro in the keep-out:
                                legal placement, no obstruction or pin under it, pins unchanged
``scripts/check_packages.sh``   every command and Python module that ``make signoff`` needs,
                                run first by ``make signoff``
==============================  ================================================================

Each was seen to fail on a bad input and keeps a bad case beside it, run in CI or in
``make signoff``. The hub count on the final layout shares the bad case of the count after placement. The
reference model has its own tests.
