# Solsona-RCU recurrent cell unit

The recurrent cell unit runs one LSTM or GRU timestep of a radar track per step command, with 64
hidden units, 64 INT8 inputs and state for 32 resident tracks. Commands and results travel as
packets on two 64-bit valid/ready streams. The gate GEMV runs in four hardened partitions of 16
INT8 MAC lanes, each with a checksum lane that predicts the exact sum of its row outputs, and every
nonlinearity has an 8-bit table shadow. A step commits its state only when every check passes, and
otherwise raises the safety alarm. The unit is built for IHP SG13G2 at 120 MHz, and the same RTL is
synthesized for sky130 as the reference.

![Routed top level: four partitions around the hub with the state memories, keep-out at the northeast corner](doc/rcu_top_final.png)

**Status: not signed off.** Both levels reached SIGNOFF PASS stage by stage (runs `gemv_signoff_pass` and `top_signoff_pass`), on layouts of two different commits and with the top reading a renamed partition run. The specification counts a design as signed off only when one `make signoff` from a clean checkout gives SIGNOFF PASS at every level and every own check passes, and that run has not been made yet. The release bars (`signoff run --release`) have not been run.

## Targets and measured results

Sign-off figures come from the runs recorded in `runs/signoff.csv` (partition `gemv_signoff_pass`,
top `top_signoff_pass`) on the layouts of commits `7ebe482` (partition) and `7592736` (top); bench figures from the same runs.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow (1.08 V, 125 C) | 8.333 ns | partition +0.941 ns, top +0.470 ns, with 5% OCV and 250 ps uncertainty | sign-off `slack` |
| hold, fast corner | 50 ps uncertainty | partition +0.073 ns, top +0.068 ns | sign-off `slack` |
| flat timing across the levels | both modes, slow and fast | func slow +0.382 ns setup, fast +0.073 ns hold (nominal parasitics, first routed top) | `make top-flat`, `runs/top_route_signoff.rst` |
| fabric clock | 10 ns, asynchronous | included in the sign-off slack above; crossings bounded at 8.333 ns | sign-off `slack`, `crossings` |
| scan shift | 25 MHz | included in the sign-off slack (mode `shift`); every chain shifts in simulation | sign-off `slack`, `tests/scan_shift.sh` |
| packet input and output delays | 4.5 ns and 5.0 ns on `fab_clk` | met, counted from the mean clock arrival | sign-off `sdc`, `slack` |
| alarm output delay | 3.3 ns on `core_clk` | met | sign-off `sdc`, `slack` |
| step latency | <= 640 core cycles | 628 | bench `workload` |
| sustained LSTM steps | <= 520 core cycles (512 GEMV cycles) | 512 | bench `workload` |
| starting utilization, partitions | 53% | 52.7% | `make gemv-check-final` |
| outlines | top 1.5:1, partition 1.2:1 | 1.500 (2,948.64 x 1,965.60 um), 1.198 (910.56 x 759.78 um) | floorplan check |
| plain channels between partitions | <= 25 um | 15.12 um | floorplan check |
| routing layers | partition Metal1-Metal5 + TopMetal1 grid, top to TopMetal2 | held | sign-off `routing`, floorplan check |
| static IR drop | 3% per rail, 1.5% per level | partition 0.162%, top 0.113%; sum 0.210% (VDD) and 0.248% (VSS) | sign-off `ir`, `scripts/check_ir_sum.py` |
| lanes | 16 (12 to 16 accepted) | 16; 15 is rejected at elaboration | `tests/check_lanes.sh` |
| identical output traces of both kits | all bench runs | 11 of 11 identical | `tests/compare_traces.sh` |

Size at synthesis (registers kept for the sign-off comparison), from `make ref-synth area-report`:

| kit | level | cells | flip-flops | cell area (um2) | macro area (um2) |
|---|---|---|---|---|---|
| IHP SG13G2 | partition `rcu_gemv` | 9,175 | 1,574 | 153,028 | 345,514 |
| IHP SG13G2 | top, own logic | 25,223 | 6,586 | 505,844 | 602,601 |
| sky130 (reference) | partition `rcu_gemv` | 7,544 | 1,574 | 77,415 | 1,422,692 |
| sky130 (reference) | top, own logic | 21,075 | 6,586 | 238,776 | 1,138,154 |

## RTL freeze

The RTL is frozen at commit `3684721`. Later RTL changes need a reason from a report, a review
or a failing test. The outline figures at freeze:

| level | standard-cell area after scan replacement | macro area | outline |
|---|---|---|---|
| partition | 175,924 um2 | 345,514 um2 (two 512x64, one 512x16) | core 902.88 x 752.22 um at 1.2:1 and 52.7%, die 910.56 x 759.78 um |
| top | 601,748 um2 of its own | 602,601 um2 of state memories, 2,767,319 um2 of partitions | die 2,948.64 x 1,965.60 um at 1.5:1; the hub (1,097.36 um) is set by its routing channels, and the top's cells fill 27.0% of the free core |

## Closed and open

Closed:

- Specification, interface note and design review (`doc/`), with every review case covered by a
  bench run or a layout run, and the kit comparison (`doc/kit_comparison.rst`).
- Bit-exact reference model and the generated bench cases. The bench passes all eleven runs;
  coverage is 99.8% of lines and 99.4% of branches at the top and 100% in the partition; the mutant
  check catches 28 of 30 at both levels.
- The partition from RTL to GDS: SIGNOFF PASS.
- The top from RTL to GDS: SIGNOFF PASS (setup +0.470 ns, hold +0.068 ns, DRC, LVS, antenna, IR drop, crossings, equivalence, gate simulation, levels); flat timing of both levels meets setup and hold in both modes.
- The project's own checks: floorplan and scan targets, scan shift through all 11 chains, the
  four-state reset check, flat timing, the IR drop sum and the kit trace comparison, each seen to
  fail on a broken input.

Open:

- `make signoff` from a clean checkout has not been run end to end in one go; the levels were
  signed off stage by stage from the same scripts.
- Metal fill and the density rules at both levels; the kit's extra DRC rules at the top.
- The mutant score of the partition's own bench alone, which binds at a release, is 83.3% (the
  partition bench that raises it to 93.3% is an extra bench). Two survivors at each level are argued
  unobservable in `runs/` and the closing records.
- Extraction rules are nominal only, so the corner parasitics rest on the sign-off command's scaling
  of 1.12 and 0.88, and the flow's own views and SPEF are nominal.

## Use

The test command, which CI runs, is

    bash tests/ci.sh

It runs the model's tests, the lanes check, the sign-off command's lock, design, bench, coverage
and mutant checks of both levels, the partition and the top through placement with their flow
checks, equivalence of the placed partition with its RTL, the early sign-off runs, the floorplan
checks and the project's own simulation checks, and ends with a passed/failed count. `make signoff`
builds both levels from the RTL to GDS, runs the sign-off command on each and then the own checks
(`tests/signoff_all.sh`). `make ref-synth area-report` gives the sky130 reference synthesis and the
size table, and `bash tests/run_bench.sh` the bench alone. Make `build/` a link to a folder with
room for the layouts before a full run.

## Tools

The project needs the installed sign-off command `signoff`: only its SIGNOFF PASS signs a level
off. Synthesis, place and route, simulation and equivalence run on the installed tools named in
`tools/README.rst`, which also says which tool runs each step. The open tools of the machine do the
rest (pictures, the GDS merge and the checks of the sign-off command). The Python tests use pytest,
which CI installs.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, kit comparison, pictures |
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the technology wrappers |
| `tb/`, `tests/` | testbenches, generated cases (`tests/cases/`), the project's own checks |
| `model/` | reference model and its tests |
| `constraints/` | constraints of both levels and both modes |
| `flow/` | the flow library, one folder of settings per level |
| `scripts/` | kit setup, table generator, floorplan check, IR drop sum, flat timing, size report |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | table of runs, a record of each run that decided something, report excerpts |
| `tools/` | tool-specific scripts and their README |
