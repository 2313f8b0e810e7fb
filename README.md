# Solsona-RCU recurrent cell unit

The recurrent cell unit runs one LSTM or GRU timestep of a radar track per step command, with 64
hidden units, 64 INT8 inputs and state for 32 resident tracks. Commands and results travel as
packets on two 64-bit valid/ready streams. The gate GEMV runs in four hardened partitions of 16
INT8 MAC lanes, each with a checksum lane that predicts the exact sum of its row outputs, and every
nonlinearity has an 8-bit table shadow. A step commits its state only when every check passes, and
otherwise raises the safety alarm. The unit is built for IHP SG13G2 at 120 MHz, and the same RTL is
synthesized for sky130 as the reference.

![Placed top level: four partitions around the hub with the state memories, keep-out at the northeast corner](doc/rcu_top_placed.png)

**Status: not signed off.** Both levels are placed at the full size; the partition is being taken
through routing. RTL freeze has not been declared.

## Targets and measured results

Figures come from commit `221e3cc` and the runs named in `runs/runs.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 8.333 ns, setup slack >= 0 | partition +0.645 ns, top +0.495 ns at placement, ideal clocks, 5% OCV, 250 ps uncertainty | `gemv_place_first`, `top_place_routed_views` |
| hold, fast corner | slack >= 0, 50 ps uncertainty | not measured yet (clock trees are the next stage) | |
| fabric clock | 10 ns, asynchronous | top +2.674 ns on `fab_clk` paths at placement | `top_place_routed_views` |
| scan shift | 25 MHz | constrained, not yet timed after the clock tree | |
| packet input and output delays | 4.5 ns and 5.0 ns on `fab_clk` | inside the placement figures above | |
| alarm output delay | 3.3 ns on `core_clk` | inside the placement figures above | |
| step latency | <= 640 core cycles | 628 | bench `workload` |
| sustained LSTM steps | <= 520 core cycles (512 GEMV cycles) | 512 | bench `workload` |
| starting utilization, partitions | 53% | 52.7% | `gemv_place_first` |
| outlines | top 1.5:1, partition 1.2:1 | 1.500 (2,733.12 x 1,821.96 um), 1.198 (910.56 x 759.78 um) | `top_place_first`, `gemv_place_first` |
| plain channels between partitions | <= 25 um | 15.12 um | `top_place_first` |
| routing layers | partition Metal1-Metal5 + TopMetal1 grid, top to TopMetal2 | held by the floorplan check at placement | `make gemv-check top-check` |
| static IR drop | 3% per rail, 1.5% per level | not measured yet | |
| lanes | 16 (12 to 16 accepted) | 16; 15 is rejected at elaboration | `tests/check_lanes.sh` |

Size at the first synthesis (registers kept for the sign-off comparison):

| kit | level | cells | flip-flops | cell area (um2) | macro area (um2) |
|---|---|---|---|---|---|
| IHP SG13G2 | partition `rcu_gemv` | 9,175 | 1,574 | 153,028 | 345,514 |
| IHP SG13G2 | top, own logic | 25,149 | 6,518 | 500,619 | 602,601 |
| sky130 (reference) | partition `rcu_gemv` | 7,544 | 1,574 | 77,415 | 1,422,692 |
| sky130 (reference) | top, own logic | 20,768 | 6,518 | 237,533 | 1,138,154 |

## Closed and open

Closed:

- Specification, interface note and design review (`doc/`), with every review case covered by a
  bench run or a layout run.
- Bit-exact reference model and the generated bench cases. The bench passes all ten runs in the
  simulator and in the sign-off command's bench check.
- Partition and top through placement on designed floorplans at 120 MHz, with scan flip-flops and
  stitched chains. The placed partition netlist is proved equal to its RTL, and both levels pass the
  sign-off command's early run and the project's floorplan check.

Open:

- The mutant check catches 25 of 30 mutants over all modules, one short of 85%. The survivors are
  being answered with better tests.
- Clock trees, routing, GDS, hand-off views and full sign-off runs at both levels.
- The scan shift simulation through every chain, the four-state reset check, flat timing across the
  hierarchy, the IR drop of both levels together, and the comparison of the sky130 and IHP output
  traces.

## Use

The test command, which CI runs, is

    bash tests/ci.sh

It runs the model's tests, the lanes check, the sign-off command's lock, design, bench and mutant
checks, the partition and the top through placement with their checks, equivalence of the placed
partition with its RTL, the early sign-off runs and the floorplan checks, and ends with a
passed/failed count. `make` builds the partition's hand-off views, `make ref-synth area-report` the
sky130 reference synthesis and the size table, and `bash tests/run_bench.sh` the bench alone.

## Tools

The project needs the installed sign-off command `signoff`: only its SIGNOFF PASS signs a level
off. Synthesis, place and route, simulation and equivalence run on the installed tools named in
`tools/README.rst`, which also says which tool runs each step. The open tools of the machine do the
rest (pictures, the GDS merge and the checks of the sign-off command).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review, pictures |
| `rtl/` | RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the technology wrappers |
| `tb/`, `tests/` | testbench, generated cases (`tests/cases/`), the project's own checks |
| `model/` | reference model and its tests |
| `constraints/` | constraints of both levels and both modes |
| `flow/` | the flow library, one folder of settings per level |
| `scripts/` | kit setup, table generator, floorplan check, size report |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts and their README |
