Release 1.5: the merged top with balanced scan chains
=====================================================

Run ``clean_1_5`` is one ``make signoff`` from a fresh clone of commit ``17c47f5`` with an empty
build folder, at 8 threads on processors 0 to 7 (``make CPUS=0-7 THREADS=8 signoff``), followed by
``make release`` and ``make handoff handoff-check abstract-check`` in the same checkout, and by
``make top-drc-extra`` on processor 14. It rebuilt the partition and the merged top from the tree
and signed off both with ``--record``. ``make signoff`` took 1,571 s and ``make release`` 669 s.
CI passed 23 of 23 steps on the same commit (fresh clone, empty HOME, 4 threads).

Both levels gave SIGNOFF PASS, and 36 of 37 own checks passed. The spare-pin trial reached 563 of
564 spare outputs and failed at one output of cluster 21, so release 1.5 is not signed off: the miss
stands in ``signoff/pending``. The first release run, ``clean_1_5a`` on ``38d788d``, failed the
hand-off check and was stopped before ``make release`` (``runs/dev_1_5.rst``).

Sign-off
--------

::

       347 s  PASS  signoff_rcu_gemv
              SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
       632 s  PASS  signoff_rcu_top
              SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
       125 s  FAIL  spare_trial
    36 passed, 1 failed

``make release`` then passed the release bars on both, each ``record`` check 17 of 17 against the
figures that this run recorded. The partition equals release 1.0.1 by checksum
(``partition_unchanged``). The report lines are in ``runs/excerpts/clean_1_5_rcu_gemv.txt``,
``clean_1_5_rcu_top.txt`` and ``release_1_5_*.txt``. The checkout's ``runs/signoff.csv`` was
reverted by mistake after the run, so its rows for both levels were written again from the run's
``report.json`` files, with the values that the release's ``record`` check had compared.

Chains
------

The floorplan check on the final layout, with the partition chains counted on the partition's own
DEF::

    PASS scan chains: 11 chains of 1228, 1228, 1228, 1228, 1227, 1227, 1227, 1227, 1227, 1227, 655 flops, 0 scan flops on no chain
    PASS scan balance: 10 core_clk chains of 1227 to 1228 flip-flops, 12274 in all, so at most 1228 in any chain; longest 1228

=====  ==========  ==========  ===========  ========  ============================
chain  clock       partition   top          total     top stitch wire after
                                                      placement, longest hop
=====  ==========  ==========  ===========  ========  ============================
0      core_clk    787         441          1,228     11.6 mm, 825 um
1      core_clk    787         441          1,228     19.3 mm, 931 um
2      core_clk    787         441          1,228     11.2 mm, 922 um
3      core_clk    787         441          1,228     19.1 mm, 956 um
4      core_clk    787         440          1,227     11.0 mm, 350 um
5      core_clk    787         440          1,227     18.3 mm, 476 um
6      core_clk    787         440          1,227     10.8 mm, 423 um
7      core_clk    787         440          1,227     17.1 mm, 550 um
8      core_clk    0           1,227        1,227     40.4 mm, 2,967 um
9      core_clk    0           1,227        1,227     33.2 mm, 1,916 um
10     fab_clk     0           655          655       21.2 mm, 2,136 um
=====  ==========  ==========  ===========  ========  ============================

The scan shift check shifted a pattern through all eleven chains of the final netlists, the
partition netlists linked in, and the scan-mode reset left every register at its reset value. The
stitcher put a ``sg13g2_buf_8`` on chain 10's first and last hops, which run about 1.6 mm between
the south edge and the north strip. ``doc/rcu_top_chains.png`` (``make top-picture-chains``) draws
every chain of the final layout from port to port, one colour a chain, each hop as an L from one
flip-flop to the next rather than its routed wire, with the partitions and memories as frames.

Hand-overs
----------

Flat timing in shift mode at the fast corner, with 50 ps hold uncertainty
(``runs/excerpts/clean_1_5/rcu_top_handovers.txt``)::

    flat hand-over chain 0: setup 39.283 ns, hold 0.221 ns, g_partition[0].u_gemv/u_checksum_lane.drain_sum[7]$_DFF_P_ -> u_config.track_valid[25]$_DFFE_PP0P_
    flat hand-over chain 2: setup 39.294 ns, hold 0.181 ns, g_partition[1].u_gemv/u_checksum_lane.drain_sum[7]$_DFF_P_ -> u_cell.g_entry[57].word1[14]$_DFF_P_
    flat hand-over chain 7: setup 39.012 ns, hold 0.448 ns, g_partition[3].u_gemv/g_lane[7].u_lane.product[6]$_DFF_P_ -> u_cell.g_entry[9].word1[8]$_DFF_P_

The eight hold slacks run from +0.181 to +0.448 ns and the setup slacks from +39.01 to +39.29 ns,
so no lock-up latch is needed. The bad case, with one hand-over cut, failed as it should.

Spare outputs
-------------

The 517 open gate outputs sit under Metal2 obstructions from the power-grid stage. The trial ran
five rounds on a copy of the final top. Rounds 0 to 3 reached every output they routed, the round
with the 47 flip-flop branches included. Round 4 failed::

    spare trial: FAIL spare_21_inverter_0/Y: Short on trial_spare_21_inverter_0_Y
    violation type: Short
        srcs: net:spare_21_low1 net:trial_spare_21_inverter_0_Y
        bbox = (1658.3000, 1109.9600) - (1658.5000, 1110.5800) on Layer Metal3

The trial pairs ``spare_21_inverter_0`` and ``spare_21_inverter_2``, which drive each other's
inputs across ``spare_21_inverter_1``, whose input stays on the tie net ``spare_21_low1``. That tie
net lost two loads and is routed again in the same round, so three nets cross 4 um of row above
three small inverters on Metal1 to Metal3, where held wires take most tracks. The router left one
short there after 31 rounds. A second router call from the same wires, tried afterwards on the
development build (which holds the same layout by checksum), left the same short, and that change
was not kept. Whether a fix that uses only one of these outputs can reach it was not tested.
The bad case (cluster 19's a21oi output under another net's Metal2 wire) failed and named that
output, and the library's bad cases passed on the trial's files.

Hub cuts
--------

The worst line of the hub needed 60.8% of its tracks after placement and 68.5% on the routed
top, and 62.9% on CI's placement of the same commit, all against the 70% limit and with every
routing obstruction subtracted.

Before and after
----------------

The first column is run ``clean_1_4`` (release 1.4's fixed top, whose figures equal release 1.3's
top), the second this run. Slack is the sign-off command's, with 5% OCV and 250 ps setup and 50 ps
hold uncertainty; flat timing is ``make top-flat``.

========================================  ======================  ======================
figure                                    release 1.4             release 1.5
========================================  ======================  ======================
longest chain, shift cycles per load      2,989, 119.6 us         1,228, 49.1 us
core_clk chains                           8 x 787, 2 x 2,989      4 x 1,228, 6 x 1,227
placed logic, repair, clock, ties,        23,202, 7,792, 2,768,   23,148, 8,062, 3,248,
diodes                                    1,026, 713              1,026, 718
spare cells unused, used                  792, 7                  799, 0
fill cells, placed without fill           58,002, 36,300          57,756, 37,001
func setup, slow / typ / fast             +0.582 / +3.270 /       +0.467 / +3.326 /
                                          +4.017 ns               +3.909 ns
func hold, slow / typ / fast              +0.373 / +0.231 /       +0.357 / +0.208 /
                                          +0.129 ns               +0.102 ns
shift setup, slow / typ / fast            +3.130 / +5.137 /       +3.829 / +5.592 /
                                          +6.232 ns               +6.581 ns
shift hold, slow / typ / fast             +0.373 / +0.231 /       +0.357 / +0.208 /
                                          +0.129 ns               +0.102 ns
flat func setup slow, hold fast           +0.616, +0.063 ns       +0.400, +0.063 ns
flat shift setup slow, hold fast          +2.408, +0.063 ns       +3.546, +0.063 ns
hand-overs, flat shift at fast            (none)                  hold +0.181 to +0.448 ns
hub cut, placed / routed / CI             63.2% / 67.2% / 66.5%   60.8% / 68.5% / 62.9%
                                          (CI: release 1.3)
spare-pin trial                           (none)                  563 of 564 outputs
wire length                               2,787,400 um            3,006,242 um
wire length Metal2 / Metal3 / Metal4      581,323 / 735,731 /     624,093 / 775,227 /
                                          813,639 um              843,710 um
IR drop, top; sum of levels (VDD / VSS)   0.472%; 0.584% / 0.655% 0.480%; 0.542% / 0.663%
power at the workload (typ)               170.158 mW              170.039 mW
DRC, LVS, strict antenna deck             0, pass, 0 markers      0, pass, 0 markers
sign-off run time, top                    547 s                   632 s
make signoff, make release                1,865 s, 1,371 s        1,571 s, 669 s
========================================  ======================  ======================

The wire grew by 219 mm. The top's stitch wire after placement is 213 mm by the place log's count
(chain by chain in the table above), and the clock tree and repair gained 480 and 270 cells; the
growth was not traced further. Func setup at slow lost 0.115 ns at the top and 0.216 ns flat; the
worst flat path now ends at ``u_state.write_data_q[31]``. The worst paths of each mode and corner
are in ``runs/excerpts/clean_1_5/`` (``rcu_top_signoff_paths.txt``, ``rcu_top_flat_paths.txt``),
written by ``scripts/path_excerpt.py``.

Hand-off and base
-----------------

``make handoff-check`` passed in both modes, with views against sign-off from -0.500 ns
(``pkt_in_data[53]``) to +0.013 ns (``scan_in[10]``) at slow and from -0.087 ns (``scan_out[3]``)
to +0.007 ns (``scan_in[4]``) at fast, and its bad case failed as it should. ``make abstract-check``
passed. The top's DEF, netlist and GDS (its digest without header dates) are recorded in
``runs/rcu_top_1_5.sha256``; ``tests/release_sums_bad.sh rcu_top`` passed on this run's build by
hand (clean, changed digest, changed DEF), and is not part of ``make signoff``.

Extra DRC rules
---------------

``make top-drc-extra`` ran sign-off's drc check alone on the top's GDS with the kit's extra rules, at
one thread: 862 rules, no marker, 2,741 s (``runs/excerpts/extra_drc_clean_1_5.txt``).

Not checked
-----------

* The spare-pin trial's miss above; whether the output can be reached alone.
* The scan ports' places against release 1.3: compared after the run with run ``clean_1_4``'s
  build, ``scan_out[8]``, ``scan_out[9]`` and ``scan_out[10]`` moved 6.7, 12.5 and 11.5 um along the
  south edge (same side and layer), and ``alarm``, ``scan_en``, ``scan_mode`` and 133 of the west
  pins moved too, because the pin placer works on the merged netlist. The plan keeps the eleven scan
  ports in place; no check holds them, and this release misses that item.
* The flow's wire model and the ECO stage's repair still take 2 ohms a via, a tenth of the LEF's
  figure; only the top's SPEF for flat timing and the hand-off takes the LEF's. The partition's
  released views were written with the lower figure.
* Metal fill and density, corner extraction and current density stay open as in release 1.4.
