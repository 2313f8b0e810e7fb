Partition through placement
===========================

This is the first run of ``rcu_gemv`` from the RTL through detailed placement at 120 MHz, with
scan flip-flops, the clock gates of the drain registers, 5% derates and 250 ps setup uncertainty,
timed at the slow corner with ideal clocks. Tool excerpts are in ``tools/logs/rcu_gemv_ci_flow.txt``.

Size
----

Synthesis gave 9,175 standard cells, 1,574 of them flip-flops, and 153,028 um2 of cells beside
345,514 um2 of memories. That is well under the planned 16,000 cells. The floorplan stage counts
each flip-flop at its scan twin's size and derives the outline from that.

=====================================  =====================
item                                   value
=====================================  =====================
cell area after scan replacement       175,924 um2
core (1.2:1)                           902.88 x 752.22 um
die                                    910.56 x 759.78 um
utilization (cells over core less      52.7%
memories)
band between the weight memories       370 um high
checksum memory                        east end of the band,
                                       facing south
cell area after placement and repair   187,756 um2 (56.3%)
=====================================  =====================

The checksum memory fits beside memory B only if the core is at least 784.48 + 236.8 um plus two
halos of 12 um wide, 1,045 um. At 1.2:1 that core holds 910,600 um2 and would leave the cells 31%
of the free area, so the memory stands at the east end of the band as the plan's fallback says.

Timing
------

===================================  =========  ====================================
check                                slack      path
===================================  =========  ====================================
setup, worst (slow)                  +0.645 ns  weight memory A read to its output
                                                register
setup, total negative                0.000 ns
hold, worst (ideal clocks)           -0.544 ns  port register to weight memory B data
                                                input
===================================  =========  ====================================

The worst setup path is the memory read, as the plan's budget expects::

    6.785    6.785 ^ u_weight_a.u_macro/A_DOUT[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.154    6.939 ^ rebuffer508/X (sg13g2_buf_1)
    0.148    7.087 ^ rebuffer2396/X (sg13g2_buf_8)
    0.014    7.101 ^ weight_a_s3[58]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.336    7.747   library setup time
             0.645   slack (MET)

The hold misses are all at the memories' data and address inputs, whose Liberty asks for 0.857 ns
of hold at the slow corner. They wait for the clock tree stage, where hold is repaired with real
clock arrivals.

Changes on the way
------------------

* The early sign-off run first failed its ``sdc`` check, because the sign-off configuration gave
  no port budgets. ``signoff/rcu_gemv.toml`` now states them as the constraints derive them
  (2.0 ns outside at both ends, 20 ns for the scan ports in shift mode), and the run ends in
  SIGNOFF PARTIAL.
* A setting of the router that aims at sign-off left 100 input ports without a buffer, which
  sign-off requires at every port that switches. It was replaced by a setting that keeps a buffer
  at every port (``tools/hooks.tcl``), and all 154 switching ports now have one.
  Slack moved by 1 ps.

Equivalence
-----------

The placed netlist, with 1,574 scan flip-flops in two stitched chains of 787, was proved equal to
the RTL with ``scan_en`` held at 0 and the scan outputs left out on both sides.

Not checked
-----------

* Clock tree, routing, parasitics and every sign-off check after placement.
* The output registers of the memories are not pinned next to the memory pins. Placement left
  two buffers on some of these nets. The slack is enough now, but the clock tree stage should
  check it again.
