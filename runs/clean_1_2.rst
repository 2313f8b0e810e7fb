Release 1.2: the bad-command alarm as an ECO on release 1.1's top
=================================================================

Run ``clean_1_2`` is one ``make signoff`` from a fresh clone of commit ``f735571`` with an empty
build folder, at 8 threads on processors 0 to 10 (``make CPUS=0-10 THREADS=8 signoff``), followed
by ``make release`` and ``make handoff handoff-check`` in the same checkout. It built the partition,
release 1.1's top and the ECO top of release 1.2, and signed off all three configurations with
``--record``. The whole ``make signoff`` took 2,497 s, against 1,226 s for release 1.1, most of it in
the third sign-off run and the strict antenna deck on a second top.

A first launch from commit ``222895c`` stopped at once, with no rule for ``/rcu_top.gds``: the
Makefile defined the ECO's folder after the sign-off target that names its files. ``f735571``
moves the definition up, and the run was started again from a new clone.

The ECO
-------

The ECO stage read release 1.1's final database, found the registers by their RTL names and
changed the netlist in place::

    eco: bad u_decoder.bad, state {u_decoder.state\[0\]} {u_decoder.state\[1\]}, alarm net2419, alarm D _18886_
    eco: status term _27413_ on _09041_, load _27417_/A1
    eco: eco_bad_command (sg13g2_o21ai_1) at (1017.6, 1243.62) um in place of 2 fill cells
    eco: eco_alarm_set (sg13g2_nand2b_1) at (1072.32, 1349.46) um in place of 2 fill cells
    eco: eco_alarm_status (sg13g2_or2_1) at (1025.76, 1364.58) um in place of 2 fill cells
    eco: eco_state_buffer (sg13g2_buf_1) at (1023.84, 1239.84) um in place of 1 fill cells
    eco: cells added 4 (0 of them fill cells), fill cells removed 7
    eco: nets whose wires were cleared 5, nets with new wires 11
    eco: router violations 0

The first trial placed no buffer on ``u_decoder.state[1]`` and failed its own limit check, because
that register already drove the library's fanout limit of 8. The buffer takes over the register's
scan-chain load and the new gate. The decoder's ``bad`` register gained a branch of about 115 um
(171 um of wire in all) and needs no buffer: its worst setup path keeps 2.270 ns at slow and its
worst hold path 0.246 ns at fast on extracted wires. The new paths, from the stage's own report:

==============================  ===================  ===================================
through                         setup, slow (ns)     hold, fast (ns)
==============================  ===================  ===================================
``eco_alarm_set``               +1.448               +0.372
``eco_bad_command``             +6.350               +0.372
``eco_alarm_status``            +5.039               +0.457
``eco_state_buffer``            +6.350               +0.271 (scan input of the next flop)
==============================  ===================  ===================================

The stage ran in the team's place-and-route tool at every step, in about 8 s. The same DEF came
out of a trial at 4 threads and of this run at 8. The proof found the ECO netlist and the patched
RTL equivalent at every compared point, with the partitions compared at their pins. Its bad case,
release 1.1's netlist against the same RTL, failed as it must, with a difference at the ``alarm``
output. The tool's lines are in ``tools/logs/rcu_top_clean_1_2.txt``.

Sign-off
--------

All three configurations passed with ``--record``::

     390 s  PASS  signoff_rcu_gemv
            SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     827 s  PASS  signoff_rcu_top
            SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
     785 s  PASS  signoff_rcu_top_eco
            SIGNOFF PASS rcu_top_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO's ``frozen`` check passed 6 of 6 items against release 1.1's final DEF (ports, pins, pin
order, outline, placement, clock tree), and its goals ``cells_moved`` 0 (at most 0), ``cells_added``
4 (at most 20) and ``nets_rerouted`` 11 (at most 100). Its bench is the patched copy's: 16 of 16
items, lines 99.77%, branches 99.44%, mutants 28 of 30 and control mutants 19 of 20, with the same
survivors as release 1.1 (``runs/survivors.rst``). The report lines are in
``runs/excerpts/clean_1_2_rcu_gemv.txt``, ``clean_1_2_rcu_top.txt`` and
``clean_1_2_rcu_top_eco.txt``.

The partition's DEF, views and GDS equal release 1.0.1's, and release 1.1's top DEF, netlist and
GDS equal the lists of run ``clean_1_1``::

    PASS rcu_gemv clean: release_sums: all 8 files of rcu_gemv equal runs/rcu_gemv_1_0_1.sha256
    PASS rcu_top clean: release_sums: all 3 files of rcu_top equal runs/rcu_top_1_1.sha256

Before and after
----------------

Both columns come from this run: release 1.1's top on the locked bench and the ECO top on the
patched bench. Slack is the sign-off command's, with 5% OCV and 250 ps setup and 50 ps hold
uncertainty. Flat timing is ``make top-flat`` and ``make eco-flat``.

========================================  ======================  ======================
figure                                    release 1.1 top         ECO top
========================================  ======================  ======================
cells added, moved, resized, removed      (start)                 4, 0, 0, 0
fill cells removed                        (start)                 7
nets rerouted                             (start)                 11
synthesis cells                           25,178                  25,241
placed cells without fill                 34,906                  34,910
cell area                                 698,733 um2             698,767 um2
wire length, vias                         2,793,054 um, 307,855   2,793,398 um, 307,887
func setup, slow / typ / fast             +0.659 / +3.465 /       +0.659 / +3.460 /
                                          +3.992 ns               +3.989 ns
func hold, slow / typ / fast              +0.338 / +0.211 /       the same
                                          +0.133 ns
shift setup, slow / typ / fast            +2.842 / +4.983 /       the same
                                          +6.156 ns
shift hold, slow / typ / fast             +0.338 / +0.211 /       the same
                                          +0.133 ns
flat func setup slow, hold fast           +0.516, +0.063 ns       the same
flat func setup fast, hold slow           +3.944, +0.197 ns       +3.941, +0.197 ns
flat shift setup slow, hold fast          +2.105, +0.063 ns       the same
flat shift setup fast, hold slow          +5.886, +0.197 ns       the same
IR drop, top (VDD / VSS)                  0.436% / 0.459%         the same
IR drop, sum of levels                    0.547% / 0.642%         the same
power at the workload (typ)               169.458 mW              169.458 mW
DRC, LVS                                  0 markers, pass         0 markers, pass
strict antenna deck                       0 markers, 954 s        0 markers, 946 s
clock trees (``core_clk``)                2,413 cells, levels     identical report
                                          5 to 11
sign-off run time                         827 s                   785 s
========================================  ======================  ======================

The only slacks that moved are the func setup at the typical and fast corners and flat func setup
at fast, all at the ``alarm`` output, by 3 to 5 ps less. The alarm register and its output buffer
keep their cells and wires, and the ECO added a gate at the register's D input 17 um away. The cause
of the few picoseconds was not traced. The worst paths of each mode and corner, setup
and hold, are kept in ``runs/excerpts/clean_1_2/``: the sign-off reports of both tops
(``rcu_top_signoff_paths.txt``, ``rcu_top_eco_signoff_paths.txt``) and their flat timing
(``rcu_top_flat_paths.txt``, ``rcu_top_eco_flat_paths.txt``), written by
``scripts/path_excerpt.py``.

Own checks
----------

``tests/signoff_all.sh`` ran 43 steps. 42 passed, among them every check on the ECO top: flat
timing, the IR sum, the floorplan check, both clock trees, scan shift and scan-mode reset through
every chain of the ECO netlist, the four-state reset on the patched copy (unknown start and seeds 1
to 8), the kit trace comparison on the patched copy (12 of 12 runs identical), one top cell in the
GDS, the strict antenna deck, the sky130 reference synthesis of the copy (IHP 25,242 cells, sky130
20,901, 6,586 registers in both), the hand-off check on the ECO top's views and the abstract check
with its bad case.

One failed: ``cell_report_eco`` stopped on the four ``eco_*`` instances, which fit no class of the
size report::

    cell_report: instances that fit no class: 4, for example rcu_top: eco_alarm_set (sg13g2_nand2b_1); ...

Commit ``d27ab29`` counts an ECO's gates as logic and its buffers as repair. Run on the same build it
passes and gives 34,910 placed cells without fill for the ECO top (logic 23,189, repair 7,482).

The hub cut count judges a placement that the ECO does not change, so it ran on release 1.1's top
only (63.2% of the tracks at the worst cut).

Release and hand-off
--------------------

``make release`` passed the release bars in 1,512 s on the partition (30 checks), release 1.1's
top (31) and the ECO top (32, its ``record`` check 17 of 17 against the rows that the sign-off run
wrote). The report lines are in ``runs/excerpts/release_1_2_*.txt``. ``make handoff handoff-check`` wrote the ECO top's views and passed in
both modes: views against sign-off from -0.592 ns (``pkt_in_data[54]``) to +0.025 ns
(``scan_in[1]``) at slow, and from -0.102 to +0.005 ns at fast, as for release 1.1. The abstract
leaves the keep-out open::

    abstract keep-out: 2483.12 1571.96 2733.12 1821.96 um from the blockages of build/rcu_top_eco/9_alarm.def
    abstract keep-out: 7 obstructions on 7 layers cut, OVERLAP covers the rest of 2733.12 x 1821.96 um
    abstract check: PASS

The bad case failed the router's own abstract, which closes the keep-out, because the placement
check found the monitor overlapping the block (line in ``tools/logs/rcu_top_clean_1_2.txt``).

CI
--

``.ci/run`` passed 23 of 23 steps on ``f735571`` and on the head that carries this record, each in a
fresh clone with an empty build folder and an empty ``HOME``, in about 390 s at 4 threads. Its new
steps apply the ECO's patches (9 s) and run the ECO configuration's lock, design and bench checks
(18 s).

Not checked
-----------

* The new bench's seven review scenarios are one run, ``bad_command``, because the sign-off command
  takes at most 12 bench runs and release 1.1 has 11.
* Two hand mutants of the new lines survive, argued equivalent (``runs/survivors.rst``).
* The surviving-mutant comparison (``tests/survivors.sh``) runs on release 1.1's survivors and bench
  only.
* The kit's extra DRC rules were not run on the ECO top's GDS. Metal fill, density, corner
  extraction and current density stay open as in release 1.1.
