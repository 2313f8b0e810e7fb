# Solsona-RCU recurrent cell unit

The recurrent cell unit runs one LSTM or GRU timestep of a radar track per step command, with 64
hidden units, 64 INT8 inputs and state for 32 resident tracks. Commands and results travel as
packets on two 64-bit valid/ready streams. The gate GEMV runs in four hardened partitions of 16
INT8 MAC lanes, each with a checksum lane that predicts the exact sum of its row outputs, and every
nonlinearity has an 8-bit table shadow. A step commits its state only when every check passes, and
otherwise raises the safety alarm, which a bad command in the input stream and a step that finds
the unit not configured also raise. The unit is built for IHP SG13G2 at 120 MHz, one layout is also
signed off at a 140 MHz grade, and the same RTL is synthesized for sky130 as the reference. With no
command the clocks of the four partitions and of the top's data registers stop, so the unit then
draws under 8 mW. Its eleven scan chains are balanced at 1,230 flip-flops at most, and the top
carries 47 clusters of spare cells whose open outputs are kept clear of other nets' Metal2 for a fix
in metal.

![Routed top level: four partitions around the hub with the state memories, keep-out at the northeast corner](doc/rcu_top_routed.png)

**Status: release 1.7.1 is signed off at 120 MHz and at the 140 MHz grade, busy and with no command** (commit `6fcdfb0`, run `clean_1_7_1`, `runs/clean_1_7_1.rst`). One `make signoff` from a clean checkout of that commit, with an empty build folder, built the partition `rcu_gemv` and the top `rcu_top` from the RTL to GDS once, at 7.143 ns, and gave SIGNOFF PASS for all six configurations: each level under the specification's limits at 120 MHz (`signoff/rcu_gemv.toml`, `signoff/rcu_top.toml`) and under the grade's limits at 140 MHz (`signoff/rcu_gemv_140.toml`, `signoff/rcu_top_140.toml`), and the top's power with no command against the goal of 10 mW at both grades (`signoff/rcu_top_idle.toml`, `signoff/rcu_top_140_idle.toml`). All 50 own checks passed, and `make release` passed the release bars on all six. Release 1.7.1 mends a defect of release 1.7, in which a core reset asserted during a weight or checksum load could write the load's word to another address: every memory input now changes only on its clock edge. It is a new layout of both levels. No ECO or metal change was made for it. Release 1.7 (commit `7256e41`, run `clean_1_7`) and release 1.6 (commit `e1f5782`, run `clean_1_6`) stay signed-off releases with that defect. The releases, each named by its commit, are listed in `doc/releases.rst`.

## Targets and measured results

Every figure below comes from run `clean_1_7_1` at commit `6fcdfb0`: sign-off figures from its six
sign-off runs (recorded in `runs/signoff.csv`), bench figures from the same runs, and the others
from the own checks that `make signoff` ran. Where a figure depends on the core period, it is given
at 120 MHz under the specification's limits and at 7.143 ns under the 140 MHz grade's.

| target | specification (120 MHz) | 140 MHz grade | measured | source |
|---|---|---|---|---|
| core clock, setup at slow (1.08 V, 125 C) | 8.333 ns | 7.143 ns | 120 MHz: partition +1.484 ns, top +1.751 ns; 140 MHz: partition +0.294 ns, top +0.561 ns; 5% OCV, 250 ps uncertainty | sign-off `slack` |
| hold, fast corner | 50 ps uncertainty | the same | partition +0.065 ns, top +0.130 ns at both grades | sign-off `slack` |
| flat timing across the levels | both modes, slow and fast | the same | 120 MHz func: setup +1.480 ns at slow, hold +0.068 ns at fast; 140 MHz func: +0.290 ns, +0.068 ns; shift at slow +3.763 and +2.573 ns; parasitics scaled 1.12 and 0.88 | `make top-flat` |
| memory clocks ahead of their capture registers | (release 1.6) | state memories at least 0.9 ns, partition memories at least 0.3 ns | state memories 0.992 to 1.075 ns at slow (0.411 to 0.454 ns at fast), partition memories 0.467 to 0.704 ns (0.193 to 0.289 ns) | `make memory-clocks` |
| fabric clock | 10 ns, asynchronous | the same | included in the sign-off slack above; crossings bounded at the grade's core period | sign-off `slack`, `crossings` |
| scan shift | 25 MHz | the same | top shift setup +4.447 ns (+3.257 ns with the grade's crossing bound); all 11 chains shift in simulation, the 47 spare flip-flops among them | sign-off `slack`, `tests/scan_shift.sh` |
| scan chains (release 1.5) | ten `core_clk` chains within one flip-flop of each other | the same | 5 x 1,230 and 5 x 1,229 (8 x 787 in the partitions), chain 10 655 on `fab_clk`; 1,230 shift cycles a load | floorplan check, `tests/scan_shift.sh` |
| partition-to-top hand-overs (release 1.5) | no lock-up latch; hold met in shift mode at fast | the same | eight paths, hold +0.263 to +0.367 ns at fast, setup +38.04 to +38.51 ns at slow | `make top-flat` |
| packet input and output delays | 4.5 ns and 5.0 ns on `fab_clk` | the same | met, counted from the mean clock arrival | sign-off `sdc`, `slack` |
| alarm output delay | 3.3 ns on `core_clk` | the same | met, +3.091 ns at slow (+1.901 ns at 140 MHz) | sign-off `sdc`, `slack` |
| bad command raises `alarm` | high after the sixth `core_clk` edge that follows the header's `fab_clk` edge (interface note) | the same | by edge 6 in every case of bench run `bad_command`, at both grades | bench |
| not-configured step raises `alarm` | the same, also with `pkt_out_ready` held low | the same | edge 6, behind a state unload with the output stalled | bench run `bad_command` |
| step latency | <= 640 core cycles | <= 640 | 628 at 120 MHz, 630 at 140 MHz | bench `workload` |
| sustained LSTM steps | <= 520 core cycles (512 GEMV cycles) | <= 520 | 512 at both grades | bench `workload` |
| starting utilization, partitions | 53% | the same | 53.0% in release 1.0's core | `make gemv-check-final` |
| outlines | top 1.5:1, partition 1.2:1 | the same | 1.500 (2,733.12 x 1,821.96 um), 1.198 (910.56 x 759.78 um) | floorplan check, sign-off `goals` |
| top die area | <= 5,000,000 um2 (release 1.1 goal) | <= 5,000,000 um2 | 4,979,635 um2, the hub 881.84 um wide | sign-off `goals` |
| hub wires against tracks | <= 70% at the worst line, routing obstructions subtracted | the same layout | 66.3% after placement, 69.2% on the routed top, 63.7% on CI's placement | `make top-cuts`, `top-cuts-final`, CI |
| spare cells (release 1.3) | every top site within 200 um of a cluster; spare logic 1% to 3% of the top's logic | the same | 47 clusters, worst site 195.33 um; 564 logic cells, 2.41% of 23,397, all free | floorplan check |
| spare outputs reachable (release 1.5) | every spare output reached by a trial route on Metal1 to Metal3 | the same | 564 of 564 | `make top-spare-trial` |
| plain channels between partitions | <= 25 um | the same | 15.12 um | floorplan check |
| routing layers | partition Metal1-Metal5 + TopMetal1 grid, top to TopMetal2 | the same | held | sign-off `routing`, floorplan check |
| static IR drop | 3% per rail, 1.5% per level | the same | 120 MHz: partition 0.113%, top 0.429%, sums 0.489% (VDD) and 0.542% (VSS); 140 MHz: 0.132%, 0.497%, sums 0.569% and 0.628%; with no command the top's drop is 0.146% and 0.170% | sign-off `ir`, `scripts/check_ir_sum.py` |
| power with no command (estimate, typical corner, release 1.7) | <= 10 mW for the whole block | <= 10 mW | 6.66 mW at 120 MHz, 7.58 mW at 140 MHz (release 1.6: about 49.5 and 57.6 mW); no partition clock toggles in the window | sign-off `power`, `goals`; `scripts/idle_clocks.py` |
| power at the workload (estimate, typical corner) | not above release 1.6's | not above release 1.6's | 120 MHz: partition 35.06 mW, block 162.84 mW (release 1.6: 168.44 mW); 140 MHz: 40.87 mW and 189.13 mW (195.77 mW) | sign-off `power` |
| clock gates (release 1.7) | each partition's clock gated at the top; data registers gated, control free; enables met at the gates' early clock | the same | 13 new gates; enables +1.130 ns setup at slow at 140 MHz (+2.320 ns at 120 MHz), +0.477 ns hold at fast; 657 flip-flops on the free clock, 5,997 gated | sign-off `slack`, `scripts/gate_enables.py` |
| antennas, stricter deck | ratio within 1.1 times the limit | the same layout | no marker on either GDS | `tests/antenna_strict.sh` |
| kit's extra DRC rules at the top | no marker | the same layout | no marker with the extra rules, run once outside sign-off on the top's GDS (3,741 s) | `make top-drc-extra` |
| scan-mode reset | every reset register at its reset value | the same | 701 register bits and the 47 spare flip-flops, from unknown, random and all-ones starts | `tests/scan_reset.sh` |
| lanes | 16 (12 to 16 accepted) | the same | 16; 15 is rejected at elaboration | `tests/check_lanes.sh` |
| identical output traces of both kits | every output, every cycle | the same | 12 of 12 runs identical in beats and in `alarm` and both streams' valid and ready at every edge, and the `idle` case too (run by hand on the release commit) | `tests/compare_traces.sh` |
| memory inputs (release 1.7.1) | a core reset moves no memory input between clock edges | the same | every memory enable and address select from a register cleared on the clock; the RTL's assertions hold in every bench run and fail 6 of 7 partition runs and 2 of 12 top runs on release 1.7's RTL | bench, `runs/clean_1_7_1.rst` |
| fabric reset stop (interface note) | no beat taken after the second `core_clk` edge after `fab_rst_n` falls | the same | all 14 sweep points at both periods give the stated outcome | `tests/fab_reset_stop.sh` |

Size. Synthesis counts are the sign-off `size` figures; placed instances come from
`scripts/cell_report.py` on the final layouts. The planned sizes are the specification's.

| level | planned | synthesis | placed logic | spare cells | tie cells | repair | clock tree | diodes | fill | placed without fill |
|---|---|---|---|---|---|---|---|---|---|---|
| partition `rcu_gemv` | 16,000 | 9,316 | 9,037 | 0 | 462 | 1,460 | 415 | 103 | 12,475 | 11,477 |
| top, own cells | 14,000 | 25,551 | 23,397 | 799 | 1,026 | 8,285 | 1,862 | 712 | 58,999 | 36,081 |

The kit has no tap cells and no decap cells are placed. The top's repair count includes the two
scan repeaters, and its clock tree count the four buffers at the state memories' clock pins. Both
kits at synthesis, from `make ref-synth area-report` in the same run, with both kits' netlists
synthesized against the 140 MHz constraints that the layout is built to:

| kit | level | cells | flip-flops | cell area (um2) | macro area (um2) |
|---|---|---|---|---|---|
| IHP SG13G2 | partition `rcu_gemv` | 9,316 | 1,574 | 154,296 | 345,514 |
| IHP SG13G2 | top, own logic | 25,505 | 6,607 | 508,980 | 602,601 |
| sky130 (reference) | partition `rcu_gemv` | 7,940 | 1,574 | 78,774 | 1,422,692 |
| sky130 (reference) | top, own logic | 22,318 | 6,607 | 246,823 | 1,138,154 |

## RTL freeze

The RTL was frozen at commit `3684721`. Later RTL changes need a reason from a report, a review
or a failing test, as release 1.2's bad-command alarm had, which release 1.3 merged into the RTL,
and release 1.4's not-configured alarm, which release 1.5 merged. Release 1.6 changed no RTL.
Release 1.7 changed the top's RTL for the clock gates, with the baseline of power with no command on
release 1.6 as its reason (`runs/trial_1_7.rst`), and left the partition's RTL as it was.
Release 1.7.1 changed both levels' RTL so that the memory requests clear on the clock, with the
memory input assertions that fail on release 1.7's RTL as its reason (`runs/clean_1_7_1.rst`).
The outline figures at freeze:

| level | standard-cell area after scan replacement | macro area | outline |
|---|---|---|---|
| partition | 175,924 um2 | 345,514 um2 (two 512x64, one 512x16) | core 902.88 x 752.22 um at 1.2:1 and 52.7%, die 910.56 x 759.78 um |
| top | 601,748 um2 of its own | 602,601 um2 of state memories, 2,767,301 um2 of partitions | die 2,948.64 x 1,965.60 um at 1.5:1 at freeze; since release 1.1 2,733.12 x 1,821.96 um, with the state memories turned and a hub of 881.84 um, where the top's cells fill 42.2% of the free core |

## Closed and open

Closed:

- Specification, interface note, design review and integration notes (`doc/`), with every review
  case covered by a bench run, a layout run or an own check, and the kit comparison.
- Bit-exact reference model and the generated bench cases; the top's bench (twelve runs, with the
  bad-command and not-configured scenarios in `bad_command`) and the partition's own port-level
  bench (seven runs), each the design bench of its level. The top's bench is the locked bench of
  release 1.4.
- Both levels from RTL to GDS in one clean `make signoff`, built once at 7.143 ns and given SIGNOFF
  PASS and the release bars at 120 MHz and at the 140 MHz grade, busy and with no command (run
  `clean_1_7_1`), the top on 4.98 mm2 with its die goal met, its final netlist proved equal to the
  RTL with the partitions as boxes, and both levels' DEF, netlist and GDS recorded in
  `runs/rcu_gemv_1_7_1.sha256` and `runs/rcu_top_1_7_1.sha256`.
- Memory inputs that change on clock edges only (release 1.7.1): the partition's two memory
  requests and the state memory's enables clear on the first clock edge of a core reset, so that a
  reset during a load no longer moves a memory's enables or address select inside its setup or hold
  window. Assertions at every memory check each enable and the address select against the ports
  of the edge before; they fail the partition bench and the top bench on release 1.7's RTL. The
  memory clock taps keep to the fanout limit of 8.
- The interface note states where it was silent what a core or fabric reset does at the other
  clock, when the loaded flags are set, when the decoder stops at a fabric reset and when the core
  counts a trailer, how counts across the clocks are made, `pkt_in_ready`, leaving scan mode, the
  alarm clear and the GRU step latency. `tests/fab_reset_stop.sh` holds the bench's fabric reset
  sweep to the decoder's stated stop.
- Power with no command (review cases R34 to R38): each partition's clock gated at the top with a
  hold-off of 19 core cycles, coarse gates on the top's data registers with control on the free
  clock, assertions on every gate's qualifiers and a planted fault that must fail the bench, the
  model-generated `idle` case, idle configurations at both grades with the partitions at their
  leakage and an own check that no partition clock toggles in the window. The baseline on release
  1.6 and the development runs are in `runs/trial_1_7.rst`.
- The top's scan segments stitched as short paths: 188.1 mm of stitch wire after placement against
  222.6 mm in release 1.6, chain lengths unchanged.
- The 140 MHz grade (review cases R30 to R33): the constraints take the grade from one variable,
  the crossing bounds follow the grade's period, the grade has design files and supply files of its
  own, each memory is clocked ahead of its capture registers by an advance built into the tree and
  reported on the final netlists, and the flow's wire model takes the technology LEF's via
  resistance. The trial at 7.143 ns (`runs/trial_1_6.rst`) found no path that missed for its
  logic, so the RTL is unchanged.
- Release 1.4's change merged into the RTL, model and bench (review cases R23 to R25), and its fix
  stage retired; the router script for listed nets, the splice and the floorplan check's fix list
  stay as the metal-fix library, used by the spare-pin trial.
- Every signal pin where release 1.3 placed it, from release 1.3's pin map, with the floorplan
  check holding each pin to the map and a bad case of a moved scan output.
- Balanced scan chains (review case R26): segments of the top's flip-flops behind the partition
  chains, stitched by location, no lock-up latch, the eight hand-overs named in flat shift timing,
  the chain table and balance in the floorplan check with an unbalanced bad case, scan shift and
  scan-mode reset through all eleven chains.
- Spare outputs under Metal2 obstructions over their pins, with the hub count subtracting every
  routing obstruction, in CI too (review case R27), and the kept library's bad cases on the trial's
  files (R28).
- Spare cells (release 1.3, review cases R18 to R22), the bad-command alarm (R13 to R17), the top's
  floorplan of release 1.1 (R10 to R12, A1 to A5).
- Hand-off views of both levels (`make handoff`) on the parasitics that sign-off uses at each
  corner, each GDS with one top cell, standalone constraints for both grades, and every budgeted
  port of the top's views compared with the top's sign-off figures at both grades (no port more
  than 50 ps kinder). The top's views carry no derate on their delay arcs, so the standalone
  constraints' derates count once there. The top's abstract leaves the monitor's
  keep-out open, with OVERLAP obstructions over the rest, and `make abstract-check` places a 250 um
  dummy macro there.

Open:

- The hub's worst routed line reads 69.2% against the 70% limit (67.2% in release 1.7). It moves
  by several points with any change of placement or stitch order, and the count on the final layout
  in `make signoff` is what holds it.
- Hold at fast at the weight memories' data inputs is +0.065 ns in the partition (+0.068 ns flat).
  The partition was rebuilt, but its last hold repair still runs on the flow's wire estimate, which
  read +0.034 ns as 0.068 ns kinder in release 1.6 (`runs/views_hold_1_6.rst`); a repair on
  extracted wires was not tried.
- A core reset is asserted at the two memory requests of each partition and at the state memory's
  enables through their synchronous clear, which samples the reset's free assertion as a
  synchronizer's first stage would; their outputs then change only after a clock edge, and a late
  resolution falls in the following cycle. The partition's clock gate at the top opens at once when
  the core reset is asserted, which can shorten a clock pulse of an idle partition, whose memory
  requests are then low. Neither was changed.
- The clock port net of each partition now also feeds the clock buffer of `u_weight_b`, whose
  advance is 0.704 ns at slow against 0.467 and 0.490 ns for the other two memories.
- The top's ECO stage inserts about 1,000 hold cells on extracted wires, mostly on scan paths, where
  ten or so endpoints lie below its 0.1 ns margin; the margin's effect was not studied
  (`make hold-buffers`).
- The partition's idle power counts as its sign-off leakage, which holds only while its gates are
  closed; `scripts/idle_clocks.py` checks that, but the mutant that holds a gate open (partition 2's
  request stuck at 1) changes no port and stays a survivor of the bench (`runs/survivors.rst`).
- The `idle` case is not one of the design file's twelve runs, so the sign-off command plays it only
  for power, on the final netlist; CI plays it on the RTL at both core periods, and no gate-level
  run plays it from random starts.
- The flow bounds `scan_mode` by the shift period, not one core period, because it is a constant
  in both sign-off modes; its path through the reset bypass is long and failed the flow's last check
  by 9 ps at one core period.
- The spare-pin trial's verdict depends on how the router converges where several trial nets
  cross one small cell. On release 1.5's first layout (run `clean_1_5`) one such round left a
  short at `spare_21_inverter_0/Y`, and on release 1.7's second release run (`clean_1_7b`) one
  at `spare_20_aoi_0/Y` under another net's Metal2, after which the obstruction rule was narrowed;
  on the release layouts every output was reached.
- Metal fill and the density rules at both levels, left to the chip (`doc/integration.rst`). The
  kit's extra DRC rules, which the top's sign-off leaves out above 10,000 cells, were run once on
  the top's GDS (`runs/clean_1_7_1.rst`), but are not part of `make signoff`.
- Extraction rules are nominal only, so the corner parasitics rest on scaling by 1.12 and 0.88,
  and the hand-off SPEF is nominal. Current density in the supply grid was not judged.
- Mutant survivors of the sign-off runs: one at the partition (the accumulate enable) and six at
  the top (`status_held[2]`, the port gate's hold term stuck at 1, a clock inversion on one
  cell-update word, `beat_valid` without reset, a lane's accumulate drawn at the top and partition
  2's gate request stuck open). `tests/survivors.sh` plays every bench run of the level on each
  and finds every port identical, or proves the module unchanged, for all but `beat_valid`, which
  the bench lets through and `tests/fab_reset_stop.sh` fails (`runs/survivors.rst`). The table
  keeps two survivors of earlier draws. The bars are met at both levels.
- The seven bad-command review scenarios and the not-configured step's scenarios are one bench run,
  `bad_command`, because the sign-off command takes at most 12 bench runs.
- The four-state reset check plays the RTL, which has no spare flip-flops; the scan-mode reset
  check holds them at 0 on the final netlist.
- The top's sign-off IR check drew no current into the partitions unless their power is named, so
  the top's supply files name it from the partition's run at the same grade, busy or at its leakage.
  Its power figure counted them either way.
- The hand-off views take their delay arcs from a model without derates and their checks from one
  with them, against the plan's views without derates; the timing model leaves derates off delay
  arcs anyway, so both levels' views count them once, and release 1.6's note that the top counted
  them twice on the partition's arcs was wrong (`runs/views_hold_1_6.rst`).

## Use

The test command, which CI runs, is

    bash tests/ci.sh

It runs the model's tests, the lanes check, the sign-off command's lock, design, bench, coverage
and mutant checks of both levels, the partition and the top through placement with their flow
checks and the hub cut count, equivalence of the placed partition with its RTL, the early sign-off
runs, the floorplan checks and the project's own simulation checks, and ends with a passed/failed
count.

`make signoff` builds both levels from the RTL to GDS at the 140 MHz grade, writes the hand-off
views, runs the sign-off command with `--record` on the partition and the top under both grades'
configurations and on the top's idle configurations, and then the own checks
(`tests/signoff_all.sh`), the spare-pin trial among them. `make release` then applies the release
bars to all six. `make hold-buffers` reports the hold repair's cells by path class. `make memory-clocks` reports each
memory's clock arrival against its capture registers. `make top-picture-chains` draws the scan chains on the routed top, and `make
top-drc-extra` runs the kit's extra DRC rules on the top's GDS.
`make ref-synth area-report` gives the sky130 reference synthesis and the size table, and
`bash tests/run_bench.sh` the bench alone. Make `build/` a link to a folder with room for the
layouts before a full run.

`make signoff` needs these packages:

- the sign-off command `signoff`
- the installed synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`
- KLayout (`klayout`), and its Python module `klayout` for `python3` (PyPI package `klayout`)
- OpenSTA (`sta`, as installed with OpenROAD)
- Verilator 5 (`verilator`) and `g++`, which builds its simulations
- Yosys (`yosys`) with the `read_slang` front end (yosys-slang)
- Python 3 (`python3`)
- make, bash, coreutils, diffutils, gawk or mawk, sed, grep and util-linux (`taskset`)

`make signoff` first runs `scripts/check_packages.sh` (also `make packages`). Where a command or
module is missing, it prints a plain line for each, such as
`make signoff needs the command verilator (package verilator 5)`, and make stops before the flow
starts.

## Tools

The project needs the installed sign-off command `signoff`: only its SIGNOFF PASS signs a level
off. Synthesis, place and route, simulation and equivalence run on the installed tools named in
`tools/README.rst`, which also says which tool runs each step. The open tools of the machine do the
rest (pictures, the GDS merge and the checks of the sign-off command). The model's tests use
pytest, which CI installs and `make signoff` does not need.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, integration notes, kit comparison, pictures |
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the technology wrappers |
| `tb/`, `tests/` | testbenches, generated cases (`tests/cases/`), the project's own checks |
| `model/` | reference model and its tests |
| `constraints/` | constraints of both levels and both modes |
| `flow/` | the flow library, one folder of settings per level |
| `scripts/` | kit setup, package check, table generator, floorplan check, IR drop sum, flat timing, size report |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `tools/` | tool-specific scripts and their README |
