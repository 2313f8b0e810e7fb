Release 1.7.1: memory inputs change on clock edges only, signed off at both grades
=================================================================================

Run ``clean_1_7_1`` is one ``make signoff`` from a fresh clone of commit ``6fcdfb0`` with an empty
build folder, at 8 threads on processors 0 to 7 (``make CPUS=0-7 THREADS=8 signoff``), followed by
``make release`` and ``make handoff handoff-check abstract-check`` in the same checkout, and by
``make top-drc-extra`` on processor 14. It rebuilt both levels from the RTL at the 140 MHz grade and
signed off the partition twice and the top four times with ``--record``.

The defect
----------

A core reset asserted while a weight or checksum load was being written could put the load's word
at another address. The partition's port registers ``valid_s1`` and ``load_valid_s1`` drive the
enables of both weight memories and the checksum memory and the select of their shared address
(``memory_addr = load_valid_s1 ? load_addr_s1 : addr_s1``). Both had an asynchronous clear, and the
partition's ``core_rst_n`` is the top's core reset with its assertion at any time. A reset between
two edges therefore dropped the enables and moved the address from the load's to the last
broadcast column's at once. The slow Liberty of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` asks the
address to hold 0.17 to 1.38 ns after the edge but the falling enables only -0.14 to 0.91 ns, so a
reset that reaches the pins between the two windows lets the write of the word go to the other
address or to a mix of both. The state memory's ``write_enable_q`` and ``read_enable_q`` were
cleared in the same way; their address does not move, but the enables changed inside the macro's
windows. No timing check saw this, because the reset's assertion instant is free.

The fix (``0c2cd62``) clears the four request registers on the first clock edge of the reset, as the
FIFO write pointers already were. Every input of every memory then comes from a register that
changes only on the memory's own clock edge, and the timer checks every path to it. A request that
is in these registers when a reset begins still reaches its memory at the next edge, at its own
address (interface note, "Partition ports"). With the clock stopped through a reset, the partition's
request from before the reset takes effect at the first edge after it: a read whose column the
next block's first column discards, or the load's last word written again at its own address.

The check
---------

Concurrent assertions in ``rcu_gemv`` and ``rcu_state_mem`` (``6b7423d``) require each memory enable,
and the partition's address select, to equal at an edge what the ports gave at the edge before,
unless the reset was low then. The sign-off command's reading of the RTL takes them, and synthesis
leaves them out. Before the fix, on the RTL of release 1.7 with only the checks added:

========================  ===================================  ===================================
bench                     before the fix                       after the fix
========================  ===================================  ===================================
partition, 7 runs         6 fail (random seeds 1 to 3, loads,  7 pass
                          reset_block, reset_stopped) on the
                          read enable check
partition, read enable    the ``loads`` run fails on the       (not needed)
check taken out           write enable check, at its reset
                          in mid-load
top, 12 runs              2 fail (reset_random seeds 1 and 2)  12 pass
                          on the state memory's read enable
========================  ===================================  ===================================

A first version of the check compared the simulation time of each change with that of the last
clock edge. It failed the same runs, but it needed a ``realtime`` variable, on which the sign-off
command's RTL reader stops, and a tool define, which the design rules exclude.

The first release run
---------------------

The first release run, ``clean_1_7_1a`` on ``6b7423d``, built both levels and signed off the
partition at 120 MHz with one failure, its electrical check, at every corner of both modes::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core_clk/X 9 (at most 8)

The flow attaches each memory's clock buffer to the latest tap of the tree that still gives the
memory its advance. In the rebuilt partition the root net was that tap for all three memories, and
with its six branches it drove nine loads, one over the kit's fanout limit. The flow's own limit
report showed it too, but does not stop the flow. The tap search now passes over any net that already
drives eight loads (``401e7ed``), so the third memory, ``u_weight_b``, is clocked from the clock
port's net. Its advance at slow is 0.704 ns against 0.467 and 0.490 ns for the other two. The run was
stopped after the partition's first sign-off. All its other checks had passed; its power, 35.09 mW,
was not the rebuilt partition's.

The top's supply files carry the partition's power and leakage from its own sign-off runs, and the
own check of the feed points compares them with the partition's run of the same build. They were
therefore written again from a development build of the partition (``6fcdfb0``) at the same thread
count, with the same synthesis and placement as the release run, before the second release run
started: 35.06 mW at 120 MHz, 40.87 mW at 140 MHz and 0.003362 mW of leakage.

Sign-off
--------

``make signoff`` took 4,400 s and ``make release`` 3,312 s, and the hand-off targets and their
checks passed. CI passed 30 of 30 steps on ``e64ff3e`` (fresh clone, empty HOME, 4 threads, 847 s of
steps). Every configuration gave SIGNOFF PASS and all 50 own checks passed::

    SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_gemv_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rcu_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rcu_top_140: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rcu_top_idle: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rcu_top_140_idle: 31 passed; not applicable: frozen, rebuilt, record
    50 passed, 0 failed

``make release`` then passed the release bars on all six (30 checks at the partition, 32 at the
top, in each configuration).

=======================================  ====================  ====================
figure                                   release 1.7           release 1.7.1
=======================================  ====================  ====================
partition setup at slow, 120 / 140 MHz   +1.434 / +0.244 ns    +1.484 / +0.294 ns
top setup at slow, 120 / 140 MHz         +1.679 / +0.489 ns    +1.751 / +0.561 ns
flat setup at slow, 120 / 140 MHz        +1.425 / +0.235 ns    +1.480 / +0.290 ns
hold at fast, partition / top / flat     +0.034 / +0.132 /     +0.065 / +0.130 /
                                         +0.036 ns             +0.068 ns
partition memory advance at slow         0.448 to 0.468 ns     0.467 to 0.704 ns
state memory advance at slow             1.020 to 1.165 ns     0.992 to 1.075 ns
clock gate enables, 140 MHz slow / fast  +0.766 / +0.485 ns    +1.130 / +0.477 ns
power with no command, 120 / 140 MHz     6.84 / 7.80 mW        6.66 / 7.58 mW
busy power, 120 / 140 MHz                162.78 / 189.04 mW    162.84 / 189.13 mW
partition power, 120 / 140 MHz           34.99 / 40.78 mW      35.06 / 40.87 mW
summed IR drop (VSS), 120 / 140 MHz      0.531 / 0.617%        0.542 / 0.628%
hub, placed / routed / CI                62.5 / 67.2 / 66.8%   66.3 / 69.2 / 63.7%
partition synthesis / placed cells       9,257 / 11,264        9,316 / 11,477
top synthesis / placed cells             25,460 / 36,339       25,551 / 36,081
step latency, 120 / 140 MHz              628 / 630 cycles      628 / 630 cycles
spare trial                              564 of 564            564 of 564
chains                                   5 x 1,230, 5 x 1,229, the same
                                         655
=======================================  ====================  ====================

The partition's synthesis grew by 59 cells, the sync clear of the two requests and the netlist's
different choices around them. The routed hub's worst line came within 0.8 points of the 70% limit,
up from 67.2%. The layout is release 1.7's floorplan and stitch, so the rise comes from placement
alone; the check on the final layout holds it.

The kit's extra DRC rules on the top's GDS, run once on processor 14 beside the sign-off
(``make top-drc-extra``, 3,741 s), found no marker. The idle case's traces are identical in both
kits (``tests/compare_traces.sh`` on a copy of the tree whose design file lists only ``+test=idle``,
with the release run's two builds): 6,338 beats in data, order and time, ports identical at 20,575
fabric and 24,691 core edges. CI passed on ``6fcdfb0`` except ``scan_reset_bad``, whose bad case
looked for the FIFO write pointers by name among the registers that the stopped-clock procedure
leaves set; the memory enables now come first in that list. The bad case takes every register that
clears on a clock edge since the next commit, and passed on CI's netlists.

Excerpts of the sign-off reports are in ``runs/excerpts/clean_1_7_1/``, and both levels' DEF,
netlist and GDS checksums in ``runs/rcu_gemv_1_7_1.sha256`` and ``runs/rcu_top_1_7_1.sha256``.
``tests/release_sums_bad.sh``, pointed at these lists and run by hand on the release build, passed
both levels clean and failed each changed list and the changed DEF.

Not checked
-----------

* No gate-level or analog simulation shows the defect's write to another address; the assertions
  show the cause in zero-delay simulation.
* The memory requests' synchronous clear samples the reset's free assertion. Its metastability
  was not analysed beyond the cycle that a late resolution has before the memory's next edge.
* The partition's clock gate still opens on the reset's assertion between edges; with the
  partition idle its memory requests are low then.
* The stitch wire of the top was not summed in this run.
