Release 1.0.1: clean make signoff and the release bars
======================================================

Run ``clean_1_0_1`` is one ``make signoff`` from a fresh clone of commit ``f777bde`` with an empty
build folder, at 8 threads on 15 processors (``make CPUS=0-14 THREADS=8 signoff``), followed by
``make release`` in the same checkout. The RTL is that of release 1.0. Both levels were built from
the RTL again: the partition's routed database is byte-identical in DEF to release 1.0's, and the
top's moved, because its flow reads the partition's new timing views and has an ECO stage. The
whole ``make signoff`` took 2,329 s.

Trials before the run
---------------------

The layouts were tried stage by stage in scratch build folders before the clean run, and each
trial decided one change:

=====  ================================================  =========================================
trial  change                                            result
=====  ================================================  =========================================
x1     partition views on scaled wires, no derates in     views read inputs up to 0.27 ns kinder
       the views; IR feed points at the strap ends        than sign-off; top IR 0.22% with no
                                                          current drawn into the partitions
x2     views with the derates, port delays from the       no port more than 33 ps kinder; top
       derated arrival at each reference register         setup at sign-off +0.121 ns
x3     the same at 8 threads                              identical to x2; flat timing func setup
                                                          -0.049 ns at slow
x4     repair keeps 0.3 ns of setup                       flat +0.039 ns; one register output at
                                                          302.8 fF against its 300 fF limit
x5     flow slew limit of 0.75 ns                         rejected: buffer chains on the reset tree
                                                          missed its 8.333 ns bound (-0.989 ns)
x6     10% margin on capacitance and slew                 flat -0.078 ns on the same paths
x7     ECO stage on the extracted routed wires            extracted setup -0.078 -> +0.205 ns,
                                                          hold +0.125 ns; top sign-off passed
                                                          every check but the partition run link
=====  ================================================  =========================================

The cause behind x3 to x6 is the same path family, from ``u_sequencer.stream_count`` to
``u_cell.pass_value``, where single-strength gates drive long hub nets. One of them,
``_23767_`` (``sg13g2_xnor2_1``), drives 60 fF by the placement estimate and 135 fF extracted at
slow, with a slew of 1.73 ns::

     2    0.135    1.729    1.398    4.693 ^ _23767_/Y (sg13g2_xnor2_1)
     2    0.134    1.741    1.383    9.510 ^ _24504_/Y (sg13g2_a22oi_1)

Repair on the estimates never saw these nets, so the top's ECO stage now repairs on the extracted
wires and routes the changed nets again. In the clean run it resized and buffered cells on 1,670
nets (75 of them already wired) and the router finished with no violation.

Sign-off
--------

Both levels passed with ``--record``::

     463 s  PASS  signoff_rcu_gemv
            SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    1237 s  PASS  signoff_rcu_top
            SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================  ====================  ====================
figure                        ``rcu_gemv``          ``rcu_top``
============================  ====================  ====================
setup, func, slow             +0.941 ns             +0.420 ns
hold, func, fast              +0.073 ns             +0.129 ns
setup, shift, slow            +18.409 ns            +3.604 ns
IR drop, VDD and VSS          0.112%, 0.183%        0.420%, 0.422%
power at the workload         35.33 mW              169.77 mW
mutants, all and control      28/30, 20/20          28/30, 19/20
lines and branches            100%, 100%            99.77%, 99.44%
DRC, LVS                      clean                 clean
placed cells (without fill)   11,417                35,502
============================  ====================  ====================

The top's IR drop is now fed at the 95 (``VDD``) and 96 (``VSS``) strap ends at the die's west
and east edges, with each partition drawing its own run's 35.33 mW. Release 1.0's 0.113% held
every strap ideal and drew no current into the partitions. The report lines are in
``runs/excerpts/clean_1_0_1_rcu_gemv.txt`` and ``clean_1_0_1_rcu_top.txt``.

Own checks
----------

22 of the 23 steps of ``tests/signoff_all.sh`` passed::

       1 s  PASS  supply_sources
      23 s  PASS  flat_timing
       0 s  PASS  ir_drop_sum
       5 s  PASS  floorplan_rcu_gemv
      16 s  PASS  floorplan_rcu_top
       7 s  PASS  scan_shift
      14 s  PASS  scan_reset
       9 s  PASS  four_state_reset
     107 s  PASS  kit_traces
       3 s  PASS  handoff_check
       7 s  FAIL  handoff_check_bad
      40 s  PASS  antenna_strict_bad
       2 s  PASS  gds_top_rcu_gemv
       6 s  PASS  gds_top_rcu_top
       6 s  PASS  gds_top_bad
       3 s  PASS  cell_report
      25 s  PASS  area_report
     311 s  PASS  antenna_rcu_gemv
    1835 s  PASS  antenna_rcu_top
     431 s  PASS  survivors
     120 s  PASS  survivors_bad
    22 passed, 1 failed

``handoff_check_bad`` lowered only one of the two clock-to-output arcs that the view gives
``pkt_out_valid`` (with and without an ``sdf_cond``), and the timer takes the longer one, so the
port's slack did not move and the check passed on the changed view. The bad case now lowers every
delay table of the port by 0.4 ns (commit ``4d4ba99``, a test script only). Run on the same build,
it passed: the check then failed exactly that port, +0.316 ns kinder than sign-off, in both modes.

Flat timing, with both levels' parasitics scaled as sign-off scales them::

    flat func slow: setup 0.205 ns at u_cell.pass_value[14]$_DFF_P_/D, hold 0.197 ns at g_partition[2].u_gemv/u_weight_a.u_macro/A_DIN[22]
    flat func fast: setup 4.012 ns at pkt_out_data[2], hold 0.063 ns at g_partition[0].u_gemv/u_weight_a.u_macro/A_DIN[22]
    flat shift slow: setup 2.816 ns, hold 0.197 ns
    flat shift fast: setup 6.216 ns, hold 0.063 ns

The IR drop sum is 0.532% on ``VDD`` and 0.605% on ``VSS`` against 3%. Both GDS files have one
top cell (``rcu_gemv`` with 340 cells, ``rcu_top`` with 483). The stricter antenna deck found no
marker on either. The four-state check passed from the unknown start and seeds 1 to 8. The kit
traces were identical in all 11 runs. The five mutant survivors gave identical ports in every run
of their level's bench.

The hand-off check compared all 155 budgeted ports with the top's sign-off figures:

=================  =================  ===========================  ===============================
mode, corner       worst view slack   most slack over sign-off     least slack under sign-off
=================  =================  ===========================  ===============================
func, slow setup   +2.317 ns          +0.040 ns (``scan_in[10]``)  -0.593 ns (``pkt_in_data[54]``)
func, fast hold    +0.129 ns          +0.022 ns (``scan_in[8]``)   -0.097 ns (``alarm``)
=================  =================  ===========================  ===============================

Shift mode gave the same differences. For ``pkt_in_data[54]`` the timer on the routed top, in a
session of its own with the slow parasitics, gives +3.396 ns to ``u_fifo_in.expect_header`` and
the view +3.398 ns. Sign-off's table gives +3.990 ns, because it lists the input only at the FIFO
words, where it is the worst startpoint.

The note ``README.txt`` that the run wrote into ``build/handoff/`` still said that the timing
views carry no derates. It was corrected after the run; the views themselves carry them.

Placed instances of the final layouts (``scripts/cell_report.py``):

=========  =======  =========  ======  =====  ======  =====  ======  =======  =====  ======
level      planned  synthesis  logic   ties   repair  clock  diodes  fill     decap  macros
=========  =======  =========  ======  =====  ======  =====  ======  =======  =====  ======
rcu_gemv   16,000   9,175      8,951   462    1,513   388    103     12,462   0      3
rcu_top    14,000   25,178     23,117  1,026  7,751   2,883  725     114,034  0      8
=========  =======  =========  ======  =====  ======  =====  ======  =======  =====  ======

The route stage replaced 10 decap cells of the router's antenna cure with plain fill.

Release bars
------------

``make release`` ran ``signoff run --release`` on both levels, each in its own folder, on the
same layouts. Both passed, in 1,559 s together::

    SIGNOFF PASS rcu_gemv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rcu_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check compared each run's main figures with the rows that the sign-off runs had
just recorded (``runs/signoff.csv``), and found them within 2%. The report lines are in
``runs/excerpts/release_1_0_1_rcu_gemv.txt`` and ``release_1_0_1_rcu_top.txt``.

Unchecked
---------

* Metal fill and density, and the kit's extra DRC rules at the top.
* Extraction at the corners: the parasitics rest on the nominal rules scaled by 1.12 and 0.88.
* Current density in the supply grid.
* The survivor comparison starts every run from all-ones registers and uses hand-written patches
  equal to the mutants, so it shows the runs, not a proof.
