Release 1.6 trial at 140 MHz
============================

Before any layout change we timed release 1.5's signed-off layout (run ``clean_1_5c``) at the
140 MHz grade, and then built both levels at 7.143 ns on the development build, stage by stage,
reading the worst paths at the slow corner by class after placement and after the clock tree. All
runs used 8 threads.

Release 1.5 at 7.143 ns
-----------------------

The partition's grade configuration ran on the release 1.5 layout (commit ``2e19c04`` of the
configuration, layout of run ``clean_1_5c``)::

    fail setup/func/slow_1p08V_125C: -0.24863 ns (at least 0), u_weight_a.u_macro/A_DOUT[57] to
    weight_a_s3[57]$_DFF_P_/D; 138 of 3345 endpoints miss, by 25.32 ns in all
    figures: ... power_mw=41.18 period_ns=7.143 setup_slack_ns=-0.24863 hold_slack_ns=0.072849

Flat timing of the same layouts at 140 MHz, functional mode, slow corner::

    flat 140 func slow: setup -0.531 ns at u_cell.pass_value[1]$_DFF_P_/D, hold 0.197 ns at
    g_partition[1].u_gemv/u_weight_a.u_macro/A_DIN[22]

The flat path (``u_sequencer.drain_count[0]`` to ``u_cell.pass_value[1]``) is 19 cells of top
logic, of which a ``sg13g2_nand4_1`` driving 68 fF with a 1.24 ns slew takes 1.10 ns. It was
repaired only to the 120 MHz period. The partition's worst path is a weight memory's read, as the
plan expected.

Placement at 7.143 ns
---------------------

The constraints now take the grade from ``RCU_GRADE``, the flow builds at 140, and the wire model
takes each via's resistance from the technology LEF (20 ohms on Via1 to Via4 instead of 2). The
synthesized partition needed 0.6% more cell area, and the utilization rule then grew its core by
one row and nine sites, which would have moved every partition pin and the top's floorplan. The
core is now fixed at release 1.0's 902.88 x 752.22 um (53.0% starting utilization).

Worst setup slack and failing endpoints by class after placement, clocks ideal, 5% OCV and 250 ps
uncertainty in, scan flip-flops and clock gates placed (``scripts/path_classes.tcl``; the top read
the partition through views written from its placed database)::

    rcu_gemv 5_place.odb, slow corner, core_clk 7.143 ns, endpoints within 0.357 ns of failing
    class                worst  failing     near  worst path
    memory read         -0.234      144      144  u_weight_a.u_macro/A_DOUT[58] -> weight_a_s3[58]$_DFF_P_/D
    partition logic      0.076        0        3  checksum_s3[6]$_DFF_P_/Q -> u_checksum_lane.product[22]$_DFF_P_/D

    rcu_top 5_place.odb, slow corner, core_clk 7.143 ns, endpoints within 0.357 ns of failing
    class                worst  failing     near  worst path
    level crossing       0.052        0        2  scan_mode -> g_partition[2].u_gemv/core_rst_n
    memory read         -0.344      128      128  u_state.g_bank[1].u_sram.u_macro/B_DOUT[19] -> u_state.read_data[51]$_DFF_P_/D
    top logic            0.144        0       10  u_lane.fraction[2]$_DFF_P_/Q -> u_lane.result[15]$_DFF_P_/D

Only the memory reads missed. Memory inputs and enables, ports and crossings between the clocks
were all more than 0.357 ns clear, so they do not appear. The top's logic, repaired at 7.143 ns
with the flow's 0.3 ns margin, met with 0.144 ns beyond that margin, and the partition's with
0.076 ns, so no path missed for its logic and the RTL was not changed.

Memory clocks
-------------

The clock-tree stage now takes each memory's clock pins off the clock net before the tree is built
and then feeds them from a buffer at the memory, whose input is the latest tap of the register
tree that still leaves the memory's advance (0.4 ns in the partition, 1.0 ns at the top) against
the early arrival of the registers that capture its read data. The partition's memories came out
0.46 to 0.48 ns ahead (tap on the root buffer's output), the state memories 1.06 to 1.16 ns ahead
(tap two levels down)::

    memory                                   tap                   clock     regs     regs  advance
                                                                    late     late    early       ns
    u_checksum.u_macro                       clknet_0_core_clk     0.401    0.977    0.884    0.483
    u_weight_a.u_macro                       clknet_0_core_clk     0.407    0.972    0.879    0.472
    u_state.g_bank\[0\].u_sram.u_macro       clknet_2_0_0_core_clk 0.819    2.189    1.981    1.161
    u_state.g_bank\[3\].u_sram.u_macro       clknet_2_0_0_core_clk 0.944    2.233    2.020    1.077

After the tree the partition had +0.306 ns. On the first top built on early views, the only paths
within 5% of the period were the flow's bound of one core period on ``scan_mode`` into the
partitions' reset pins (-0.046 ns), which sign-off holds by case analysis in both modes, and 57
port paths with +0.186 ns or more.

Routing
-------

With placed timing within 5% at both levels, both were routed. The partition's extracted views
gave +0.224 ns setup at slow and +0.077 ns hold at fast. The top was built on those views, and
flat timing on both final netlists and their extracted wires passed every grade, mode and corner::

    flat 120 func slow: setup 1.414 ns at g_partition[2].u_gemv/u_checksum_lane.product[22]$_DFF_P_/D
    flat 140 func slow: setup 0.224 ns at g_partition[2].u_gemv/u_checksum_lane.product[22]$_DFF_P_/D
    flat 140 func fast: hold 0.077 ns at g_partition[3].u_gemv/u_weight_a.u_macro/A_DIN[63]
    flat 140 shift fast: hold 0.077 ns; the eight hand-overs +0.267 to +0.610 ns hold

================================  ============================  ============================
figure at 7.143 ns, slow          release 1.5 (clean_1_5c)      trial, routed
================================  ============================  ============================
partition setup (sign-off)        -0.249 ns (weight read)       see the release run
flat setup                        -0.531 ns (top logic)         +0.224 ns (partition logic)
flat hold, fast                   +0.056 ns                     +0.077 ns
state memory advance              none                          1.06 to 1.16 ns
partition memory advance          none                          0.46 to 0.48 ns
RTL changes                       none                          none
================================  ============================  ============================

What was not checked here: the sign-off command on the trial layouts, which follows in the
release's run record.
