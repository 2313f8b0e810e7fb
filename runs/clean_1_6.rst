Release 1.6: the 140 MHz grade beside 120 MHz on one layout
=============================================================

Run ``clean_1_6`` is one ``make signoff`` from a fresh clone of commit ``e1f5782`` with an empty
build folder, at 8 threads on processors 0 to 7 (``make CPUS=0-7 THREADS=8 signoff``), followed by
``make release`` and ``make handoff handoff-check abstract-check`` in the same checkout, and by
``make top-drc-extra`` on processor 14. It rebuilt both levels from the RTL at the 140 MHz grade
and signed each off twice with ``--record``: under the specification's limits at 120 MHz and under
the grade's limits at 140 MHz. ``make signoff`` took 2,845 s and ``make release`` 1,686 s for all four.
CI passed 25 of 25 steps on the same commit (fresh clone, empty HOME, 4 threads, 560 s).

All four configurations gave SIGNOFF PASS, and all 41 own checks passed. The RTL is unchanged
(runs/trial_1_6.rst: no path missed for its logic once repaired at 7.143 ns), so the function is
the same cycle for cycle and both kits' traces still match. The first clean clone of this
release, on ``8a509db``, stopped in the top's clock-tree stage: no tap of that tree gave state
bank 2 the full 1.0 ns advance (the best gave 0.986 ns), and the stage now takes the best tap when
it reaches the type's least advance of 0.9 ns (``e1f5782``).

Sign-off
--------

::

       387 s  PASS  signoff_rcu_gemv
       315 s  PASS  signoff_rcu_gemv_140
         1 s  PASS  supply_sources
         1 s  PASS  supply_sources_140
       646 s  PASS  signoff_rcu_top
       668 s  PASS  signoff_rcu_top_140
        14 s  PASS  flat_timing
         2 s  PASS  hub_cuts_final
        44 s  PASS  memory_clocks
        11 s  PASS  handoff_check
    41 passed, 0 failed

``make release`` passed the release bars on all four configurations (the ``record`` check 15 of 15
at both partition configurations and 17 of 17 at both top configurations, against the figures that
this run recorded). The report lines are in ``runs/excerpts/clean_1_6_*.txt`` and
``release_1_6_*.txt``.

Timing at both grades
---------------------

Worst slack of each mode and corner from the sign-off runs, 5% OCV, 250 ps setup and 50 ps hold
uncertainty. Hold does not depend on the period, and shift mode runs at 40 ns at both grades; only
the crossing bound follows the grade's core period there.

=================================  ==============  ==============  ==============  ==============
figure                             partition 120   partition 140   top 120         top 140
=================================  ==============  ==============  ==============  ==============
func setup, slow / typ / fast      +1.434 /        +0.244 /        +1.699 /        +0.509 /
                                   +4.032 /        +2.842 /        +3.194 /        +2.409 /
                                   +4.966 ns       +3.776 ns       +3.979 ns       +2.849 ns
func hold, slow / typ / fast       +0.114 /        +0.114 /        +0.417 /        +0.417 /
                                   +0.069 /        +0.069 /        +0.242 /        +0.242 /
                                   +0.034 ns       +0.034 ns       +0.139 ns       +0.139 ns
shift setup, slow / typ / fast     +17.903 /       +17.903 /       +3.810 /        +2.620 /
                                   +18.657 /       +18.657 /       +5.621 /        +4.431 /
                                   +19.082 ns      +19.082 ns      +6.622 ns       +5.432 ns
shift hold, slow / typ / fast      +0.114 /        +0.114 /        +0.417 /        +0.417 /
                                   +0.069 /        +0.069 /        +0.242 /        +0.242 /
                                   +0.034 ns       +0.034 ns       +0.139 ns       +0.139 ns
=================================  ==============  ==============  ==============  ==============

Flat timing on both final netlists with their extracted wires (``make top-flat``)::

    flat 120 func slow: setup 1.425 ns at g_partition[2].u_gemv/checksum_s3[2]$_DFF_P_/D
    flat 140 func slow: setup 0.235 ns at g_partition[2].u_gemv/checksum_s3[2]$_DFF_P_/D
    flat 140 func fast: hold 0.036 ns at g_partition[2].u_gemv/u_weight_a.u_macro/A_DIN[2]
    flat 140 shift slow: setup 1.721 ns; flat 120 shift slow: setup 2.911 ns

The worst path at the partition and flat at slow is the checksum memory's read into
``checksum_s3``, +0.244 ns at 140 MHz with the memory 0.455 ns ahead. The top's worst is logic,
``u_sequencer.drain_count[0]`` to ``u_cell.pass_value[14]``, +0.509 ns at 140 MHz: release 1.5's
flat worst path, which missed by 0.531 ns at 7.143 ns, met once the flow repaired it at 7.143 ns,
so no RTL change was needed. The eight hand-overs in flat shift at fast held +0.241 to +0.638 ns of
hold slack and +38.74 to +39.23 ns of setup slack at both grades. The worst paths of every mode, corner and grade are in
``runs/excerpts/clean_1_6/`` (``*_signoff_paths.txt``, ``rcu_top_flat_*_paths.txt``,
``rcu_top_handovers.txt``), written by ``scripts/path_excerpt.py``.

The lowest hold slack is a weight memory's data input at fast, +0.034 ns at the partition and
+0.036 ns flat (release 1.5: +0.073 and +0.056 ns): the memory's 0.365 ns hold time at fast
against ``load_data_s1[2]`` through two repair buffers. The flow's hold repair reached its 0.1 ns
margin on its own estimate, which read this path about 0.07 ns kinder than extraction. It was
not traced further.

Memory clocks
-------------

``make memory-clocks`` on the final netlists and extracted wires (late arrival at the memory,
early arrival at the registers that capture its read data)::

    rcu_gemv, slow: u_checksum.u_macro 0.455 ns, u_weight_a 0.448 ns, u_weight_b 0.468 ns ahead
    rcu_gemv, fast: 0.177, 0.188 and 0.203 ns ahead
    rcu_top, slow: g_bank[0] 1.019, g_bank[1] 1.019, g_bank[2] 1.277, g_bank[3] 1.305 ns ahead
    rcu_top, fast: 0.430, 0.427, 0.534 and 0.541 ns ahead

After the tree, on the flow's wire estimates, the state memories were 0.986 to 1.161 ns ahead
(bank 2 on the root buffer's net at 0.986 ns, the other three at least at their 1.0 ns target) and
the partition's memories 0.445 to 0.451 ns. The full report is
``runs/excerpts/clean_1_6/memory_clocks.txt``. The top's clock tree (``make top-clocks``) clocks the
state memories at 0.62 to 0.88 ns and the top's registers at 2.03 to 2.28 ns at slow.

Hub and spare outputs
---------------------

The worst line of the hub needed 62.3% of its tracks after placement and 69.9% on the routed top
(at y = 493.29 um, through the south memory pair), and 68.9% on CI's placement of the same commit,
against the 70% limit with every routing obstruction subtracted. The routed margin is 0.1%. The
development builds had needed 72.3% and 72.5% on the routed top with the tree's leaf clusters at 60
um: each cell-update clock gate drives a 16-bit word whose bits lie in their bit slices over up to
800 um of the hub's height, and the small clusters split each word into up to ten leaves behind
another level. With clusters up to 150 um the tree has 1,548 buffers instead of 2,594 (development
build), and 133 clock nets instead of 166 crossed the worst line. The placement also sees the
memory advance now, which took the placed count from 68.9% to 66.6% on the development build. A
placement region holding the cell update north of the south pair was tried and dropped: its
placement needed 70.8% and missed setup by 1.29 ns.

The spare-pin trial reached all 564 outputs on Metal1 to Metal3 with every other net held.

Before and after
----------------

The first column is run ``clean_1_5c`` (release 1.5); its figures at 140 MHz come from the trial's
timing of that layout (partition sign-off and flat timing at 7.143 ns) or, marked, from its 120 MHz
slack less the 1.190 ns of period. The second and third columns are this run at the two grades.

========================================  ======================  ======================  ======================
figure                                    ``clean_1_5c``          ``clean_1_6`` 120 MHz   ``clean_1_6`` 140 MHz
========================================  ======================  ======================  ======================
partition func setup at slow              +0.941 ns;              +1.434 ns               +0.244 ns
                                          -0.249 ns at 140
top func setup at slow                    +0.713 ns;              +1.699 ns               +0.509 ns
                                          -0.477 ns at 140 (*)
flat func setup at slow                   +0.659 ns;              +1.425 ns               +0.235 ns
                                          -0.531 ns at 140
hold at fast: partition, top, flat        +0.073, +0.073,         +0.034, +0.139,         same layout
                                          +0.056 ns               +0.036 ns
shift setup at slow, top; flat            +3.162; +2.376 ns       +3.810; +2.911 ns       +2.620; +1.721 ns
memory reads at slow (worst)              state read +0.713 ns    checksum read +1.434,   checksum read +0.244,
                                          at 120, no advance      state read +1.858 ns    state read +0.668 ns
state memories ahead at slow, fast        none                    1.019 to 1.305 ns,      same layout
                                                                  0.427 to 0.541 ns
partition memories ahead at slow, fast    none                    0.448 to 0.468 ns,      same layout
                                                                  0.177 to 0.203 ns
worst logic path, top (slow)              drain_count to          same path, +1.699 ns    same path, +0.509 ns
                                          pass_value (flat)
RTL changes                               (release 1.5)           none                    none
partition placed logic, repair, clock     8,951, 1,513, 388       8,994, 1,337, 370       same layout
top placed logic, repair, clock, ties,    23,092, 8,996, 3,138,   23,270, 8,822, 1,682,   same layout
diodes                                    1,026, 717              1,026, 724
top placed without fill                   37,768                  36,323                  same layout
wire length, top                          2,949,109 um            2,916,912 um            same layout
hub cut, placed / routed / CI             59.8% / 67.1% / 64.0%   62.3% / 69.9% / 68.9%   same layout
spare-pin trial                           564 of 564              564 of 564              same layout
power (typ), partition; top               35.33; 170.12 mW        34.99; 168.44 mW        40.78; 195.77 mW
IR drop, partition; top                   0.183%; 0.465%          0.108%; 0.467%          0.126%; 0.541%
IR sum VDD / VSS                          0.562% / 0.648%         0.564% / 0.575%         0.653% / 0.666%
step latency; sustained step              628; 512 cycles         628; 512 cycles         630; 512 cycles
DRC, LVS, strict antenna deck             0, pass, 0 markers      0, pass, 0 markers      same layout
sign-off run time, partition; top         437; 739 s              387; 646 s              315; 668 s
make signoff, make release                2,031 s, 914 s          2,845 s, 1,686 s        (both grades in one run)
========================================  ======================  ======================  ======================

(*) Computed from the 120 MHz slack; the top of release 1.5 was not signed off at 140 MHz.

The partition now has 176 fewer repair buffers and 18 fewer clock buffers than release 1.0.1's;
its read paths met with the advance alone. The top's wire is 32 mm shorter, Metal2 62 mm shorter
and Metal5 35 mm longer.

Hand-off and base
-----------------

``make handoff-check`` passed at both grades in both modes (views against sign-off from -0.548 ns,
``pkt_in_data[54]``, to +0.013 ns, ``scan_in[9]``, at slow, and from -0.088 ns, ``alarm``, to
+0.006 ns, ``pkt_in_data[38]``, at fast; the same at both grades), and its bad case failed at all
four grade and mode pairs at slow as it should. ``make abstract-check`` passed. The partition's and
the top's DEF, netlist and GDS (the GDS digest without header dates) are recorded in
``runs/rcu_gemv_1_6.sha256`` and ``runs/rcu_top_1_6.sha256``; the lists of releases 1.0.1 and 1.5
stay as records. ``tests/release_sums_bad.sh`` passed on this run's build by hand (clean lists, a
changed digest at each level and a changed top DEF); it is not part of ``make signoff``.

Extra DRC rules
---------------

``make top-drc-extra`` ran sign-off's drc check alone on the top's GDS with the kit's extra rules, at
one thread on processor 14, beside the rest of the run: 862 rules, no marker, 3,507 s
(``runs/excerpts/extra_drc_clean_1_6.txt``).

Not checked
-----------

* The hub's routed margin is 0.1% (69.9% against 70%) and rests on the placement and the tree. No
  setting holds it; the count on the final layout is the check.
* Hold at fast at the weight memories' data inputs is +0.034 ns in the partition, and the flow's
  estimate reads it about 0.07 ns kinder; the cause was not traced.
* The partition's own timing views, which the top's flow and sign-off read, still carry the 5%
  derates on their clock-to-output arcs, so the top's sign-off counts them twice there; flat timing
  counts them once.
* The spare-pin trial's verdict still depends on how the router converges in crowded rounds.
* Metal fill and density, corner extraction and current density stay open as in release 1.5.
