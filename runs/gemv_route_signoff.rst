Partition from clock tree to GDS, and its first sign-off runs
=============================================================

The partition ``rcu_gemv`` now runs from the placed database through the clock tree, global and
detailed routing, fill cells, the GDS merge and the hand-off views (``make gemv-signoff``). Three
layouts went through the whole sign-off run. The last one ends in SIGNOFF PASS, once the bench of
the partition's own ports had raised the mutant score. Tool excerpts are in
``tools/logs/rcu_gemv_cts_route.txt``, and lines of the sign-off reports in ``runs/excerpts/``.

Memory Liberty
--------------

At the first clock tree stage all 128 read-data pins of the two weight memories broke a
capacitance limit of 0. The flow platform's Liberty of the 512x64 memory gives these pins
``max_capacitance : "6.4e-14"`` in pF, where the PDK's copy has 0.064. The flow now reads the
PDK's Liberty of every memory, and the sign-off configuration names it for that memory. The two
files differ in nothing else. Every layout below was built this way.

First run
---------

The first layout had a clock tree with a buffer distance of 160 um, hold repair with a margin of
0.1 ns after the tree and again on the global routes, antenna violations on 20 nets cured by
jumpers, and no router violation. The sign-off run failed three checks::

    FAIL  structure    5 of 6 items passed, 13 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  mutants      1 of 2 items passed, 587 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rcu_gemv (not signed off): 26 passed; failed: mutants, structure, record; ...

Timing, electrical limits, clocks, routing, antennas, IR drop, DRC (with the kit's extra rules)
and LVS passed.

* ``scan_mode`` enters the partition but reads nothing, because the partition has no reset
  synchronizer to bypass. It is listed under ``[[allow]]`` with that reason.
* The mutant score belongs to the bench. Five survivors were stuck enables and unreset registers
  of the MAC and checksum lanes. The item stood in ``signoff/pending`` with its figure until the
  partition's own bench was added (below).
* ``record`` needs a recorded run. The later runs were made with ``--record``.

Changes after the first run
---------------------------

* **Port diodes.** The partition's abstract carries no gate area, so the router of the top cannot
  see the antenna rule on the wires that it brings to the partition's pins. Every input pin now
  gets an ``sg13g2_antennanp`` on its net, placed beside the pin before global routing (103
  diodes).
* **Clock tree.** With a buffer distance of 160 um the tree had 16 levels, 452 buffers and 1.9 ns
  of latency at the slow corner, much of it in chains of single-fanout buffers. Without a
  distance it has 5 levels, 388 buffers and 0.96 ns. The top must balance its own registers
  against this latency. The tree stage now adds 107 hold buffers, against 203 in the first
  run.

The memories' clock pins stay balanced against the registers that capture their read data. At the
slow corner, after the tree:

=====================  ================  =====================  ===================
memory                 clock pin (ns)    capturing register     read path slack
=====================  ================  =====================  ===================
weight A               0.910             0.881                  +0.948 ns
weight B               0.909             0.854                  +0.939 ns
checksum               0.878             0.896                  +1.099 ns
=====================  ================  =====================  ===================

Before and after
----------------

Stage figures come from the flow's reports (placement parasitics, both corners in one session);
sign-off figures from its own extraction, one corner a session.

================================  ================  ================  ================
figure                            first run         with diodes       shallower tree
================================  ================  ================  ================
setup slack after the tree        +0.600 ns         +0.909 ns         +0.939 ns
setup slack on global routes      +0.916 ns         +0.916 ns         +0.957 ns
hold slack on global routes,      -0.142 ns         -0.144 ns         -0.148 ns
before repair
global route overflow             0                 0                 0
router violations                 0                 0                 0
sign-off setup slack (slow)       +0.911 ns         +0.903 ns         +0.941 ns
sign-off hold slack (fast)        +0.085 ns         +0.083 ns         +0.073 ns
sign-off hold slack (slow)        +0.204 ns         +0.202 ns         +0.202 ns
clock latency (slow)              1.895 ns          1.902 ns          0.959 ns
clock skew                        0.152 ns          0.159 ns          0.108 ns
cell area                         197,599 um2       198,269 um2       196,946 um2
utilization (cells and memories)  80.0%             80.1%             79.9%
power (workload)                  27.26 mW          27.26 mW          27.08 mW
clock power                       3.06 mW           3.06 mW           2.88 mW
static IR drop                    0.165%            0.165%            0.162%
DRC markers                       0                 0                 0
verdict                           FAIL              OPEN              OPEN, then PASS
================================  ================  ================  ================

The static drop is far under the partition's share of 1.5%. Sign-off feeds the grid at its 12
TopMetal1 pin shapes with ideal supplies, so the drop in the top's grid adds to it.

Scan enable
-----------

``scan_en`` reaches its 1,592 pins (flip-flops and clock gates) through a tree of 324 buffers in
16 levels, with a fanout of at most 8.

Equivalence of the final netlist
--------------------------------

The final netlist (``8_eco.v``) was proved equal to the RTL with ``scan_en`` held at 0 and the
scan outputs left out, by the same job as after placement (``make gemv-equiv-final``). The
sign-off command's own ``rtl`` check rests 213 of its 5,434 points on random cycles, so this
proof covers what that check leaves open.

Hand-off views
--------------

The views of the last layout are in ``build/rcu_gemv/views/`` (``flow/README.rst`` lists them).
Timed on the flow's own nominal extraction, one corner a session:

============  ===============  ===============
corner        setup slack      hold slack
============  ===============  ===============
slow          +0.935 ns        +0.167 ns
typical       +3.511 ns        +0.114 ns
fast          +4.375 ns        +0.076 ns
============  ===============  ===============

The first views held a timing report in place of the constraints in ``rcu_gemv.sdc``, because
the script reused a variable. That was found on reading the file and mended. The other views were
not affected.

Checks on bad inputs
--------------------

The two checks that these stages add were each run once on a bad input:

* The route stage stops before detailed routing when setup on the global routes misses by more
  than ``flow(route_setup_reach)``. Run with that setting at -2.0 ns (slack must be at least
  2 ns), it stopped with ``setup slack on global routes is 0.916 ns``, and wrote no database.
* The GDS merge stops on a cell without layout. Run without the checksum memory's GDS it stopped
  with ``gds: cells without layout: RM_IHPSG13_1P_512x16_c2_bm_bist``, and without the standard
  cells' GDS it listed them too. A first version ended with status 0 on this error, because
  KLayout takes a ``SystemExit`` with a message as success. It now prints the message and exits
  with status 1. The merged layout did not change.

Runs on the last layout
-----------------------

A fourth sign-off run on the last layout, after the top's bench gained a ``scan_mode`` run, ended
in the same SIGNOFF OPEN, and its figures matched the recorded ones. A fifth, after a bench of the
partition's own ports was added to the sign-off configuration, passed every check::

    PASS  mutants      2 of 2 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1093 s
    SIGNOFF PASS rcu_gemv: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The mutant score rose from 83.3% to 93.3% (control logic 100%), and the pending list is empty.
The fifth run was recorded in ``runs/signoff.csv``.

Not checked
-----------

* The extraction rules have one corner. Sign-off scales them by 1.12 and 0.88 for its slow and
  fast corners. The flow's own views and SPEF are nominal.
* The memories are black boxes in DRC and LVS, as the kit ships them.
* The partition has no metal fill. A run of the DRC check alone with the kit's density rules
  added (a scratch configuration with ``[decks] density = true``) failed every global minimum,
  as an unfilled layout must::

      fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
      fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' ...
      fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

  Density is judged on the die that the top builds, whose TopMetal2 the partition never uses,
  so the fill is left to the top's GDS. The sign-off configuration keeps the default, without
  density rules.
* The stricter antenna deck, a copy of the kit's antenna deck that gives no credit to a diode
  that only a higher metal joins, was run once on the last GDS and found nothing in 4 minutes.
  It is part of neither the flow nor the sign-off run.

Next
----

* The top reads these views in place of the ones written from the placed database, and its
  clock tree allows for the partition's 0.96 ns of latency at the slow corner.
* Metal fill on the top's GDS, with the density rules switched on there.
