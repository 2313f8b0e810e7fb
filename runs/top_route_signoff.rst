Top level from clock tree to GDS, and its first sign-off runs
=============================================================

The top level ``rcu_top`` now runs from its placed database through the clock tree, diodes at the
partitions, global and detailed routing, fill cells and the GDS merge with the partition's own GDS
(``make top-gds``), and the sign-off command reads that layout (``make top-signoff``). The top
reads the partition's views from its routed database (``build/rcu_gemv/views``). Lines of the
sign-off reports are in ``runs/excerpts/``.

First global route
------------------

The first layout kept the placed floorplan, with a hub of 881.84 um between the partition
columns. Its clock tree and repairs met setup (+0.374 ns) and hold (+0.100 ns), and the global
route stopped on congestion. The router reported that 1,063 nets had to cross the horizontal
line at 568.8 um, from the west edge of the die to the east edge, where it counted 742 tracks
across.

The cut at 568.8 um runs through the lower state memory of the south pair. A state memory
blocks Metal1 to Metal4, and the partitions block every layer up to TopMetal1, so a wire between
the partition rows can pass a memory only on TopMetal1 or in the two hub columns beside it, which
were 93 um wide. A scratch global route on the same database with the smallest layer cuts
(Metal2 and Metal3 0.15, Metal4 and Metal5 0.1, nothing above) still counted only 974 tracks
against 1,063 wires, so no router setting could close it. Keeping cells out of the columns and a
placement density of 0.7 took the count to 1,033 wires, still short.

Fix
---

* The hub is now at least a memory wide plus two columns of 200 um. That is wider than the
  stack of partitions and keep-out gives, so the die grows in height to keep its aspect of 1.5,
  from 2733.12 x 1821.96 um to 2948.64 x 1965.60 um. The strip above the partitions grows from
  271 to 415 um.
* The placement density is 0.7, so that each partition row keeps its own logic together (797
  wires across the same cut after placement).
* The global router's layer cuts are 0.4 on Metal2, 0.3 on Metal3 and 0.1 on Metal4 and Metal5,
  where the partition's 0.65 and 0.5 were chosen for router speed alone.

The global route then ended without overflow, and detailed routing took 2 minutes.

Diodes at the partitions
------------------------

The route stage puts an ``sg13g2_antennanp`` on each of the top's 83 inputs, beside each of the
412 input pins of the four partitions and beside each of the 216 gates that the partitions drive,
before global routing (``flow/rcu_top/diodes.tcl``). On the last layout the router's antenna
repair still mended 271 nets with 317 jumpers and 3 more diodes, and ``check_antennas`` found
nothing after routing.

Clock tree
----------

The partitions' clock pins are sinks with the insertion delay of their timing views, and the
tree builder balances them against the top's own registers. Without a buffer distance the last
tree has 2,640 buffers in 12 levels on ``core_clk`` and 297 in 7 on ``fab_clk``. Flat timing on
the first wide-hub layout shows the balance at the partitions' ports at the slow corner:

====================================================  ===========
clock pin                                             arrival
====================================================  ===========
partition clock pin (``g_partition[1].u_gemv``)       0.62 ns
partition port register (``u_checksum_lane``)         1.92 ns
top port register (``g_partition[1].u_port``)         2.19 ns
====================================================  ===========

The top's port registers are thus about 0.3 ns later than the partition's own, which costs
setup on paths into the partitions and helps it on the way back.

GDS
---

The merge takes the partition's own GDS beside the kit's cells and memories. KLayout renames the
partition's copies of shared cells (``sg13g2_inv_1$1``), so ``flow/rcu_top/gds_cells.py`` replaces
each copy that equals the cell of its name by that cell (117 copies) and stops on a standard cell
that differs. 62 cells of the two memory libraries share names but differ, since the flow
platform and the PDK ship different versions, and they stay apart.

First sign-off run
------------------

The whole sign-off run on the wide hub (``-D gemv_run=build/signoff/rcu_gemv_full5``, the
partition's last whole run, SIGNOFF PASS on the same GDS) failed two checks::

    FAIL  drc          3 of 4 items passed, 1330 s
            fail rule/TM2.bR: 18 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one
            line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at
            (1179.08, 1009.07) in rcu_top, (1011.50, 593.17) in rcu_top, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rcu_top: run once with --record, and commit it
    SIGNOFF FAIL rcu_top (not signed off): 29 passed; failed: drc, record

Timing, electrical limits, clocks, routing, antennas, IR drop, LVS, equivalence, crossings, the
bench, gate simulation, mutants and levels passed. The markers lie 2 to 3 um beside the 6 um
TopMetal2 supply straps (centre 1014.14 um beside the first one), where the router keeps only the
plain spacing of TopMetal2 to signal wires. A global-route cut of 1.0 on TopMetal2 did not keep
signals off it (158 nets still used it, since the router takes tracks beyond the cut where they
are free), so that setting was dropped again.

* The TopMetal2 straps are now 2.4 um wide at a pitch of 37.8 um, twice as many as before, so
  that no TopMetal2 line is wider than 2.5 um and the rule no longer applies. The TopMetal1 straps
  (2.2 um) were never concerned.
* ``record`` needs a row of the top in ``runs/signoff.csv``, which only a run with ``--record``
  writes.

Second sign-off run
-------------------

With the narrow straps the whole run passed every check but ``record``, which stands in
``signoff/pending``. DRC passed without the kit's extra rules, which the configuration leaves out
at this size as a release run does::

    PASS  drc          3 of 3 items passed, 1376 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rcu_top (not signed off): 30 passed; failed: record

With the pending row, ``--only record`` reads it as open.

Figures by stage
----------------

Stage figures come from the flow's reports (both corners in one session), sign-off figures from
its own extraction, one corner a session. The last column is the layout with the narrow
TopMetal2 straps, whose new grid also moved the placement.

================================  ==================  ==================  ==================
figure                            first layout        wide hub            narrow straps
================================  ==================  ==================  ==================
die (um)                          2733.12 x 1821.96   2948.64 x 1965.60   2948.64 x 1965.60
top's cells over the free core    42.2%               27.0%               27.0%
setup after placement             +0.458 ns           +0.568 ns           +0.263 ns
setup, hold after the tree        +0.374, +0.100 ns   +0.329, +0.100 ns   +0.398, +0.101 ns
setup on global routes, before    (stopped)           +0.198 ns           -0.193 ns
repair
setup, hold before detailed       (stopped)           +0.559, +0.100 ns   +0.521, +0.100 ns
routing
global route overflow             1,063 wires on 742  0                   0
                                  tracks
router violations                 (stopped)           0                   0
antenna violations after routing  (stopped)           0                   0
sign-off setup slack (slow)       (stopped)           +0.134 ns           +0.470 ns
sign-off hold slack (fast)        (stopped)           +0.072 ns           +0.068 ns
clock latency, skew (slow)        (stopped)           2.220, 0.189 ns     2.148, 0.234 ns
port skew                         (stopped)           0.074 ns            0.053 ns
cell area (sign-off)              (stopped)           701,422 um2         705,983 um2
wire length (TopMetal2)           (stopped)           2.83 m (19 mm)      2.87 m (23 mm)
power, both levels (workload)     (stopped)           136.68 mW           136.62 mW
static IR drop                    (stopped)           0.099%              0.113%
DRC markers                       (stopped)           18 (TM2.bR)         0
verdict                           (stopped)           FAIL (drc, record)  FAIL (record)
================================  ==================  ==================  ==================

Flat timing
-----------

``make top-flat`` links the top's final netlist with the partition's and reads each level's
parasitics, the partition's on each of its four instances, in one session for each mode and
corner, here on the last layout. The parasitics are nominal at both corners, where sign-off
scales them by 1.12 and 0.88.

=============  ==========  ==========
mode, corner   setup       hold
=============  ==========  ==========
func, slow     +0.470 ns   +0.167 ns
func, fast     +3.829 ns   +0.076 ns
shift, slow    +3.055 ns   +0.167 ns
shift, fast    +6.097 ns   +0.076 ns
=============  ==========  ==========

The 128 read-data pins of port A of the state memories are unconnected, and are the only
drivers without parasitics.

The flat timing script stops with an error when a slack is negative. Given the placed netlist
without its clock tree against the final parasitics, it failed as it should::

    flat func fast: setup 3.266 ns, hold -6.073 ns
    flat timing fails in func at fast

Stricter antenna deck
---------------------

The kit's antenna deck counts a driver that only a higher metal joins, so a copy of it that gives
no such credit was run once by hand on the merged GDS of the first wide-hub layout (the
partitions included, 36 minutes on one core), and again on the last layout. Both runs found
nothing on any rule (Ant.a to Ant.i). It is not part of the flow or of the sign-off run.

Not checked
-----------

* ``record`` stays open until a whole run with ``--record`` writes the top's row.
* The kit's extra DRC rules were not run at the top. The partition's own run keeps them.
* Density rules were not checked, and the die has no metal fill yet.
* Sign-off counts each partition with the 27.06 mW of its own run and feeds the grid at its 51
  TopMetal2 pin shapes of each rail with ideal supplies, so the static drop of 0.113% leaves out
  the package. The partition's own drop (0.162%) adds to it. Current density is not judged, and
  the TopMetal2 straps now hold 64% of the metal that the 6 um straps had.
* Flat timing reads nominal parasitics at both corners.
* The partition's whole run that the top's ``levels`` check read is
  ``build/signoff/rcu_gemv_full5``, not the partition's default folder.

Recorded run
------------

The same layout was run once more with ``--record``, which wrote the top's figures into
``runs/signoff.csv``. Every check passed but ``record`` itself::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rcu_top:record: remove the row
    SIGNOFF FAIL rcu_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The row is removed and the figures are committed. A whole run of the top that ends in SIGNOFF PASS
is still to come.

Whole run after the record
--------------------------

With the figures recorded and the pending row removed, a whole run of the same layout passed::

    SIGNOFF PASS rcu_top: 31 passed; not applicable: frozen, rebuilt, faults
