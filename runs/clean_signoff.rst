Clean make signoff and the release bars
=======================================

Run ``clean_signoff`` is one ``make signoff`` from a fresh clone of commit ``8977162`` with an
empty build folder, at 8 threads on 12 processors (``make CPUS=0-11 THREADS=8 signoff``), followed
by ``make release`` in the same checkout. It built both levels from the RTL to GDS and hand-off
views, ran the sign-off command on the partition and then on the top with ``--record``, the top
reading the partition's run from its default folder, and then every own check.

The flow from synthesis to the last view took about 5 minutes, and the whole ``make signoff``
2,230 s. The routed databases are identical, byte for byte in their DEF, to those of the earlier
stage-by-stage runs ``gemv_signoff_pass`` and ``top_signoff_pass``, so the layouts did not change.
What changed since then is the partition's design bench, the kit trace comparison, the scan reset
check, the scaling in flat timing, the stricter antenna step and the hand-off views.

Sign-off
--------

Both levels passed::

    539 s  PASS  signoff_rcu_gemv
           SIGNOFF PASS rcu_gemv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   1191 s  PASS  signoff_rcu_top
           SIGNOFF PASS rcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's bench is now its own port-level bench, so its power comes from that bench's
workload run (48 LSTM steps of four blocks back to back), 35.33 mW against 27.06 mW from the
top's workload. The top counts each partition with that figure, and its power rose from 136.62 to
169.69 mW. The partition's IR drop rose with it, from 0.162% to 0.183%. ``runs/signoff.csv`` holds
the recorded figures. The partition no longer records a step latency, which only the top's bench
measures.

============================  ====================  ====================
figure                        ``rcu_gemv``          ``rcu_top``
============================  ====================  ====================
setup, func, slow             +0.941 ns             +0.470 ns
hold, func, fast              +0.073 ns             +0.068 ns
setup, shift, slow            +18.409 ns            +3.672 ns
IR drop, worst rail           0.183%                0.113%
power at the workload         35.33 mW              169.69 mW
mutants, all and control      28/30, 20/20          28/30, 19/20
lines and branches            100%, 100%            99.8%, 99.4%
DRC, LVS                      clean                 clean
placed cells (without fill)   11,417                35,482
============================  ====================  ====================

Own checks
----------

All 17 steps of ``tests/signoff_all.sh`` passed::

      24 s  PASS  flat_timing
       1 s  PASS  ir_drop_sum
       5 s  PASS  floorplan_rcu_gemv
      15 s  PASS  floorplan_rcu_top
      10 s  PASS  scan_shift
      19 s  PASS  scan_reset
       2 s  PASS  four_state_reset
     103 s  PASS  kit_traces
      13 s  PASS  handoff_check
      26 s  PASS  handoff_check_bad
      18 s  PASS  antenna_strict_bad
       1 s  PASS  cell_report
      19 s  PASS  area_report
     322 s  PASS  antenna_rcu_gemv
    1853 s  PASS  antenna_rcu_top
    17 passed, 0 failed

Flat timing read both levels' final netlists with the parasitics scaled as sign-off scales them::

    flat func slow: setup 0.437 ns at u_state.read_data[76]$_DFF_P_/D, hold 0.197 ns at g_partition[2].u_gemv/u_weight_a.u_macro/A_DIN[22]
    flat func fast: setup 3.890 ns at u_fifo_out.pkt_out_data[5]$_DFFE_PN0P_/D, hold 0.063 ns at g_partition[2].u_gemv/u_weight_a.u_macro/A_DIN[22]
    flat shift slow: setup 2.904 ns at g_partition[3].u_gemv/g_lane[15].u_lane.restart$_DFF_PN0_/RESET_B, hold 0.197 ns
    flat shift fast: setup 6.158 ns, hold 0.063 ns at g_partition[2].u_gemv/u_weight_a.u_macro/A_DIN[22]

Against the nominal parasitics of the earlier figure (+0.382 ns setup, +0.073 ns hold, on the first
routed top) setup is +0.437 ns on the final top and hold +0.063 ns. The worst hold path is the
same input of a partition's weight memory that binds hold in the partition alone (+0.073 ns), about
10 ps worse seen flat.

The IR drop sum is 0.225% on VDD and 0.276% on VSS. The stricter antenna deck found no marker on
either layout. The scan reset check judged 680 register bits with a reset and found every one at
its reset value from unknown, random and all-ones registers. The kit traces were identical in all
11 runs, beats and port values at every edge of both clocks. The hand-off views matched the routed
top within 0.105 ns at every budgeted port.

Placed instances of the final layouts (``scripts/cell_report.py``):

=========  =======  =========  ======  =====  ======  =====  ======  =======  ======
level      planned  synthesis  logic   ties   repair  clock  diodes  fill     macros
=========  =======  =========  ======  =====  ======  =====  ======  =======  ======
rcu_gemv   16,000   9,175      8,951   462    1,513   388    103     12,462   3
rcu_top    14,000   25,178     23,123  1,026  7,663   2,937  733     114,259  8
=========  =======  =========  ======  =====  ======  =====  ======  =======  ======

Release bars
------------

``make release`` ran ``signoff run --release`` on both levels, each in its own folder, on the
same layouts. Both passed, in 1,856 s together::

    SIGNOFF PASS rcu_gemv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rcu_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release only the design's own bench counts. The partition's port-level bench alone caught 28
of 30 mutants and 20 of 20 in control logic, where the top's bench through one partition instance
had caught 25 of 30 at the last release-style count. The ``record`` check compared each run's main
figures with the rows that the sign-off runs had just recorded, and found them within 2%. The
report lines are in ``runs/excerpts/release_rcu_gemv.txt`` and ``release_rcu_top.txt``, and those of
the sign-off runs in ``clean_signoff_rcu_gemv.txt`` and ``clean_signoff_rcu_top.txt``.

Unchecked
---------

* Metal fill and density, and the kit's extra DRC rules at the top, which the sign-off
  configuration leaves out at this size.
* Survivors at both levels stay as survivors: at the partition, the accumulate enable and
  ``valid_s3`` without reset; at the top, ``status_held[2]``, a clock inversion on one cell-update
  buffer word and ``beat_valid`` without reset. The bars are met.
