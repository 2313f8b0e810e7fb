Top with balanced scan chains
=============================

This run builds release 1.5's top on the merged RTL with the new stitcher (specification,
"Release 1.5", chains and stitching). The partition's layout and views are release 1.0.1's, equal
to it by checksum. The top was synthesized again and taken through ``make top-eco`` and
``make top-flat`` at 4 threads on processors 0 to 3. The stitch of release 1.4 is measured on
that release's placed database for comparison.

Chains
------

Each partition chain of 787 flip-flops now goes on from the partition's scan output through a
segment of the top's ``core_clk`` flip-flops to its scan output. The place log::

    scan balance: 12274 flip-flops on core_clk, 10 chain(s) of 1227 or 1228
    scan balance: 655 flip-flops on fab_clk, 1 chain(s) of 655
    scan: chain 0 on core_clk has 441 flip-flops
    scan wire of chain 0: 11494.0 um, longest hop 823.7 um
    scan: chain 8 on core_clk has 1227 flip-flops
    scan wire of chain 8: 39272.5 um, longest hop 2562.3 um

Chains 0 to 3 hold 441 top flip-flops, chains 4 to 7 hold 440, chains 8 and 9 hold 1,227 and
chain 10 holds 655. The longest chain is 1,228 flip-flops, against 2,989 before, so a pattern
takes 49.1 us to load at 25 MHz instead of 119.6 us.

The first version stitched on the places of the wire-length placement, as the old stitcher did.
The timing-driven placement that follows moved many flip-flops by hundreds of microns, so the
segments of the inner columns doubled their wire after placement (chain 1 from 17.4 mm at the
stitch to 36.1 mm placed) and their long hops crossed the hub's busiest cuts. The stitcher now
runs the timing-driven placement first and stitches on its places. That placement puts repeaters
on some of the long nets from the partitions' scan outputs to their ports (chain 0's, for one),
and the stitcher removes them once the ports move to the segments' ends. Strips of six rows were
kept. Four rows gave 223.3 mm of stitch wire, and nine rows 210.3 mm with 34 and 32 hops across
the two busiest cuts.

Later runs (``runs/dev_1_5.rst``) changed two things: chains 8 to 10 now begin and end on the four
flip-flops nearest their ports, and the strips are five rows high and lie between the hub's counting
lines, after the routed hub needed 70.1% of its tracks with strips of six rows. The figures below are
those of this run.

Stitch wire after placement, traced pin to pin from each scan input (``make top-scan-wire``),
the partition inside counted as one hop from its scan input to its scan output:

=========================================  ==================  ==================
figure                                     release 1.4         this run
=========================================  ==================  ==================
longest chain                              2,989               1,228
stitch wire, chains 0 to 7                 13.1 mm             120.4 mm
stitch wire, chains 8 and 9                200.1 mm            69.7 mm
stitch wire, chain 10                      20.3 mm             20.6 mm
stitch wire, all chains                    233.5 mm            210.8 mm
longest hop                                2,463.9 um          2,698.4 um
stitch hops across the cut at 833.49 um    58                  30
stitch hops across the cut at 852.39 um    56                  32
worst hub cut (``make top-cuts``)          63.2%               58.8%
legalized HPWL                             2,391,967 um        2,335,249 um
=========================================  ==================  ==================

The longest hops are those of chains 8 to 10, from the scan ports on the south edge to the
flip-flops above the north partitions and back.

Timing
------

=========================================  ==================  ==================
figure                                     earlier stitch      this run
=========================================  ==================  ==================
placed setup, hold at the flow's corners   +0.555, -0.641 ns   +0.531, -0.653 ns
setup, hold after the ECO stage            +0.528, +0.130 ns   +0.736, +0.128 ns
routed wire length                         2,854,600 um        2,929,043 um
detailed-route violations                  0                   0
flat func slow, setup and hold             +0.279, +0.197 ns   +0.487, +0.197 ns
flat func fast, setup and hold             +3.872, +0.063 ns   +3.887, +0.063 ns
flat shift slow, setup and hold            +1.895, +0.197 ns   +2.325, +0.197 ns
flat shift fast, setup and hold            +5.876, +0.063 ns   +5.960, +0.063 ns
=========================================  ==================  ==================

The earlier stitch is the first version above, taken to the same stages. The flow reads the
constraints with ``scan_en`` and ``scan_mode`` free, so the hand-overs from the partitions' last
flip-flops to the segments' first ones are repaired for hold like any other path, and no lock-up
latch was added. Flat timing in shift mode at the fast corner names them::

    flat hand-over chain 0: setup 39.257 ns, hold 0.273 ns, g_partition[0].u_gemv/u_checksum_lane.drain_sum[7]$_DFF_P_ -> u_config.track_valid[15]$_DFFE_PP0P_
    flat hand-over chain 2: setup 39.302 ns, hold 0.222 ns, g_partition[1].u_gemv/u_checksum_lane.drain_sum[7]$_DFF_P_ -> u_cell.g_entry[43].word1[12]$_DFF_P_
    flat hand-over chain 5: setup 38.976 ns, hold 0.489 ns, g_partition[2].u_gemv/g_lane[7].u_lane.product[6]$_DFF_P_ -> u_vector.g_x[2].row[14]$_DFF_P_

The eight hold slacks lie between 0.222 and 0.489 ns at the fast corner and between 0.729 and
1.518 ns at the slow one. The first flat run read the hand-over nets without their wires, because
they kept the ports' names in the database while the netlist writer renamed them, so the
parasitics went onto the ports' nets. Its hand-over hold slacks were 0.151 to 0.369 ns. The
stitcher now names these nets ``scan_handover_<chain>``.

Checks
------

* ``make top-cuts``: worst cut 58.8% of its tracks at 833.49 um.
* ``make top-check-final``: 0 checks failed, 11 chains, no scan flip-flop outside a chain.
* ``make top-equiv-final``: equivalent with ``scan_en`` held at 0.
* ``make top-flat-bad``: fails on chain 0's hand-over with its net cut, as it must.

Not run: the sign-off command, the scan shift and scan-mode reset simulations through the new
chains and ``make signoff``. The routed wire grew by 74 mm over the earlier stitch although the
placed wire fell, and the cause was not looked into.
