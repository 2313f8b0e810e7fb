Top level through placement
===========================

This is the first run of ``rcu_top`` from the RTL through detailed placement, with the four
partitions as one hardened block. The first placements read the partition through an abstract
and timing views written from its placed database (``flow/rcu_top/views.tcl``, ideal clocks).
The last one reads the partition's hand-off views from its routed database. The top is timed at
the slow corner with 5% derates, 250 ps setup uncertainty and ideal clocks of its own, in the
flow's mode (scan controls free).

Floorplan
---------

The outline follows from the partition's outline and the keep-out, as ``flow/rcu_top/floorplan.tcl``
derives it:

==================================  ==========================================
item                                value
==================================  ==========================================
partition                           910.56 x 759.78 um, pin band 347.59 um up
die height: 11.34 + 2 x 759.78 +    1,821.96 um (rounded up to whole rows)
15.12 + 11.34 + 250 + 11.34
die width: 1.5 x height             2,733.12 um (aspect 1.500)
channel between stacked partitions  15.12 um
hub between the partition columns   881.84 um
strip above the partitions          270.94 um
state memory pairs                  face to face, 90.72 um apart, centred on
                                    each row's pin band
top cells after scan                594,797 um2, 41.8% of the free core
==================================  ==========================================

Synthesis gave 25,030 cells of the top's own, 6,510 of them flip-flops, against the planned
14,000. The free core of the outline holds them at 41.8%, so the outline stands, but the
planned size needs correcting.

Failures on the way
-------------------

* The floorplan stage stopped on the flow's constraint check::

      FLOW FAILED: constraints: Warning: There are 4 input ports missing set_input_delay.

  The resets are asynchronous and have only a ``set_max_delay``, which sign-off accepts
  (``constrained`` passes and notes them), but the flow's check wants a delay on every input.
  In the flow's mode the constraints now give ``core_rst_n``, ``fab_rst_n``, ``scan_en`` and
  ``scan_mode`` a zero delay on ``core_clk``. The sign-off modes keep the resets without one.
* The first placement missed by 0.965 ns, with 91 failing endpoints, all of them scan
  connections from a ``core_clk`` register into a ``fab_clk`` FIFO word::

      Startpoint: u_fifo_in.beat_data[48]$_DFFE_PP_
      Endpoint: u_fifo_in.u_store.g_entry[5].word[47]$_DFF_P_
                                          49.385   data required time
                                          -0.965   slack (VIOLATED)

  The common stitcher cuts the flip-flops into chains by height alone, so the chain along the
  north strip mixed both clocks, and the flow timed each mixed link over the 1.67 ns by which
  the two periods can come apart. The specification asks for chains per clock domain.
  ``flow/rcu_top/scan.tcl`` now sorts the flip-flops by the clock port that reaches them and
  stitches two chains on ``core_clk`` and one on ``fab_clk``.
* A later version of the FIFO RTL dropped the reader's run flag, and the next floorplan stopped
  on ``get_cells u_fifo_in.u_read.read_active* matches nothing``. Its two crossing constraints
  and the sign-off crossing entry were removed.

The RTL changed between the two placements (6,518 flip-flops before, 6,510 after), which moves
the figures by little against the cause above.

==========================  ==================  ==================
figure                      chains by height    chains by clock
==========================  ==================  ==================
worst setup slack           -0.965 ns           +0.123 ns
total negative slack        -82.302 ns          0.000 ns
worst hold (ideal clocks)   -0.641 ns           -0.671 ns
chains                      2173, 2173, 2172    2932, 2931 (core),
                                                647 (fabric)
==========================  ==================  ==================

The worst setup path then ran from the commit decision to the state memories' write data
register (``u_commit.group[0]`` to ``u_state.write_data_q[17]``, +0.123 ns).

* The sign-off crossing check, run on that placed DEF in a scratch copy, then failed::

      fail synchroniser/u_fifo_in.u_write.write_gray: ... stage 1 of 2
      (u_fifo_out.u_read.g_write_sync[3].u_sync.meta) must feed one flip-flop of its own clock
      and nothing else, and feeds scan_out[10], u_fifo_out.u_read.g_write_sync[3].u_sync.q

  The fabric chain happened to end on a synchronizer's first stage. The stitcher now never ends a
  chain on a flip-flop whose data comes from a port, a tie cell or another clock, and moves the
  nearest other flip-flop to the end instead. The check then passed 6 of 6 items.

The placement after that fix, and the one that followed on the partition's routed views, give
these figures:

==========================  ==============================  ==============================
figure                      placed partition views          routed partition views
==========================  ==============================  ==============================
worst setup slack           +0.274 ns, ``scan_mode`` to a   +0.495 ns, nonlinearity lane
                            partition pin (a bound of the   to the cell update
                            flow's mode only)
worst setup, ``core_clk``   +0.640 ns, state memory read    +0.495 ns
                            to its output register
worst setup, ``fab_clk``    +2.303 ns                       +2.674 ns
total negative slack        0.000 ns                        0.000 ns
worst hold (ideal clocks)   -0.676 ns                       -0.664 ns
global placement overflow   0.099                           0.099
standard-cell area          634,494 um2                     635,015 um2 (31,032
                                                            instances with macros)
==========================  ==============================  ==============================

The hold misses are at the state memories' data inputs, whose Liberty asks for a long hold at
the slow corner, and wait for the clock tree. Run times on 8 threads were 8 s for synthesis,
3 s for the floorplan, 2 s for scan replacement, 2.5 s for the grid and 26 to 43 s for placement.

Checks
------

* ``scripts/check_floorplan.py rcu_top`` passes on the placed DEF: outline 1.500, 161 pins on
  their edges, 8 macros facing open area, channels of 15.12 um, nothing in the keep-out and a
  blockage on all 7 layers there, no signal above TopMetal2, 6,510 scan flip-flops on 11 chains
  (2,932 and 2,931 on ``core_clk``, 647 on ``fab_clk``, eight through the partitions).
  ``tests/check_floorplan_bad.sh`` shows it failing on a pin moved north, a cell in the keep-out
  and a missing TopMetal2 blockage.
* ``signoff run signoff/rcu_top.toml --early build/rcu_top/5_place.def`` gives SIGNOFF PARTIAL,
  with lock, sdc, constrained and exceptions passing.
* The sign-off crossing and structure checks, run on the placed DEF in a scratch copy, passed
  6 of 6 items each.

Not checked
-----------

* Clock trees, routing, parasitics and every sign-off check after placement.
* The top's own clocks are ideal, so timing on the partition pins leaves out the top's tree.
* Flat timing across the two levels.
