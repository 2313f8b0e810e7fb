Release 1.3: the merged alarm and spare cells on a new layout of the top
========================================================================

Run ``clean_1_3`` is one ``make signoff`` from a fresh clone of commit ``341dcaf`` with an empty
build folder, at 8 threads on processors 0 to 10 (``make CPUS=0-10 THREADS=8 signoff``), followed by
``make release`` and ``make handoff handoff-check abstract-check`` in the same checkout, with
``make top-drc-extra`` on processor 11 beside the release run. It built the partition and the new
top from the RTL that holds release 1.2's change, signed both off with ``--record`` and ran the own
checks. The whole ``make signoff`` took 1,110 s, against 2,497 s for release 1.2, which signed off a
third configuration.

A first clone, of ``b26178b``, was stopped during its sign-off run, because CI on that commit
failed one step: the four-state reset check's bad case looked for release 1.1's alarm set term and
wrote no broken copy. ``341dcaf`` follows the merged register, CI passed on it, and the run was
started again from a new clone.

Spare cells
-----------

The power-grid stage placed the clusters before the first global placement::

    spare cells: lattice offset 95.0, 0.0 um from the hub's centre line and the strip's middle
    spare cells: 47 clusters (45 on the lattice, 4 added for coverage, 2 redundant removed), 33.12 x 7.56 um each
    spare cells: flip-flops on core_clk 43, on fab_clk 4

The chain stitcher took the spare flip-flops with the rest of their clock's flip-flops (chains 8
and 9 of 2,989 flip-flops on ``core_clk``, chain 10 of 655 on ``fab_clk``). The floorplan check on
the final layout::

    PASS spare cells: 47 clusters numbered 00 to 46, 799 cells, 17 per cluster
    PASS spare placement: 799 of 799 spare instances FIXED
    PASS spare logic share: 564 spare logic cells, 2.43% of 23202 placed logic cells, between 1% and 3%
    PASS spare reach: worst 195.33 um, at (2483.04, 1680.21) on the centre line of a row, from cluster 31, over 1216 rows; at most 200
    PASS spare ties: 987 spare inputs on 141 tie nets, up to 8 loads per tie net against at most 8
    PASS spare flip-flops: 47 flip-flops, 43 on core_clk and 4 on fab_clk, 0 faults of clock, reset, scan enable, chain, data or area
    PASS spare outputs: 0 of 517 spare gate outputs drive a net

Sign-off's structure check reported nothing on the spare cells (0 unlisted constant outputs and
unread inputs), so the configuration lists no allowance for them. The ``constrained`` check found
no register clock pin without a clock and no unconstrained endpoint, and ``exceptions`` found none
of the 20 exceptions without a path. Sign-off's equivalence proved 6,586 of 6,586 registers equal
to the synthesized netlist, and the project's own proof found the final netlist, spare flip-flops
included, equal to the RTL with the partitions compared at their pins. Its bad case, the alarm
register's data moved to a spare tie-low net, failed with a difference at ``alarm``.

Sign-off
--------

Both levels passed with ``--record``::

     250 s  PASS  signoff_rcu_gemv
            SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     543 s  PASS  signoff_rcu_top
            SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's bench is release 1.2's, now the locked bench: 16 of 16 items, lines 99.77%, branches
99.44%, mutants 28 of 30 and control mutants 19 of 20, with the three survivors of the earlier
releases (``runs/survivors.rst``). The partition's DEF, views and GDS equal release 1.0.1's::

    PASS rcu_gemv clean: release_sums: all 8 files of rcu_gemv equal runs/rcu_gemv_1_0_1.sha256

The report lines are in ``runs/excerpts/clean_1_3_rcu_gemv.txt`` and ``clean_1_3_rcu_top.txt``.

Before and after
----------------

The first column is release 1.2's ECO top from run ``clean_1_2``, the second the new top. Slack is
the sign-off command's, with 5% OCV and 250 ps setup and 50 ps hold uncertainty. Flat timing is
``make top-flat``, with both levels' parasitics scaled by 1.12 at slow and 0.88 at fast.

========================================  ======================  ======================
figure                                    release 1.2 (ECO top)   release 1.3
========================================  ======================  ======================
synthesis cells                           25,241                  25,241
placed logic cells                        23,189                  23,202
spare cells (logic, ties and diodes)      none                    799 (564, 141, 94)
tie cells, repair, clock tree, diodes     1,026, 7,482, 2,497,    1,026, 7,792, 2,768,
                                          716                     713
placed cells without fill                 34,910                  36,300
cell area                                 698,767 um2             718,909 um2
wire length, vias                         2,793,398 um, 307,887   2,784,304 um, 313,485
func setup, slow / typ / fast             +0.659 / +3.460 /       +0.582 / +3.270 /
                                          +3.989 ns               +4.017 ns
func hold, slow / typ / fast              +0.338 / +0.211 /       +0.373 / +0.231 /
                                          +0.133 ns               +0.129 ns
shift setup, slow / typ / fast            +2.842 / +4.983 /       +3.130 / +5.137 /
                                          +6.156 ns               +6.232 ns
shift hold, slow / typ / fast             +0.338 / +0.211 /       +0.373 / +0.231 /
                                          +0.133 ns               +0.129 ns
flat func setup slow, hold fast           +0.516, +0.063 ns       +0.616, +0.063 ns
flat func setup fast, hold slow           +3.941, +0.197 ns       +4.011, +0.197 ns
flat shift setup slow, hold fast          +2.105, +0.063 ns       +2.408, +0.063 ns
flat shift setup fast, hold slow          +5.886, +0.197 ns       +5.979, +0.197 ns
IR drop, top (VDD / VSS)                  0.435% / 0.459%         0.472% / 0.472%
IR drop, sum of levels (VDD / VSS)        0.547% / 0.642%         0.584% / 0.655%
power at the workload (typ)               169.458 mW              170.156 mW
DRC, LVS                                  0 markers, pass         0 markers, pass
strict antenna deck                       0 markers, 946 s        0 markers, 705 s
``core_clk`` tree cells, levels           2,413, 5 to 11          2,667, 5 to 11
worst hub cut after placement             63.2% of its tracks     63.2% of its tracks
sign-off run time of the top              785 s                   543 s
========================================  ======================  ======================

The func setup at slow fell by 77 ps and moved: its worst path is now a state memory's read data
into the top's ``u_state.read_data`` register (``g_bank[3]`` to ``read_data[118]``), where release
1.2's ran from the drain receiver's partition register to its ``check_fail`` register. The layout is new, so every placement, tree and repair
differs, and the clusters take 11,768 um2 of fixed sites in the hub and the strip that the placer
used before. Flat func setup at slow rose by 100 ps to +0.616 ns, and every other slack stayed or
rose. The top's IR drop rose by 0.16 mV (VSS) and 0.44 mV (VDD) at the rails' worst points, which
lie in the hub's middle, and the power by 0.70 mW, for the 47 clocked spare flip-flops and 271 more clock-tree cells.
The worst paths of each mode and corner, setup and hold, are kept in ``runs/excerpts/clean_1_3/``:
the sign-off reports of the top (``rcu_top_signoff_paths.txt``) and flat timing
(``rcu_top_flat_paths.txt``), written by ``scripts/path_excerpt.py``.

Own checks
----------

``tests/signoff_all.sh`` ran 30 steps and all passed: flat timing in both modes at both corners,
the IR sum, the floorplan checks of both levels with the spare items, the partition's checksums,
the top's equivalence bad case, the hub cut count and its bad case, the clock trees, scan shift
through all 11 chains (``8=2989 9=2989 10=655``, the 47 spare flip-flops among them), the scan-mode
reset (680 register bits of the RTL and the 47 spare flip-flops, all 0 after the functional reset,
from unknown, random and all-ones starts), the four-state reset (RTL, unknown start and seeds 1 to
8), the kit traces (12 of 12 runs identical), the hand-off check and its bad case, the abstract
check and its bad case, the strict antenna deck on both GDS and its bad case, one top cell in each
GDS, the size report, the reference synthesis and the surviving-mutant comparison with its bad
case.

Release and hand-off
--------------------

``make release`` passed the release bars in 774 s on the partition (30 checks) and the top (31,
its ``record`` check 17 of 17 against the rows that the sign-off run wrote). The report lines are in
``runs/excerpts/release_1_3_rcu_gemv.txt`` and ``release_1_3_rcu_top.txt``. The hand-off views
were written by ``make signoff`` from the new top's final database, and ``make handoff-check`` passed
in both modes: views against sign-off from -0.661 ns (``pkt_in_data[53]``) to +0.023 ns
(``scan_in[10]``) at slow, and from -0.086 ns (``alarm``) to +0.035 ns (``scan_in[9]``) at fast,
no port kinder than sign-off by more than 50 ps. The abstract leaves the keep-out open, and ``make
abstract-check`` placed the 250 um dummy monitor there::

    abstract keep-out: 2483.12 1571.96 2733.12 1821.96 um from the blockages of build/rcu_top/8_eco.def
    abstract keep-out: 7 obstructions on 7 layers cut, OVERLAP covers the rest of 2733.12 x 1821.96 um, written to build/handoff/rcu_top.lef
    abstract check: PASS

Extra DRC rules
---------------

``make top-drc-extra`` ran sign-off's drc check alone on the new top's GDS, with the kit's extra
rules, on one processor beside the release run, since release 1.2's ECO top was never run there::

    PASS  drc          3 of 3 items passed, 3230 s
    report.json, check drc, item deck: ran 862 KLayout rules; figure drc_violations: 0

It took 3,233 s at one thread, against 1,171 s for release 1.1's top at more threads, and found no
marker. The lines are in ``runs/excerpts/extra_drc_clean_1_3.txt``.

CI
--

``.ci/run`` passed 22 of 22 steps on ``341dcaf``, and again on ``cc00e75`` after the documents,
each in a fresh clone with an empty build folder and an empty ``HOME``, in about 445 s at 4 threads, with the spare cells in CI's placement of the top
and the floorplan check's spare items and bad cases on it. On that early placement the hub cut count
reads 66.5% of the tracks at the worst cut (73.6% in release 1.1, limit 70%). It stays in
``make signoff`` only, because its margin on CI's placement is small.

Not checked
-----------

* The four-state reset check plays the RTL, which has no spare flip-flops. The scan-mode reset
  check holds them at 0 on the final netlist instead.
* After a real metal-only fix, the floorplan check's spare items will report the cells that the fix
  used (a gate output that drives a net, a flip-flop's D off its tie). Nothing yet lets a fix name
  the cells it meant to use, so the check will need that list with the fix.
* The floorplan check requires no fixed cluster count, since coverage sets it. A missing cluster
  shows as a gap in the numbering or as a site beyond reach, so the loss of the highest-numbered
  cluster would be caught only where its sites then lie beyond 200 um.
* The tie nets ``low0`` and ``high0`` of every cluster carry exactly 8 loads, the fanout limit, so a
  fix can only move an input onto them after another has left.
* Metal fill and density, corner extraction and current density stay open as in release 1.2. The
  top's IR check draws the partitions' power only because the configuration names it.
