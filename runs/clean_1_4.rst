Release 1.4: the not-configured step's alarm, in metal only on release 1.3's top
===============================================================================

Run ``clean_1_4`` is one ``make signoff`` from a fresh clone of commit ``8efe1cf`` with an empty
build folder, at 8 threads on processors 0 to 7 (``make CPUS=0-7 THREADS=8 signoff``), followed by
``make release`` and ``make handoff handoff-check abstract-check`` in the same checkout, with
``make metal-drc-extra`` on processor 14 from the moment the partition was signed off. It rebuilt
the partition and release 1.3's top from the tree, checked the top against release 1.3's
checksums, applied the metal-only fix and signed off all three with ``--record``. The whole
``make signoff`` took 1,865 s and ``make release`` 1,371 s. CI passed 25 of 25 steps on the same
commit.

Base
----

Before the fix stage, the rebuilt top was held to run ``clean_1_3`` (``runs/rcu_top_1_3.sha256``)::

    release_sums: all 3 files of rcu_top equal runs/rcu_top_1_3.sha256

The DEF and netlist are compared by their whole SHA-256 (``35aecf9e45b9bb08...`` and
``42c6bef8fce13486...``), the GDS by its digest without header dates (``66786f113be4ad02...``),
because the GDS writer stamps the date and a rebuild's whole-file checksum differs for that alone.
The bad case changed one digit of a copy of the DEF, and the check stopped on it::

    byte 24751919 changed
    PASS rcu_top changed DEF: release_sums: rcu_top differs from runs/rcu_top_1_3.sha256

The fix
-------

The fix stage (``make metal-fix``, ``flow/rcu_top/metal.mk``) found the registers by query and took
the decode cluster and the alarm cluster by distance::

    metal: alarm register u_config.alarm$_DFFE_PP0P_, data input on _18956_
    metal: decode cluster 22, alarm cluster 25
    metal: estimated hold slack at the alarm register 0.471 ns

Cluster 19 lies nearer to the alarm register than cluster 25. A trial with it (outside this run)
left one short, found by the router's check of the spliced layout: the a21oi output of cluster 19
sits under a Metal2 wire of ``g_partition[0].u_port.load_addr_q[7]``, and the router could reach
the pin only through that wire. The stage leaves cluster 19 out, and with cluster 25 the check is
clean. No wire needed the spare buffer (no register lies more than 400 um from its gate), and the
estimated hold slack needed no delay cell.

==================  =======================  ===========================  =================
cell                place (um)               inputs                       output net
==================  =======================  ===========================  =================
``spare_22_nand_0``  1,070.88, 1,296.54       ``opcode[2]``, ``opcode[1]``  ``fix_opcode_pair``
``spare_22_nor_0``   1,087.68, 1,296.54       ``opcode[3]``, gate 1          ``fix_step_high``
``spare_22_oai_0``   1,077.60, 1,296.54       gate 2 twice, ``opcode[0]``   ``fix_not_step``
``spare_22_mux_0``   1,080.00, 1,292.76       low, weights, checksums       ``fix_loaded_pair``
``spare_25_aoi_0``   936.48, 1,489.32         gate 4, scales, gate 3        ``fix_step_held``
``spare_25_oai_0``   940.32, 1,489.32         ``state[0]``, ``state[1]``,   ``fix_not_refused``
                                              gate 5
``spare_25_mux_0``   942.72, 1,485.54         high, ``_18956_``, gate 6     ``fix_alarm_next``
==================  =======================  ===========================  =================

The 22 changed nets are the 7 new nets above, 9 register nets that gained one load (the decoder's
state and opcode bits and the three loaded flags), the alarm register's old next value
``_18956_``, which moved from the register to gate 7, and five tie nets (``low0``, ``high0`` and
``low1`` of cluster 22, ``low0`` and ``high0`` of cluster 25). The router ran in a scratch layout
read from the edited DEF, with 35,516 nets held as fixed special wiring (695,254 shapes) and each
register net's 13 to 34 old shapes held on its own net, so that it joined only the new load to the
driver. That scratch layout reports 81 violations, all where held wires stand on pins that the
scratch net no longer holds; they are not in the spliced layout. The splice and the check of the
spliced layout::

    metal_splice: 22 nets changed, every other line as in the start
    metal: 0 design rule violations from (906.3, 1191.1) to (1112.1, 1512.0) um
    metal: 22 nets, 3639.9 um of wire in all

The 3,640 um count the register nets' old wires as well. The stage ran in about 10 s.

Sign-off
--------

All three passed with ``--record``::

     309 s  PASS  signoff_rcu_gemv
            SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     574 s  PASS  signoff_rcu_top
            SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
     547 s  PASS  signoff_rcu_top_metal
            SIGNOFF PASS rcu_top_metal: 31 passed; not applicable: rebuilt, faults, record

The fixed top's ``frozen`` check passed 15 of 15 items: ports, pins, pin order, outline, placement,
clock tree and base layers unchanged against release 1.3's checked DEF, and Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged. Its goals read 0 cells added, removed,
resized and moved, and 22 nets rerouted (at most 40). Sign-off's equivalence proved the fixed
netlist equal to the patched RTL's synthesis, and its ``rtl`` check compared it with the patched
RTL. The project's own proof (``make metal-equiv``) found it equal to the patched RTL with the
partitions as boxes, and release 1.3's top failed that proof at ``alarm``
(``make metal-equiv-bad``). The patched copy's bench passed 16 of 16 items, mutants 28 of 30 with
the same survivors as release 1.3. The report lines are in ``runs/excerpts/clean_1_4_rcu_gemv.txt``,
``clean_1_4_rcu_top.txt`` and ``clean_1_4_rcu_top_metal.txt``.

Before and after
----------------

The first column is release 1.3's top as this run rebuilt it (equal to run ``clean_1_3`` by
checksum), the second the fixed top. Slack is the sign-off command's, with 5% OCV and 250 ps setup
and 50 ps hold uncertainty. Flat timing is ``make top-flat`` and ``make metal-flat``.

========================================  ======================  ======================
figure                                    release 1.3             release 1.4
========================================  ======================  ======================
placed logic, repair, clock, ties,        23,202, 7,792, 2,768,   23,202, 7,792, 2,768,
diodes                                    1,026, 713              1,026, 713
spare cells unused, used                  799, 0                  792, 7 (94 um2)
fill cells, placed without fill           58,002, 36,300          58,002, 36,300
cells added, removed, moved, resized      (start)                 0, 0, 0, 0
nets rerouted                             (start)                 22
wire length Metal1 / Metal2 / Metal3      0 / 579,286 /           5 / 581,323 /
                                          734,676 um              735,731 um
wire length Metal4 / Metal5 / TopMetal1   813,639 / 571,425 /     813,639 / 571,425 /
/ TopMetal2                               73,080 / 12,198 um      73,080 / 12,198 um
vias Via1 / Via2                          129,746 / 132,465       129,762 / 132,550
vias Via3 / Via4 / TopVia1 / TopVia2      30,549 / 17,946 /       30,549 / 17,946 /
                                          2,556 / 223             2,556 / 223
layers whose shapes changed               (start)                 Metal1, Via1, Metal2,
                                                                  Via2, Metal3
func setup, slow / typ / fast             +0.582 / +3.270 /       +0.582 / +3.270 /
                                          +4.017 ns               +4.017 ns
func hold, slow / typ / fast              +0.373 / +0.231 /       +0.373 / +0.231 /
                                          +0.129 ns               +0.129 ns
shift setup, slow / typ / fast            +3.130 / +5.137 /       +3.130 / +5.137 /
                                          +6.232 ns               +6.232 ns
shift hold, slow / typ / fast             +0.373 / +0.231 /       +0.373 / +0.231 /
                                          +0.129 ns               +0.129 ns
flat func setup slow, hold fast           +0.616, +0.063 ns       +0.616, +0.063 ns
flat shift setup slow, hold fast          +2.408, +0.063 ns       +2.408, +0.063 ns
IR drop, top; sum of levels (VDD / VSS)   0.472%; 0.584% / 0.655% 0.472%; 0.584% / 0.655%
power at the workload (typ)               170.156 mW              170.158 mW
DRC, LVS, strict antenna deck             0, pass, 0 markers      0, pass, 0 markers
extra DRC rules (862)                     0 markers (clean_1_3)   0 markers
sign-off run time                         574 s                   547 s
========================================  ======================  ======================

Wire lengths are sign-off's ``wire_length_*`` figures, via counts from ``scripts/wire_layers.py`` on
both DEFs. The Metal2 and Metal3 wires grew by 2,037 and 1,055 um and Via1 and Via2 by 16 and 85,
net of the tie-net and ``_18956_`` wires that were routed again. Every slack of the top and of flat
timing is unchanged at three decimals (shift setup at slow moved by 0.1 ps), because the worst
paths do not pass the fix and the new wires add little coupling. The fix adds its own paths into
the alarm register, which the stage times on the extracted wires::

    spare_22_nand_0/Y      max slow   5.370  u_config.alarm$_DFFE_PP0P_/D
    spare_25_oai_0/Y       min fast   0.413  u_config.alarm$_DFFE_PP0P_/D
    spare_25_mux_0/X       max slow   1.465  u_config.alarm$_DFFE_PP0P_/D

The last is the register's old next-value cone (from ``u_decoder.fields[0]``), which now passes the
new mux, 0.615 ns of it, and 322 um of wire to the register. The worst paths of each mode and
corner are in ``runs/excerpts/clean_1_4/`` (``rcu_top_metal_signoff_paths.txt``,
``rcu_top_metal_flat_paths.txt``), and the paths through the term in
``rcu_top_metal_term_paths.txt``, all written by ``scripts/path_excerpt.py``; the term's paths came
from one timing session on the fixed database and its parasitics, with the command named in that
file. ``doc/rcu_top_metal_fix.png`` (``make metal-picture``) shows the fix's wires alone over the
cells between the two clusters and the registers.

Own checks
----------

``tests/signoff_all.sh`` ran 47 steps and all passed. On the fixed top: flat timing in both modes
at both corners, the IR sum (0.584% and 0.655%), the floorplan check with the fix list::

    PASS fix list: 7 cells and 22 nets (7 new, 9 branch, 6 rerouted) against the layout
    PASS spare ties: 968 spare inputs on 141 tie nets, up to 8 loads per tie net against at most 8, 7 cells of the fix list left out
    PASS spare outputs: 0 of 517 spare gate outputs drive a net outside the fix list, 7 inside it

and its bad case (``spare_22_nand_0`` left off the list fails ``spare outputs`` by name), the
base checksums and their bad cases, the splice's four bad inputs, the equivalence bad case, the hub
cut count (67.2% of the tracks on the final database, which also counts the tree's and repair's
nets), the clock trees, scan shift through all 11 chains, the scan-mode reset (680 register bits
and the 47 spare flip-flops), the four-state reset and the kits' traces (12 of 12 identical) on the
patched copy, the strict antenna deck (0 markers), one top cell in the GDS and the size report with
its ``spare used`` class. The same checks ran on release 1.3's top as in run ``clean_1_3``, with the
same results.

Release and hand-off
--------------------

``make release`` passed the release bars on the partition (30 checks), release 1.3's top (31) and
the fixed top (32, its ``record`` check 17 of 17). The report lines are in
``runs/excerpts/release_1_4_*.txt``. The hand-off views come from the fixed top's database, and
``make handoff-check`` passed in both modes, with views against sign-off from -0.661 ns
(``pkt_in_data[53]``) to +0.022 ns (``scan_in[10]``) at slow and from -0.086 ns (``alarm``) to
+0.035 ns (``scan_in[9]``) at fast. ``make abstract-check`` passed.

Extra DRC rules
---------------

``make metal-drc-extra`` ran sign-off's drc check alone on the fixed top's GDS with the kit's extra
rules, at one thread: 862 rules, no marker, 2,999 s (``runs/excerpts/extra_drc_clean_1_4.txt``).

Not checked
-----------

* The scratch layout's own violation count is not a verdict, since its held wires stand on pins
  that the scratch nets no longer hold. The router's check of the spliced layout covers only the
  fix's area with 20 um around it; sign-off's DRC covers the whole GDS.
* The stage's choice of clusters is by distance and a fixed exclusion of cluster 19, found by a
  trial. It does not test pin access itself, so another fix can meet the same kind of blocked pin.
* The spare buffer and delay cell rules of the stage were not exercised, since neither was needed.
* The four-state reset check plays the patched RTL, which has no spare cells; the scan-mode reset
  check covers the netlist.
* Metal fill and density, corner extraction and current density stay open as in release 1.3.
