Solsona-RCU integration notes
=============================

The recurrent cell unit reaches the chip as one hard block, ``rcu_top``, built for IHP SG13G2. It
holds the four hardened ``rcu_gemv`` partitions, the hub with the packet interface, nonlinearity
lane and cell update, and the four state memories. It has one supply domain and two asynchronous
clocks. The behaviour at the ports is given in the Solsona-RCU interface note, and this note covers
what the chip needs to place, feed, clock, reset and test the block. Besides a failed check,
``alarm`` rises on a bad command in the input stream and on a step that finds the unit not
configured (interface note, "Bad commands and the alarm"), so the chip's safety logic sees a
corrupted command stream without reading the output stream.

The block that this tree builds is release 1.7.1. It has release 1.6's function and pin map,
unchanged cycle for cycle, and stops the clocks of what has no work: each partition's
``core_clk`` is gated inside the top, and the top's data registers sit behind coarse clock gates
(specification, "Clock gating"). The top has a new layout, signed off at 120 MHz and at the
140 MHz grade (see "Grades"), each with a second run for power with no command (see "Power"). The
partition has a new layout and new views as well. The figures below come from the release run
``clean_1_7_1`` (``runs/runs.csv``, commit ``6fcdfb0``) unless a table names another run. Each
table names its source, so that a later run can replace it as a whole. Power and IR drop are
estimates. They are computed at the typical corner only, with the memories and partitions as black
boxes that draw the power of their own Liberty views and runs.

The block
---------

Figures from the placement and routing checks of the top in run ``clean_1_7_1``:

==========================  ==============================================================
figure                      value
==========================  ==============================================================
die                         2,733.12 x 1,821.96 um, 1.500:1, 4.980 mm2
core                        2,712.96 x 1,799.28 um, inset 10.08 um west and east and
                            11.34 um south and north
partitions                  four of 910.56 x 759.78 um, 15.12 um apart in each column
state memories              four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in the hub, turned
placed cells of the top     36,081 cells, 713,103 um2, the 799 spare cells included
signal layers               Metal2 to TopMetal2
supply layers               Metal1 rails, TopMetal1 straps, TopMetal2 pins
==========================  ==============================================================

Signals use every routing layer up to TopMetal2, and the supply straps cover TopMetal2, so the chip
routes no wire across the block.

Pin map
-------

Every signal pin lies at the die edge. West pins are 0.72 um deep and 0.20 um wide, south pins
0.20 um wide and 0.72 um deep. On the west edge, Metal3 and Metal5 pins are stacked at the same
heights. The pitch is the smallest spacing of pins on one layer, and gaps within a group are
irregular. Positions are pin centres in the final layout of run ``clean_1_7_1``
(``build/rcu_top/8_eco.def``); the hand-off LEF gives every pin's shape. Every signal pin stands
exactly where release 1.3 placed it, on the same layer, because the floorplan places the pins from
release 1.3's pin map (``flow/rcu_top/pin_map.txt``), so a chip wired to releases 1.3 to 1.6
needs no change at the block's edge.

==============  ===============================================  =====  ==============  =======  ========================
group           ports                                            edge   layers          pitch    position (um)
==============  ===============================================  =====  ==============  =======  ========================
packet input    ``pkt_in_valid``, ``pkt_in_ready``,              west   Metal3, Metal5  0.84 um  y 1,687.14 to 1,755.18
                ``pkt_in_data[63:0]``
clocks, resets  ``core_clk``, ``fab_clk``, ``core_rst_n``,       west   Metal3, Metal5  0.84 um  y 1,676.22 to 1,681.26
                ``fab_rst_n``
packet output   ``pkt_out_valid``, ``pkt_out_ready``,            west   Metal3, Metal5  0.84 um  y 1,582.14 to 1,674.54
                ``pkt_out_data[63:0]``
alarm           ``alarm``                                        south  Metal4                   x 1,070.88
scan control    ``scan_mode``, ``scan_en``                       south  Metal4                   x 977.76 and 1,399.20
scan, west      ``scan_in[0,1,4,5,10]``, ``scan_out[0,1,4,5]``   south  Metal4          0.96 um  x 925.92 to 933.60
scan, middle    ``scan_out[8,9,10]``                             south  Metal4          1.92 um  x 1,456.80 to 1,460.64
scan, east      ``scan_in[2,3,6,7,8,9]``, ``scan_out[2,3,6,7]``  south  Metal4          0.96 um  x 1,794.72 to 1,807.20
supply          ``VDD``, ``VSS``                                 both   TopMetal2       37.8 um  see "Supply"
==============  ===============================================  =====  ==============  =======  ========================

The block has 161 signal pins, 83 inputs and 78 outputs. The scan pins are grouped at the two ends
of the hub, beside the partitions whose chains they feed.

Keep-out
--------

The monitor's keep-out is the square from (2,483.12, 1,571.96) to (2,733.12, 1,821.96) um, 250 um
on a side at the northeast corner. It has a placement blockage, a routing obstruction on each of the
seven routing layers (Metal1 to TopMetal2) and no rows, so the block has no cell and no wire there.
The supply straps stop 2 um short of it.

From release 1.2 the block's abstract leaves the square open. Its OVERLAP obstructions cover the
block less the square, and its obstructions on every routing layer stop at the square's edges, so a
chip placer that reads OVERLAP shapes places the monitor in the square without an overlap. The
monitor goes inside the square, up to the block's north and east edges. Its own wires and supply
must enter the square from the north or east, outside the block, because the block has signal
wires and supply straps up to the square's west and south edges on every layer. The chip keeps its
other wires and fill out of the square. ``make abstract-check`` places a 250 um dummy macro in the
square beside the abstract and checks that the placement is legal and that no obstruction or pin of
the block lies under it. Release 1.1's abstract obstructs the whole block, square included, and
fails that check.

Supply
------

The state memories' array supply (``VDDARRAY!``) is tied to ``VDD``. The supply pins are the
horizontal TopMetal2 straps of the top's grid, 2.4 um wide at a pitch of 37.8 um for each rail, with
``VDD`` and ``VSS`` alternating 18.9 um apart. There is no ring. The width stays below 5.0 um so
that the wide-line spacing rule of TopMetal2 never applies beside them.

=====  ======  ===================  ==============================================
rail   straps  centres (y, um)      extent (x, um)
=====  ======  ===================  ==============================================
VDD    48      22.00 to 1,789.04    10.08 to 2,723.04 for the 41 straps from 50.24
                                    to 1,562.24, 10.08 to 2,481.12 for the 6
                                    northern straps, and 1,043.18 to 1,650.18 for
                                    the short strap at 22.00
VSS    49      31.34 to 1,807.94    10.08 to 2,723.04 for the 41 straps from 31.34
                                    to 1,543.34, 10.08 to 2,481.12 for the 7
                                    northern straps, and 2,441.78 to 2,723.04 for
                                    the short strap at 1,554.00
=====  ======  ===================  ==============================================

TopMetal2 is the kit's last metal, so the chip reaches the straps at their west and east ends. The
13 straps beside the keep-out are reached from the west only, the short ``VSS`` strap below it
from the east only, and the short ``VDD`` strap along the south edge of the hub from neither.
Beneath them, the top's TopMetal1 straps (2.2 um at 75.6 um, and 37.8 um over the state memories)
tie all straps of one rail together.

The workload draws 162.84 mW at 1.20 V at 120 MHz, about 136 mA for each rail, and 189.13 mW at
140 MHz, about 158 mA. With no command the block draws 6.66 mW at 120 MHz and 7.58 mW at 140 MHz,
about 5.5 and 6.3 mA (see "Power", estimates).

The specification's 3% of static drop per rail is the block's, counted from these feed points down
to the cells. The chip's own drop up to the feed points is the chip's. The top's sign-off feeds each
rail at the end of every strap that reaches the die's west or east edge (88 points on ``VDD`` and 90
on ``VSS``, ``signoff/rcu_top_supply.toml`` and ``rcu_top_140_supply.toml``), so its figure holds
the drop along its own straps and their TopMetal1 ties, with each partition drawing the power of its
own sign-off run at the same grade. The idle runs use the same feed points with each partition at
its leakage (``signoff/rcu_top_idle_supply.toml`` and ``rcu_top_140_idle_supply.toml``). The
partition's run feeds its TopMetal1 straps as ideal pins. Each level is held to 1.5% by the
specification's limits, and the sum of the two levels (``scripts/check_ir_sum.py``) to 3%. Run
``clean_1_7_1`` gave:

=========  =======  ==================  ==================
level      grade    VDD                 VSS
=========  =======  ==================  ==================
top        120 MHz  0.397% (4.76 mV)    0.429% (5.15 mV)
top        140 MHz  0.460% (5.53 mV)    0.497% (5.96 mV)
partition  120 MHz  0.093% (1.11 mV)    0.113% (1.35 mV)
partition  140 MHz  0.108% (1.30 mV)    0.132% (1.58 mV)
sum        120 MHz  0.489%              0.542%
sum        140 MHz  0.569%              0.628%
top, idle  120 MHz  0.134% (1.60 mV)    0.146% (1.76 mV)
top, idle  140 MHz  0.156% (1.87 mV)    0.170% (2.04 mV)
=========  =======  ==================  ==================

The partition rows come from its own busy runs. No run measures the partition's drop with its clock
stopped, so the idle rows give the top alone, and ``scripts/check_ir_sum.py`` adds the busy runs
only.

Release 1.0 judged the top with every TopMetal2 strap held ideal, and its IR check then drew no
current into the partitions, whose power it counted only in the power figure. The top read 0.113%
on ``VDD`` and 0.093% on ``VSS``. Current density was not judged.

Clocks
------

===============  ============  ============================================  ================
clock            port          func                                          shift
===============  ============  ============================================  ================
``core_clk``     ``core_clk``  8.333 ns (120 MHz), 7.143 ns (140 MHz grade)  40 ns (25 MHz)
``fab_clk``      ``fab_clk``   10 ns (100 MHz)                               40 ns (25 MHz)
===============  ============  ============================================  ================

The two clocks are asynchronous and need no phase relation. Inside the block the only crossings are
the two packet FIFOs, a Gray count of the sent output packets and the resets. The constraints bound
each with one ``core_clk`` period of the grade, 8.333 ns at 120 MHz and 7.143 ns at 140 MHz, in
shift mode too, and use no clock group. They assume 250 ps of setup and 50 ps of hold uncertainty
and 5% on-chip variation.

Grades
~~~~~~

The block is one layout, signed off twice: at 120 MHz under the specification's limits, and at
140 MHz under the limits of the 140 MHz grade. The grade's limits differ from the specification's
in the ``core_clk`` period, and for the top they add release 1.1's die goal of 5,000,000 um2, which
the block meets with 4,979,635 um2. ``fab_clk``, the shift clocks, the port budgets and the
function are the same at both grades, and only the bounds that follow the core period (crossings
and resets) change with it. Because the packet streams run on ``fab_clk``, a step takes 628 core
cycles from its header on ``pkt_in`` to its result header on ``pkt_out`` at 120 MHz and 630 at
140 MHz (interface note, "Step timing").

The chip picks the grade by the constraints that it reads, ``rcu_top_func.sdc`` and
``rcu_top_shift.sdc`` for 120 MHz or ``rcu_top_func_140.sdc`` and ``rcu_top_shift_140.sdc`` for
140 MHz (see "Views"). Both levels are built at 140 MHz, and nothing in the layout depends on the
grade. The block's own constraints (``constraints/rcu_top.sdc``) take the grade from ``RCU_GRADE``
(120 or 140) and stop when it is not set.

Clock trees
~~~~~~~~~~~

In run ``clean_1_7_1`` the trees of both clocks have 1,862 buffers for 6,666 clock pins (the
partitions' and memories' clock pins and the 47 spare flip-flops among them). The top's tree gathers
its leaves in clusters of up to 150 um, against 60 um before release 1.6. The trees have 0.291 ns of
skew at the slow corner, and the worst clock slew is 55.3 ps at the typical corner. ``make
top-clocks`` reports each tree at the slow corner in func mode, with each partition as a black box,
so the insertion delay at a partition ends at its clock pin:

============  =========================  =======  =================  =================  =================
clock         tree cells                 levels   partitions' pins   top registers      state memories
============  =========================  =======  =================  =================  =================
``core_clk``  1,941 (222 clock gates)    5 to 14  1.427 to 1.451 ns  2.364 to 2.655 ns  1.146 to 1.246 ns
``fab_clk``   151 (8 clock gates)        6        none               1.037 to 1.077 ns  none
============  =========================  =======  =================  =================  =================

From release 1.7, 13 of the ``core_clk`` gates stop whole groups (specification, "Clock gating"),
and the other 209 are the register gates that release 1.6 had. Each partition's clock is stopped
by its own gate (``g_partition[p].u_port.u_gemv_gate``), fixed beside the partition's clock pin
before placement. The gate does not drive the pin itself. In the final netlist the clock-tree stage
has placed one ``sg13g2_buf_16`` between each gate and its partition's clock pin, and the pin's net
also carries an antenna diode. A second gate for each partition (``u_port_gate``) clocks the top's
port registers of that partition. Five coarse gates clock the data registers of the nonlinearity
lane, the cell update (with the 128 buffer gates behind it), the drain receiver, the state memories'
request and read data and the encoder's queue entries. The tree balances the partition gates
against the top's registers, so each partition's clock pin sees the clock about 1 ns before the
top's registers, 6 tree cells from the port with the gate and its buffer among them. The state
memories' clock taps stay on the free trunk, 5 or 6 buffers from the port with no gate, because a
memory with its enables low draws no clock power.

Every gate's enable meets the gate's setup at its early clock arrival and its hold, in both modes
and at both grades (``scripts/gate_enables.py`` on the sign-off runs of the top, func mode):

=========  =============  ============
grade      setup at slow  hold at fast
=========  =============  ============
120 MHz    +2.320 ns      +0.477 ns
140 MHz    +1.130 ns      +0.477 ns
=========  =============  ============

The worst setup is at the enable of ``g_partition[3].u_port.u_port_gate`` and the worst hold at that
of ``g_partition[2].u_port.u_port_gate``, at both grades. In shift mode ``scan_en`` holds every gate
open, and the enables keep at least +3.331 ns of setup slack at slow.

Each partition has a tree of its own, with 415 buffers for 1,577 clock pins. The partition's
sign-off run gives it 0.108 ns of skew at the slow corner and a worst clock slew of 49.0 ps at the
typical corner.

From release 1.6 every memory is clocked ahead of the registers that capture its read data,
because its clock to output takes most of a 140 MHz cycle (specification, "Memory clocks"). The
clock-tree stage feeds each memory's clock pins from a buffer at the memory, tapped early in the
tree, with a target advance of 1.0 ns for the state memories and 0.4 ns for the partition's
memories, and at least 0.9 and 0.3 ns. That is why the state memories in the table above are
clocked more than 1 ns before the top registers. ``make memory-clocks`` measures the advance on the
final netlists, from each memory's late clock arrival to the early arrival of its capture
registers:

=========================================  ===================  ===================
memories                                   slow, 1.08 V, 125 C  fast, 1.32 V, -40 C
=========================================  ===================  ===================
state memories, top                        0.992 to 1.075 ns    0.411 to 0.454 ns
weight and checksum memories, partition    0.467 to 0.704 ns    0.193 to 0.289 ns
=========================================  ===================  ===================

The advance lies inside the block. The constraints carry no latency or exception for it and the
hand-off views include it, so the chip has nothing to do for it.

Port registers
~~~~~~~~~~~~~~

The table gives the insertion delay from the clock pin to the registers at the ports and their port
skew (the largest distance of one port register's arrival from the mean), from the sign-off clock
check of the top in run ``clean_1_7_1``. Both modes and both grades have the same arrivals. The 13
``core_clk`` port registers are the ``alarm`` register, the first flip-flops of chains 8 and 9 and
the last flip-flops of chains 0 to 9, which drive the scan outputs. Run ``clean_1_3`` had five,
before the balanced chains gave a scan output to the end of each partition chain's segment. In this
layout the ``core_clk`` port skew is set by the earliest of the 13, the last flip-flop of chain 5
(``u_state.read_data[68]``), at every corner.

==============  ===================  ============  ==========  ==============
clock           corner               mean arrival  port skew   port registers
==============  ===================  ============  ==========  ==============
``core_clk``    slow, 1.08 V, 125 C  2.329 ns      0.091 ns    13
``core_clk``    typ, 1.20 V, 25 C    1.469 ns      0.060 ns    13
``core_clk``    fast, 1.32 V, -40 C  0.976 ns      0.038 ns    13
``fab_clk``     slow, 1.08 V, 125 C  1.002 ns      0.026 ns    627
``fab_clk``     typ, 1.20 V, 25 C    0.636 ns      0.019 ns    627
``fab_clk``     fast, 1.32 V, -40 C  0.425 ns      0.011 ns    627
==============  ===================  ============  ==========  ==============

The port budgets below count from this mean arrival, not from the clock pin, so the chip's
registers that talk to the block should be clocked near it.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each is asserted at once in its
own clock and in step with the other clock, and released through synchronizers in both clocks.
Each must stay low for at least 8 cycles of the slower running clock, 80 ns in func mode and 320 ns
in shift mode, with both clocks running. The memories' enables and the FIFO write pointers clear on
the first clock edge of a reset rather than at once, so that no memory input moves between edges.

At power-up the chip starts both clocks, asserts both resets, holds them for at least 80 ns and
releases them in either order. ``pkt_in_ready`` and ``pkt_out_valid`` stay low while the FIFO half
behind them is in reset, so a sender may offer a beat at any time. After a core reset the weights,
checksums and scales must be loaded again before a step runs, because the memories keep their
contents but are not trusted until loaded.

Either reset may be asserted alone at any time (interface note, section "Resets"):

===============  ==============================================  ===============================================
reset alone      core and input stream                           output stream
===============  ==============================================  ===============================================
``core_rst_n``   clears configuration, flags, scales, track      completes a packet partly sent with zero words
                 valid bits, ``alarm``, steps in flight and      and an aborted trailer, and loses packets not
                 FIFO contents, then accepts and discards the    yet started
                 rest of a packet partly taken
``fab_rst_n``    empties the input FIFO and discards the         empties the output FIFO and sends the oldest
                 packet being taken, while a step in flight      packet whose trailer was not taken again from
                 finishes and commits                            its header, so no result is lost
===============  ==============================================  ===============================================

Both together clear everything but the memory contents. A fabric reset assumes that the chip's
sender and receiver on ``fab_clk`` are reset with it.

Port budgets
------------

``constraints/rcu_top.sdc`` gives these budgets in ns, counted from the mean clock arrival at the
port registers, at both grades. Minimum delays are 0 ns. Every input is driven by an
``sg13g2_buf_4`` and every output drives 25 fF, about 100 um of wire and one cell input.

=========================================================  ============  ===========  ============
ports                                                      clock         func         shift
=========================================================  ============  ===========  ============
``pkt_in_valid``, ``pkt_in_data``, ``pkt_out_ready``       ``fab_clk``   input 4.5    input 4.5
``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_data``      ``fab_clk``   output 5.0   output 5.0
``alarm``                                                  ``core_clk``  output 3.3   output 3.3
``scan_in[9:0]``, ``scan_out[9:0]``                        ``core_clk``  2.0          10.0
``scan_in[10]``, ``scan_out[10]``                          ``fab_clk``   2.0          10.0
``core_rst_n``, ``fab_rst_n``                              none          period max   period max
``scan_en``, ``scan_mode``                                 none          held at 0    held at 1
=========================================================  ============  ===========  ============

The resets get no hold or removal check, because their release is retimed inside the block. Their
maximum delay is one ``core_clk`` period of the grade (8.333 ns or 7.143 ns), in both modes.
``scan_en`` and ``scan_mode`` are static in each mode.

The slack of the worst path from or to each port group comes from the sign-off timing of the top in
run ``clean_1_7_1``, in func mode unless shift is named, at the slow corner for setup and at the
fast corner for hold. Setup is given at each grade. The packet ports and chain 10 are on
``fab_clk`` and read the same at both, and so does every shift figure, which runs both clocks at
40 ns. Hold does not depend on the period, and since both grades time one layout, their hold figures
are equal.

=================  ================================  ===========================  ================================
ports              setup, 120 MHz                    setup, 140 MHz               hold, both grades
=================  ================================  ===========================  ================================
packet inputs      +2.066 ns (``pkt_out_ready``)     +2.066 ns                    +0.130 ns (``pkt_in_data[5]``)
packet outputs     +2.818 ns (``pkt_out_data[35]``)  +2.818 ns                    +0.237 ns (``pkt_in_ready``)
``alarm``          +3.091 ns                         +1.901 ns                    +0.477 ns
scan inputs        +3.138 ns, shift +26.805 ns       +1.948 ns, shift +26.805 ns  +0.199 ns, shift +0.199 ns
scan outputs       +4.299 ns, shift +27.966 ns       +3.109 ns, shift +27.966 ns  +0.239 ns, shift +0.239 ns
=================  ================================  ===========================  ================================

The worst packet input path runs from ``pkt_out_ready`` to a data register of the output FIFO. The
``alarm`` path and the worst scan paths in func mode (from ``scan_in[2]`` and to ``scan_out[1]``)
are on ``core_clk``, so they lose the difference of the two periods, 1.190 ns, at 140 MHz.

Scan
----

Every flip-flop is scanned, 12,950 in all, in eleven chains of one clock each. The partitions'
chains are stitched in their own layout, and each of them continues at the top through a segment of
the top's ``core_clk`` flip-flops to its scan output. Chains 8 and 9 hold the rest of the top's
``core_clk`` flip-flops and chain 10 every ``fab_clk`` flip-flop. The ten ``core_clk`` chains are
balanced, because the longest chain sets the tester time:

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

The specification ("Scan chains") derives these lengths from the ``core_clk`` flip-flops over ten
chains. Release 1.7 has 12,295 of them (6,296 in the partitions, 5,999 in the top with 43 spare ones
among them), 21 more than release 1.6, so its chains are up to two flip-flops longer. The test
program shifts 1,230 cycles for each pattern load or unload, 49.2 us at 25 MHz. Releases up to 1.4
kept the top's ``core_clk`` flip-flops in chains 8 and 9 alone, 2,989 each, which took 2,989 cycles
(119.6 us). The floorplan check prints the chain table of each layout, and fails on a chain longer
than the even share of the ``core_clk`` flip-flops (1,230 here) and on two ``core_clk`` chains that
differ by more than one.

* The top's segment of a chain takes its flip-flops by location, on its partition's side of the
  hub, from the partition's scan output towards the chain's scan output. Chains 8, 9 and 10 begin
  and end on the four flip-flops nearest their ports. Chain 10's first and last hops, about 1.6 mm
  from the south edge to the north strip, are each driven by a ``sg13g2_buf_8`` repeater. From
  release 1.7 each segment is ordered as a short path from its entry to its exit, which changes the
  order of the top's flip-flops in a chain but not its ports or its length.
* No chain crosses a clock, and the spare flip-flops are stitched into chains of their own clock.
* The hand-over from a partition's last flip-flop to the top's first is a path between two clock
  trees, on the net ``scan_handover_<k>`` from the partition's scan output. It has no lock-up latch.
  The flow reads the shift constraints with the scan controls free, so its hold repair covers the
  eight hand-overs like any other path. Flat timing in shift mode at the fast corner, with 50 ps of
  hold uncertainty, reports each of them by name and fails on a negative setup or hold slack. In
  the release run ``clean_1_7_1`` the eight hold slacks lay between +0.263 and +0.367 ns at the fast
  corner, with +39.09 to +39.24 ns of setup slack, at both grades.
* Every scan pin keeps the side, layer and position that release 1.3 gave it, because the
  floorplan places every signal pin from release 1.3's pin map (see "Pin map"). The partition's two
  chains keep 787 flip-flops each.

Shift runs with ``scan_mode`` = 1, ``scan_en`` = 1 and both clocks at 40 ns (25 MHz). ``scan_en``
is also the test enable of the clock gates, and ``scan_mode`` = 1 bypasses the four reset
synchronizers, so that the reset ports reach every register directly. To reset the block in scan
mode:

1. Set ``scan_mode`` = 1 and ``scan_en`` = 0.
2. Assert both resets.
3. Run both clocks for at least 8 cycles each with the resets asserted.
4. Stop both clocks.
5. Release both resets with the clocks stopped.

Capture cycles (``scan_mode`` = 1, ``scan_en`` = 0) have no mode of their own in the constraints.
They run the functional paths, which are signed off at 8.333 ns (7.143 ns at the 140 MHz grade) and
10 ns. ``tests/scan_shift.sh`` shifts a pattern through all 11 chains of the netlists in simulation,
with the partition netlist linked in.
``tests/scan_reset.sh`` runs this reset procedure on the final netlists from unknown, random and
all-ones registers, unloads the chains and finds every register that the RTL resets at its reset
value and every spare flip-flop at 0, with ``pkt_in_ready``, ``pkt_out_valid`` and ``alarm`` low.
The same procedure without the clock cycles leaves the FIFO write pointers, the sent-packet count
and the memory enables at their old values. The equivalence checks of sign-off compared the netlists with
``scan_en`` = 0 only.

Memories
--------

======================  ===================================  =====  =========  =====================
use                     macro                                count  level      wrapper
======================  ===================================  =====  =========  =====================
weights                 ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      partition  ``rcu_sram_weight``
checksums               ``RM_IHPSG13_1P_512x16_c2_bm_bist``  4      partition  ``rcu_sram_checksum``
h and c state           ``RM_IHPSG13_2P_512x32_c2_bm_bist``  4      top        ``rcu_sram_state``
======================  ===================================  =====  =========  =====================

The wrappers in ``rtl/ihp/`` tie every BIST input to 0 and ``A_DLY`` and ``B_DLY`` to 1, and set all
write mask bits. The block therefore gives no memory test access at its ports, the memories are
not in the scan chains and their contents are not reset. Timing uses the kit's memory Liberty at
all three corners. Note that the kit characterizes the fast memory view at -55 C, against the
-40 C of the standard cells.

Spare cells
-----------

From release 1.3 the top carries 47 clusters of spare cells, so that a later fix in the top can be
made in metal and vias only. The partitions carry none, so a fix inside a partition still needs
its base layers. Every standard-cell site of the top lies within 200 um (Manhattan) of a cluster's
centre. The clusters are fixed on their sites in the flow's power-grid stage, before any other
cell is placed, and stay there. The positions below come from the final layout of run
``clean_1_7_1`` (``build/rcu_top/8_eco.def``), in which every cluster has the sites that the
power-grid stage gave it. The specification's section "Spare cells" derives the lattice, the count
and the area.

==========================  ========  ===========  ====================================================
area                        clusters  numbers      positions
==========================  ========  ===========  ====================================================
hub, x 925.64 to 1,807.48   28        00 to 27     along the core's south edge, in the columns beside
um, below the strip                                both memory pairs, in the pairs' channels, in the
                                                   band between the pairs and above the north pair
north strip, y 1,551.02 to  19        28 to 46     along the strip's south edge, its middle and the
1,810.62 um                                        core's north edge, from the west core edge to the
                                                   keep-out, with cluster 32 in the rows under the
                                                   keep-out
==========================  ========  ===========  ====================================================

Each cluster is a block of two rows, 33.12 x 7.56 um, and holds the same 17 cells. Every gate
input is tied to one of the cluster's three tie nets, and every gate output is open.

=========  ========================  =====  ==================================================
label      cell                      count  connections
=========  ========================  =====  ==================================================
flop       ``sg13g2_sdfrbpq_1``      1      D on ``low0``, clock, reset, ``scan_en`` and chain
                                            connected (below)
mux        ``sg13g2_mux2_2``         1      inputs on ``low0``
delay      ``sg13g2_dlygate4sd3_1``  1      input on ``low0``
xor        ``sg13g2_xor2_1``         1      inputs on ``low0``
buffer     ``sg13g2_buf_4``          1      input on ``low0``
nand       ``sg13g2_nand2_2``        1      inputs on ``high0``
aoi        ``sg13g2_a21oi_2``        1      inputs on ``high0``
oai        ``sg13g2_o21ai_1``        1      inputs on ``high0``
inverter   ``sg13g2_inv_2``          3      inputs on ``low1``
nor        ``sg13g2_nor2_2``         1      inputs on ``low1``
tielo      ``sg13g2_tielo``          2      drive ``low0`` (index 0) and ``low1`` (index 1)
tiehi      ``sg13g2_tiehi``          1      drives ``high0``
diode      ``sg13g2_antennanp``      2      pin open
=========  ========================  =====  ==================================================

``low0`` and ``high0`` carry 8 loads each and ``low1`` carries 5. Each spare flip-flop has its
clock on a free-running leaf of its area's clock tree, its reset on that clock's reset after the
scan bypass and its scan enable on ``scan_en``, and it sits in a chain of its clock (one of chains
0 to 9 for ``core_clk``, chain 10 for ``fab_clk``). In run ``clean_1_7_1`` the flip-flops of
clusters 28, 33, 35 and 41, in the strip west of the hub, are on ``fab_clk``, and the other 43 on
``core_clk``. With D tied low, a spare flip-flop holds 0 after reset.

Every spare cell of the top is free. Release 1.4 used seven spare gates of release 1.3's layout for
its fix, and the merge put that change into the RTL, so the top that this tree builds has it in
its synthesized logic.

Open outputs
~~~~~~~~~~~~

Every open spare gate output, 517 in all (11 in each cluster), sits under Metal2 routing
obstructions. From release 1.7 they leave open only the pin's Metal1 shapes that lie across an input
of the same cell (overlapping it in x, within 0.5 um above or below it), because that input's Metal2
landing runs vertically through them. Where every shape of a pin lies across an input, the one
farthest from the inputs stays covered (specification, "Open outputs"). The 517 outputs carry 1,551
obstructions. They are made with the clusters in the power-grid stage, so the router keeps every
other net's Metal2 wires and vias off the covered shapes. They are routing obstructions of the
layout only and are not in the GDS. A metal fix takes the obstruction off each output pin that it
uses, and leaves the others in place for the next fix.

``make signoff`` proves the pins reachable with a trial route on a scratch copy of the final top
(``make top-spare-trial``). In each cluster the gates are paired and drive each other's inputs, and
each spare flip-flop's Q gets a branch to a gate input, so that all 564 outputs (517 gate outputs
and 47 flip-flop outputs) are routed, in five rounds, on Metal1 to Metal3 with every other net
held. The trial takes the obstruction off each output that it uses, as a fix does. Each round is
spliced into the final DEF and checked for open nets, by the router's design rule check over each
cluster and by the floorplan check with the round's fix list. The trial fails and names any output
that it cannot reach without a violation. Its bad case (``make top-spare-trial-bad``) covers
``spare_19_aoi_0/Y`` with Metal2 wires of the nearest other net, with the obstructions taken off,
and the trial must fail there. In the run record of the spare output pins
(``runs/top_spare_pins.rst``) the trial reached all 564 outputs of a development top and failed at
21 on release 1.3's top, which had no obstructions.

In the release run ``clean_1_7_1`` the trial reached all 564 outputs, with no violation in the
spliced layout of any of its five rounds, as it did on release 1.6's layout (run ``clean_1_6``) and
on release 1.5's (run ``clean_1_5c``). An earlier release run of release 1.7 (``clean_1_7b``) failed the trial at
``spare_20_aoi_0/Y``, and the obstruction rule above was changed because of it. On release 1.5's
first layout (run ``clean_1_5``) one round left a short at ``spare_21_inverter_0/Y``, where three
trial nets crossed one small inverter (``spare_21_inverter_1``), so the trial's verdict depends on
how the router converges in crowded rounds.

The trial shows that each spare output that it reaches can be reached from a gate input of its own
cluster on Metal1 to Metal3 once its obstruction is off, and that a spare flip-flop's Q can be
tapped from its held chain wire, without touching Q. It does not show more than that:

* Each output is routed to one input of its own cluster, one pair of gates of each cluster at a
  time. A fix that needs several outputs of one cluster at once, or wires to another cluster or to
  the design's logic, must be routed and checked on its own.
* The router's violations in the scratch layout include false ones where a branch's held wires
  stand on pins that the scratch net no longer holds. They are counted apart and are not the
  verdict. The verdict is the design rule check of the spliced layout.
* That check charges each violation to the nearest output, so a violation between two new wires
  names only one of them.
* The splice accepts the removal of any Metal2 blockage, not only those over the used pins. The fix
  itself must take off only the obstructions over the pins that it uses.

Names
~~~~~

Cells are named ``spare_<cluster>_<label>_<index>``, with the cluster in two digits, numbered from
south to north and from west to east at one height, and the index counting the cells of one label
in the cluster from 0. The tie nets are ``spare_<cluster>_low0``, ``_high0`` and ``_low1``, and a
flip-flop's Q net is ``spare_<cluster>_q``. In the timer:

=====================================  ======================================================
query                                  result
=====================================  ======================================================
``get_cells spare_*``                  all 799 spare cells
``get_cells spare_12_*``               the 17 cells of cluster 12
``get_cells spare_*_flop_0``           the 47 spare flip-flops
``get_cells spare_*_inverter_*``       the 141 spare inverters
``get_nets spare_12_*``                the three tie nets and the Q net of cluster 12
=====================================  ======================================================

The clock, reset and scan nets of a spare flip-flop belong to the trees and the chains, so they
are found from its pins (``get_nets -of_objects [get_pins spare_12_flop_0/CLK]``).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix uses the nearest cluster that holds the cells it needs, and changes connections only. No cell
is added, moved, resized or removed, and the fill stays.

* A spare gate is used by lifting the inputs that the fix needs off the tie nets and connecting its
  output. An input that the fix does not use keeps a tie of its own cluster, at the value that
  gives the wanted function (a ``nand`` with one input left on ``high0`` is an inverter).
* No net may have more than 8 loads, the library's fanout limit that sign-off applies to every net.
  This holds for the tie nets as well. ``low0`` and ``high0`` are full, so an input moves onto one
  of them only after another has left it. A long wire or a larger fanout goes through the spare
  buffer.
* A spare flip-flop is used by changing only its D (off ``low0``) and its Q (new loads beside the
  next scan input, which stays). Its clock, reset, scan enable and place in the chain are kept, so
  the chains keep their order and length. A fix on ``fab_clk`` must use one of the four
  ``fab_clk`` flip-flops. Note that a spare flip-flop that stands first behind a scan input is a
  port register of its clock. In run ``clean_1_7_1`` no spare flip-flop stands there (in runs
  ``clean_1_5c``, ``clean_1_6`` and ``clean_1_7`` it was ``spare_01_flop_0`` behind ``scan_in[8]``,
  and in run ``clean_1_3`` ``spare_00_flop_0``). A fix that uses such a flip-flop changes a port
  register's load, and the port timing of "Port budgets" must be checked again.
* A new net that a partition output drives needs an antenna diode at the spare gate's input,
  because the partition's abstract shows no driver behind its pins, and a new diode would need the
  base layers. One of the cluster's two diodes is connected to that net beside the gate.
* A short new path that needs hold delay at the fast corner goes through the cluster's delay cell.
  The buffer adds only about 50 ps there.
* Spare cells carry no timing exception, so a used cell is timed like any other.

After the fix the flow's checks and sign-off are run again on the changed layout: the floorplan
check, scan shift through every chain, the four-state reset check, the strict antenna deck and
sign-off. The fix writes its list of used cells (each with every signal pin and its net) and of
changed nets, and the floorplan check takes it: every listed cell must be connected as listed, and
every other spare cell must still have its inputs on its ties and its output open. A used cell
left off the list fails the check.

The parts of release 1.4's fix stage that do not depend on its change are kept for the next fix:

* ``flow/rcu_top/metal_route.tcl`` routes the listed nets on Metal1 to Metal3 in a session that
  holds every other net as fixed wiring.
* ``flow/rcu_top/metal_splice.py`` splices the new wires into the start DEF, and fails on a wire or
  via above Metal3, on a change to a net that the list does not name and on a branch net whose old
  wires changed.
* ``scripts/check_floorplan.py --fix-list`` holds the spare cells to the fix's list.

A net that gains a load keeps its old wiring as fixed shapes of its own, and the router joins the
new load to the held Metal2 or Metal3 wire nearest to it, without touching the driver's pin. The
splice also accepts the removal of Metal2 obstructions over the used spare outputs (see "Open
outputs").

The spare-pin trial is the library's user in this tree. It runs all three on every final top in
``make signoff``, and the library's bad cases (``tests/metal_splice_bad.sh`` and
``tests/check_floorplan_bad.sh --fix-list``) take the trial's files. Release 1.4's commit
``8efe1cf`` holds the whole fix stage, with the seven-gate fix that used it (specification,
"Release 1.4 and its merge").

Left to the chip
----------------

* Metal fill and the density rules. Neither level has fill, and density was not checked.
* The kit's extra DRC rules at this level are left out of the top's sign-off, which ran 590 rules,
  while the partition's own run keeps them (862 rules). ``make top-drc-extra`` runs them on the
  top's GDS outside sign-off. They found no marker on release 1.3's top (run ``clean_1_3``), on
  release 1.4's (run ``clean_1_4``), on release 1.5's first layout (run ``clean_1_5``), on
  release 1.5's (run ``clean_1_5c``), on release 1.6's (run ``clean_1_6``, 862 rules, 3,507 s),
  on the layout of release 1.7's second release run (run ``clean_1_7b``, 2,767 s), on release
  1.7's (run ``clean_1_7``, 3,047 s) or on release 1.7.1's (run ``clean_1_7_1``, 3,741 s).
* Antenna rules across the block edge. Each of the 83 inputs has an ``sg13g2_antennanp`` diode
  beside its pin, and the block's antenna check covers only its own wires, so the chip's wires to
  the pins must be checked on the merged layout.
* The supply network up to the feed points at the ends of the TopMetal2 straps, with its IR drop,
  and current density everywhere.
* Memory test, which the block does not provide.

Power
-----

Power at the workload comes from the sign-off power checks of the top in run ``clean_1_7_1``, one at
each grade, at the typical corner (1.20 V, 25 C) in func mode, and is an estimate. The activity is
that of the bench run ``workload`` (66 back-to-back LSTM steps, 358,268 ns at 120 MHz and
317,158 ns at 140 MHz) simulated without cell delays, so glitch power is left out. Each partition
counts with the power of its own sign-off run at the same grade, whose activity is the partition
bench's workload of blocks streamed back to back.

===================================================  =========  =========
part                                                 120 MHz    140 MHz
===================================================  =========  =========
whole block, both levels                             162.84 mW  189.13 mW
one partition                                        35.06 mW   40.87 mW
top's own cells and state memories (difference)      22.59 mW   25.65 mW
clock network of the top's own cells                 6.17 mW    7.03 mW
leakage of the top's own cells                       0.011 mW   0.011 mW
whole block, release 1.6 (run ``clean_1_6``)         168.44 mW  195.77 mW
===================================================  =========  =========

Power with no command
~~~~~~~~~~~~~~~~~~~~~

The block draws its idle power whenever no command is in flight. Each partition's clock stops within
19 core cycles of the partition's last work (a vector beat, a load addressed to it or its drain),
and the top's coarse gates close once their groups hold no data. A result held by ``pkt_out_ready``
low keeps the encoder's queue entries clocked until it has left. The chip does nothing to enter or
leave this state, and the first command after it is taken as any other.

The figures come from the idle sign-off runs ``rcu_top_idle`` and ``rcu_top_140_idle`` of run
``clean_1_7_1``, on the same layout, at the typical corner in func mode, and are estimates. Each run
holds the whole block to at most 10 mW. The activity is the bench case ``idle``, which configures
the unit, loads state, runs a few steps, takes every result and then leaves both clocks running with
no input and ``pkt_out_ready`` high. Power is taken from 90 to 190 us, which starts about 9 us after
the last trailer at 120 MHz and 12 us after it at 140 MHz. Each partition counts with the leakage of
its own sign-off run (0.0034 mW), which holds only while its clock is stopped, so
``scripts/idle_clocks.py`` reads the activity of both runs and fails unless no partition clock pin
toggles in the window. In run ``clean_1_7_1`` all four partition clocks were still in both runs, and
the check's bad case failed with the clock of partition 2 running.

By class (``scripts/power_classes.py`` on the idle runs):

=====================================  =========  =========
class                                  120 MHz    140 MHz
=====================================  =========  =========
flip-flops on the free clock (657)     3.277 mW   3.720 mW
flip-flops behind gates (5,997)        0.004 mW   0.004 mW
clock tree buffers (1,862)             3.177 mW   3.628 mW
clock gates (230)                      0.181 mW   0.209 mW
state memories                         0.001 mW   0.001 mW
other logic                            0.003 mW   0.003 mW
four partitions at their leakage       0.013 mW   0.013 mW
whole block                            6.657 mW   7.579 mW
=====================================  =========  =========

Almost all of it is clock power: the top's clock tree and the registers that stay on the free clock,
chiefly both FIFOs (1.17 mW at 120 MHz), the encoder's control (0.46 mW), the sequencer, the
decoder, the configuration and the commit. It grows by 14% from 120 to 140 MHz. With no command
release 1.6 drew 19.83 mW in the top alone (22.94 mW at 140 MHz), and about 49.5 mW (57.6 mW) for
the block with the partitions' clocks running, the partitions' share being an estimate
(``runs/trial_1_7.rst``).

Views
-----

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/``. The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C), named ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` in the sign-off reports.

====================================================  ================================================
file                                                  contents
====================================================  ================================================
``rcu_top.gds``                                       merged layout, partitions, cells and memories
                                                      included
``rcu_gemv.gds``                                      partition alone
``rcu_top.lef``                                       abstract of 2,733.12 x 1,821.96 um: signal
                                                      pins, TopMetal2 supply pins, obstructions on
                                                      every layer and OVERLAP obstructions over the
                                                      block less the keep-out square
``rcu_gemv.lef``                                      partition abstract
``rcu_top_slow.lib``, ``_typ.lib``, ``_fast.lib``     timing views of the top, one corner each
``rcu_gemv_slow.lib``, ``_typ.lib``, ``_fast.lib``    timing views of the partition, one corner each
``rcu_top.v``                                         final netlist, four instances of ``rcu_gemv``
``rcu_gemv.v``                                        final netlist of the partition
``rcu_top.spef``, ``rcu_gemv.spef``                   parasitics, nominal extraction
``rcu_top_func.sdc``, ``rcu_top_shift.sdc``           constraints of the top by mode at 120 MHz,
                                                      standing alone
``rcu_top_func_140.sdc``, ``rcu_top_shift_140.sdc``   the same at the 140 MHz grade
``rcu_top_func_inner.sdc``, ``_shift_inner.sdc``      exceptions inside the top, by mode, at 120 MHz
``rcu_top_func_140_inner.sdc``,                       the same at the 140 MHz grade
``_shift_140_inner.sdc``
``README.txt``                                        the SPEF scale factors, the derates of the
                                                      timing views and the constraint files by grade
====================================================  ================================================

The kit's extraction rules are nominal only, so both SPEF files are nominal. From release 1.6 both
take each via's resistance from the technology LEF (20 ohms on Via1 to Via4), as the flow's wire
model and sign-off do. Sign-off scales their capacitance by 1.12 at the slow corner and by 0.88 at
the fast corner, and chip timing should do the same. Each timing view of both levels is written in
a session of its own corner from the nominal SPEF scaled in that way. ``constraints/rcu_top.sdc``
takes its port delays from a Tcl procedure that the sign-off command installs, so the hand-off SDC
files are written by the timer on the routed top with those delays resolved to numbers, and need
no other file. Each port delay then counts from the clock port and holds the mean clock arrival at
the port registers, at the slow corner in each maximum delay and at the fast corner in each
minimum delay, so the files serve setup at slow and hold at fast. The two grades' files differ in
the ``core_clk`` period and in the bounds that follow it (crossings and resets). The ``_inner``
files add the exceptions inside the top, for timing with the final netlist ``rcu_top.v``, and are
read after the first file of the same grade and mode.

The top's timing views leave out the input drivers. From release 1.6 each of them is merged from
two models of its corner written on the same database (``scripts/merge_views.py``). Its delay arcs
(clock to output, through paths and clock tree paths) come from a model written without the
constraints' 5% derates, so the derates of the hand-off constraints count once on every delay arc.
Its setup, hold, recovery, removal, pulse width and period checks come from a model written with
the derates, because they hold the block's own clock and data paths, which nothing outside derates.
The partition's timing views, which the top's flow and sign-off read, are merged in the same way
from release 1.7. The router's timing model leaves the derates out of every delay arc in any case,
so in both levels' views the two models' delay arcs are equal and only the checks carry derates.
On the partition's data pins the top's timing on these views reads within 10 ps of flat timing
(23 ps on its scan inputs at slow).

``make handoff-check`` reads the top's abstract, timing views and standalone constraints around
one instance and compares the slack of every budgeted port (155), setup at slow and hold at fast in
both modes and at both grades, with the top's sign-off run of the same grade. A view may read at
most 50 ps more slack than sign-off. In run ``clean_1_7_1`` the top's views read the same
differences at both grades and in both modes:

======  =========  =========================================  =========================================
corner  check      most slack over sign-off                   least slack under sign-off
======  =========  =========================================  =========================================
slow    setup      +0.022 ns (``scan_in[8]``)                 -0.647 ns (``pkt_in_data[50]``)
fast    hold       +0.005 ns (``scan_in[0]``)                 -0.099 ns (``scan_out[3]``)
======  =========  =========================================  =========================================

Sign-off's timing table gives each endpoint's worst path only, so an input whose worst path ends
at a register that another startpoint reaches later shows a looser figure there than in the views.
In run ``clean_1_7_1`` the view gives +3.3253 ns for ``pkt_in_data[50]``, while sign-off's table
lists that input only at the FIFO words, with +3.9720 ns. The timer on the routed top with the
top's constraints and the slow parasitics, which the check runs for every port
(``scripts/port_figures.tcl``), gives +3.3147 ns for that input, 11 ps under the view. The check
takes that timer's figure for a port that sign-off's table names at no endpoint. In run
``clean_1_7_1`` sign-off named every budgeted port.

Known limits
------------

* Metal fill and density are open, and the kit's extra DRC rules at the top were run once, outside
  sign-off, as listed above.
* Release 1.1's abstract, unlike later ones, obstructs the keep-out square like the rest of the
  block.
* The corner parasitics rest on the scaling of nominal extraction.
* The memories have no test access at the block's ports.
* Power with no command counts each partition at its leakage. That holds while the partition's
  clock is stopped, which the idle runs check in their window only. No run gives the partition's IR
  drop with its clock stopped.
