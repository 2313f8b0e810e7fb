Release 1.1: the top on 4.98 mm2, clean make signoff and the release bars
========================================================================

Run ``clean_1_1`` is one ``make signoff`` from a fresh clone of commit ``82b1a1f`` with an empty
build folder, at 8 threads on processors 0 to 10 (``make CPUS=0-10 THREADS=8 signoff``), followed
by ``make release`` in the same checkout at 8 threads on all 15 processors. The RTL and the bench
are those of release 1.0.1. Only the top's floorplan and grid changed (specification, "Floorplan",
top): the die shrank from 2,948.64 x 1,965.60 um to 2,733.12 x 1,821.96 um, under the new goal of
5,000,000 um2, and each pair of state memories is turned about a vertical channel centred in the
hub. The whole ``make signoff`` took 1,226 s, against 2,329 s for release 1.0.1.

The layout is the one of trial ``t1`` (``runs/top_turned_memories.rst``): the clean run's
``8_eco.def`` of the top and its GDS equal the trial's, byte for byte and by the GDS digest. The
kit's extra DRC rules ran once on that GDS (run ``extra_drc_1_1``, below).

Partition
---------

The partition was built again from the RTL and equals release 1.0.1's. ``make signoff`` compares
it with the list written from a build of commit ``f777bde`` (``runs/rcu_gemv_1_0_1.sha256``), and
passed::

    PASS clean: partition_sums: all 8 files equal runs/rcu_gemv_1_0_1.sha256
    PASS changed: partition_sums: the partition differs from build/partition_sums_bad/changed.sha256

==============================================  ==================================================
file                                            SHA-256 in both builds
==============================================  ==================================================
``8_eco.def``                                   ``39fda83cc2528a82c9f3793e9bdc96550c5a9ff1...``
``views/rcu_gemv.lef``                          ``ad92abdc2adbb17018191fc975a0a5b5c2b05ead...``
``views/rcu_gemv_slow.lib``                     ``66bd02cb152e3099d5a114d963d482c0bace37db...``
``views/rcu_gemv_typ.lib``                      ``a09ef88976771f2be87da8f15233a7a816148622...``
``views/rcu_gemv_fast.lib``                     ``a5160474513b6cd1a0ad0617e6bf1dd7198c06f5...``
``views/rcu_gemv.v``                            ``3aa708bb3ba1a69ab6a312b686e31b91419547e7...``
``views/rcu_gemv.spef``                         ``fbe287d1574b8b2390e3c1d8ce9459df5b2c215e...``
``rcu_gemv.gds``, header dates set to zero      ``0c4c35413897ab1855ff7d05d2f7240865717c55...``
==============================================  ==================================================

The GDS files themselves differ in 1,364 bytes, all of them the dates that the stream writer puts
into the library and structure headers, so the GDS is compared by ``scripts/gds_digest.py``.

Sign-off
--------

Both levels passed with ``--record``::

     303 s  PASS  signoff_rcu_gemv
            SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     642 s  PASS  signoff_rcu_top
            SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's goals include the die area: 4,979,635 um2 against at most 5,000,000. The report lines are
in ``runs/excerpts/clean_1_1_rcu_gemv.txt`` and ``clean_1_1_rcu_top.txt``.

Before and after
----------------

Release 1.0.1 figures come from run ``clean_1_0_1`` at commit ``f777bde``, except the clock trees,
which ``make top-clocks`` reported on a build of that commit. Release 1.1 figures come from this
run.

=================================  ===========================  ===========================
figure                             release 1.0.1                release 1.1
=================================  ===========================  ===========================
die                                2,948.64 x 1,965.60 um,      2,733.12 x 1,821.96 um,
                                   5.796 mm2                    4.980 mm2
hub                                1,097.36 um                  881.84 um
top's cells after scan over the    27.0%                        42.2%
free core
cells in the hub after placement   (not counted)                52.2% of its free area
worst hub cut after placement      (not counted)                63.2% of its tracks
top's cells placed, without fill   35,502, 706,790 um2          34,906, 698,733 um2
routed wire length of the top      2,820,430 um                 2,793,054 um
core_clk tree cells, levels        2,785, 6 to 12               2,413, 5 to 11
core_clk insertion at the          1.319 to 1.346 ns            1.027 to 1.039 ns
partitions' pins (slow)
core_clk insertion at the top's    2.245 to 2.439 ns, skew      1.913 to 2.091 ns, skew
registers (slow)                   0.194 ns                     0.178 ns
fab_clk tree cells, levels         315, 7                       301, 6
fab_clk insertion, skew (slow)     1.118 to 1.178 ns, 0.060 ns  1.053 to 1.118 ns, 0.065 ns
power at the workload              169.77 mW                    169.46 mW
IR drop, top, VDD and VSS          0.420%, 0.422%               0.435%, 0.459%
IR drop, sum of both levels        0.532%, 0.605%               0.547%, 0.642%
partition setup, hold              +0.941, +0.073 ns            +0.941, +0.073 ns
top setup (slow), hold (fast)      +0.420, +0.129 ns            +0.659, +0.133 ns
top shift setup (slow)             +3.604 ns                    +2.842 ns
flat func setup (slow), hold       +0.205, +0.063 ns            +0.516, +0.063 ns
(fast)
flat shift setup, hold             +2.816, +0.063 ns            +2.105, +0.063 ns
global route, edges over the       27, all with free tracks     5, all with free tracks
adjusted capacity after repair
DRC markers (sign-off, 590 rules)  0                            0
DRC markers, extra rules (862)     not run                      0
stricter antenna deck, top         0 markers, 1,835 s           0 markers, 800 s
make signoff                       2,329 s                      1,226 s
=================================  ===========================  ===========================

The clock-tree figures are the project's own report (``make top-clocks``), at the slow corner with
the wires scaled by 1.12. The partitions are black boxes there, so the insertion delay at their
clock pins leaves out their own tree, which the top's tree makes up by reaching them about 1 ns
before its own registers. The shorter hub takes one level out of the core clock's tree and 0.34 ns
out of its insertion delay. The top's worst shift-mode path is the reset from ``core_rst_n`` through the
scan-mode bypass of the synchronizers to partition 3's reset pin, a path with a bound of 8.333 ns
that arrives at 3.989 ns through 31 buffers from the west edge to the southeast partition. Its
path in release 1.0.1 was not kept, so the cause of the 0.76 ns loss was not traced.

Own checks
----------

All 26 steps of ``tests/signoff_all.sh`` passed::

       1 s  PASS  supply_sources
      10 s  PASS  flat_timing
       0 s  PASS  ir_drop_sum
       3 s  PASS  floorplan_rcu_gemv
      11 s  PASS  floorplan_rcu_top
       5 s  PASS  partition_unchanged
       1 s  PASS  hub_cuts
      27 s  PASS  clock_trees
       4 s  PASS  scan_shift
       8 s  PASS  scan_reset
       5 s  PASS  four_state_reset
      68 s  PASS  kit_traces
       2 s  PASS  handoff_check
       4 s  PASS  handoff_check_bad
      16 s  PASS  antenna_strict_bad
       1 s  PASS  gds_top_rcu_gemv
       2 s  PASS  gds_top_rcu_top
       3 s  PASS  gds_top_bad
       1 s  PASS  cell_report
      14 s  PASS  area_report
     170 s  PASS  antenna_rcu_gemv
     800 s  PASS  antenna_rcu_top
     223 s  PASS  survivors
      66 s  PASS  survivors_bad
    26 passed, 0 failed

The floorplan check held the new outline, the turned memory pairs with columns of at least 150 um,
the die area, pin sides, keep-out, channels, layers and chains. Flat timing::

    flat func slow: setup 0.516 ns at u_drain.check_fail$_DFF_PP0_/D, hold 0.197 ns
    flat func fast: setup 3.944 ns at alarm, hold 0.063 ns
    flat shift slow: setup 2.105 ns, hold 0.197 ns
    flat shift fast: setup 5.886 ns, hold 0.063 ns

The hand-off check compared all 155 budgeted ports with the top's sign-off figures:

=================  =================  ===========================  ===============================
mode, corner       worst view slack   most slack over sign-off     least slack under sign-off
=================  =================  ===========================  ===============================
func, slow setup   +2.344 ns          +0.025 ns (``scan_in[1]``)   -0.592 ns (``pkt_in_data[54]``)
func, fast hold    +0.130 ns          +0.005 ns (``scan_in[7]``)   -0.102 ns (``scan_out[9]``)
=================  =================  ===========================  ===============================

For ``pkt_in_data[54]`` the timer on the routed top, in a session of its own with the slow
parasitics, gives +3.214 ns to ``u_fifo_in.expect_header`` and the view +3.220 ns; sign-off's table
lists the input only at the FIFO words, with +3.812 ns.

Both GDS files have one top cell (``rcu_gemv`` with 340 cells, ``rcu_top`` with 487). The stricter
antenna deck found no marker on either. The kit traces were identical in all 11 runs, and the five
mutant survivors gave identical ports in every run of their level's bench.

Placed instances of the final layouts (``scripts/cell_report.py``):

=========  =======  =========  ======  =====  ======  =====  ======  =======  =====  ======
level      planned  synthesis  logic   ties   repair  clock  diodes  fill     decap  macros
=========  =======  =========  ======  =====  ======  =====  ======  =======  =====  ======
rcu_gemv   16,000   9,175      8,951   462    1,513   388    103     12,462   0      3
rcu_top    14,000   25,178     23,186  1,026  7,481   2,497  716     59,641   0      8
=========  =======  =========  ======  =====  ======  =====  ======  =======  =====  ======

Extra DRC rules
---------------

``make top-drc-extra`` ran sign-off's drc check alone on the top's GDS with the kit's extra rules
(run ``extra_drc_1_1``, in ``build/signoff/extra_drc_rcu_top``), in the background on four
processors while the trial's sign-off ran. It read the GDS of trial ``t1``, whose content equals
this run's. It ran 862 rules in 1,171 s and found no marker, so there was nothing to mend or list::

    PASS  drc          3 of 3 items passed, 1171 s
    report.json, check drc, item deck: ran 862 KLayout rules; figure drc_violations: 0

The partitions and the state memories are black boxes there; the partition's own sign-off runs the
extra rules on its GDS. A first attempt of the same target stopped at once, because it started
while the partition's sign-off was emptying the run folder that the top's configuration reads.
The excerpt is ``runs/excerpts/extra_drc_rcu_top.txt``.

Hub cuts on early views
-----------------------

A CI trial on the commit after this run placed the top, as CI does, on early partition views
written from the placed partition, whose clocks are ideal. There the worst cut of the hub needs
73.6% of its tracks (1,172 nets at y = 833.49 um, through the lower part of the north pair),
against 63.2% (1,006 nets) on the routed partition's views, so CI's ``top_cuts`` step failed. The
extra nets come from a different timing-driven placement, not from the floorplan. The same early
placement was then taken through the tree and both routes in the trial's folder: the global route
left 10 gcell edges over the adjusted capacity, all with free tracks, and the detailed route ended
with no violation. The 70% limit is therefore conservative, but the margin under it depends on the
placement.

The count judges the placement that goes to routing, which CI never builds, so the count and its
bad case now run in ``make signoff`` only (the bad case on this run's layout: 63.2% clean, 144.6%
with upright pairs), and CI names the reason. The early-view figure stays listed as a weakness.

Release bars
------------

``make release`` ran ``signoff run --release`` on both levels, each in its own folder, on the
same layouts. Both passed, in 736 s together::

    SIGNOFF PASS rcu_gemv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rcu_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check found each run's main figures within 2% of the rows that the sign-off runs had
just recorded (``runs/signoff.csv``), and the top's goals, its die area among them, passed. Then
``make handoff handoff-check`` found the hand-off views up to date and compared them again with the
same result as above, in every mode and corner. The report lines are in
``runs/excerpts/release_1_1_rcu_gemv.txt`` and ``release_1_1_rcu_top.txt``.

Unchecked
---------

* Metal fill and density at both levels.
* Extraction at the corners: the parasitics rest on the nominal rules scaled by 1.12 and 0.88.
* Current density in the supply grid.
* The survivor comparison starts every run from all-ones registers and uses hand-written patches
  equal to the mutants, so it shows the runs, not a proof.
* The hub cut count takes a net's pins' bounding box as the net's span; it counts a net once per
  cut and does not follow the router's detours. On CI's early placement it reads 73.6%, over its
  limit, though that placement routed with no violation.
