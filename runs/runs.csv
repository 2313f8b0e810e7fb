run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
gemv_band_straps,rcu_gemv,pdn (failed),,,,,,,gemv_band_straps.rst
gemv_place_kit_lef,rcu_gemv,place,0.728,0.000,-0.628,,,187711,gemv_kit_lef.rst
gemv_place_port_buffers,rcu_gemv,place,0.646,0.000,-0.548,,,,gemv_place_first.rst
gemv_place_first,rcu_gemv,place,0.645,0.000,-0.544,,,187756,gemv_place_first.rst
gemv_flow_checks,rcu_gemv,floorplan pdn equiv (failed as intended),,,,,,,gemv_flow_checks.rst
top_floorplan_input_delays,rcu_top,floorplan (failed),,,,,,,top_place_first.rst
top_place_mixed_chains,rcu_top,place,-0.965,-82.302,-0.641,0.0995,,,top_place_first.rst
top_place_first,rcu_top,place,0.123,0.000,-0.671,0.0990,,634292,top_place_first.rst
top_place_chain_end,rcu_top,place,0.274,0.000,-0.676,0.0991,,634494,top_place_first.rst
top_place_routed_views,rcu_top,place,0.495,0.000,-0.664,0.0985,,635015,top_place_first.rst
gemv_route_first,rcu_gemv,signoff (failed: structure mutants record),0.911,0.000,0.085,0,0,197599,gemv_route_signoff.rst
gemv_route_gate_check,rcu_gemv,route and gds (failed as intended),,,,,,,gemv_route_signoff.rst
gemv_route_diodes,rcu_gemv,signoff (open: mutants),0.903,0.000,0.083,0,0,198269,gemv_route_signoff.rst
gemv_route_tree,rcu_gemv,signoff (open: mutants),0.941,0.000,0.073,0,0,196946,gemv_route_signoff.rst
gemv_signoff_pass,rcu_gemv,signoff (pass),0.941,0.000,0.073,0,0,196946,gemv_route_signoff.rst
top_route_first,rcu_top,route (failed: global route congestion),0.374,0.000,0.100,1063 wires on 742 tracks,,,top_route_signoff.rst
top_route_wide_hub,rcu_top,signoff (failed: drc record),0.134,0.000,0.072,0,18,701422,top_route_signoff.rst
top_route_tm2_straps,rcu_top,signoff (failed: record),0.470,0.000,0.068,0,0,705983,top_route_signoff.rst
top_signoff_recorded,rcu_top,signoff (failed: record on its stale pending row),0.470,0.000,0.068,0,0,705983,top_route_signoff.rst
top_signoff_pass,rcu_top,signoff (pass),0.470,0.000,0.068,0,0,705983,top_route_signoff.rst
clean_signoff,rcu_gemv,signoff (pass; clean make signoff at 8977162),0.941,0.000,0.073,0,0,196946,clean_signoff.rst
clean_signoff,rcu_top,signoff (pass; clean make signoff at 8977162),0.470,0.000,0.068,0,0,705983,clean_signoff.rst
clean_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_signoff.rst
clean_release,rcu_top,release (pass),0.470,0.000,0.068,0,0,705983,clean_signoff.rst
trial_x2_views,rcu_top,signoff slack (pass; derated views on scaled wires),0.121,0.000,0.061,0,,,clean_1_0_1.rst
trial_x3_threads8,rcu_top,signoff (pass but record; flat func setup -0.049),0.121,0.000,0.061,0,0,703771,clean_1_0_1.rst
trial_x4_setup_margin,rcu_top,signoff slack (electrical fail: 302.8 fF over 300),0.204,0.000,0.069,0,,,clean_1_0_1.rst
trial_x5_slew_limit,rcu_top,eco (flow: reset bound missed by buffer chains),-0.989,-2.390,0.071,,,,clean_1_0_1.rst
trial_x6_limit_margin,rcu_top,signoff slack (pass; flat func setup -0.078),0.213,0.000,0.069,0,,,clean_1_0_1.rst
clean_1_0_1,rcu_gemv,signoff (pass; clean make signoff at f777bde),0.941,0.000,0.073,0,0,196946,clean_1_0_1.rst
clean_1_0_1,rcu_top,signoff (pass; clean make signoff at f777bde),0.420,0.000,0.129,0,0,706790,clean_1_0_1.rst
clean_1_0_1_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_0_1.rst
clean_1_0_1_release,rcu_top,release (pass),0.420,0.000,0.129,0,0,706790,clean_1_0_1.rst
t1_turned_memories,rcu_top,signoff (pass but record; die 4.98 mm2; worst hub cut 63.2%),0.659,0.000,0.133,0,0,698733,top_turned_memories.rst
extra_drc_1_1,rcu_top,drc with the kit's extra rules (pass; 862 rules; same GDS as clean_1_1),,,,,0,,clean_1_1.rst
clean_1_1,rcu_gemv,signoff (pass; clean make signoff at 82b1a1f; equal to release 1.0.1),0.941,0.000,0.073,0,0,196946,clean_1_1.rst
clean_1_1,rcu_top,signoff (pass; clean make signoff at 82b1a1f; die 4.98 mm2),0.659,0.000,0.133,0,0,698733,clean_1_1.rst
clean_1_1_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_1.rst
clean_1_1_release,rcu_top,release (pass),0.659,0.000,0.133,0,0,698733,clean_1_1.rst
ci_early_views_1_1,rcu_top,route (trial on CI's early views; worst hub cut 73.6%; 0 violations),0.661,0.000,0.100,0,0,,clean_1_1.rst
clean_1_2,rcu_gemv,signoff (pass; clean make signoff at f735571; equal to release 1.0.1),0.941,0.000,0.073,0,0,196946,clean_1_2.rst
clean_1_2,rcu_top,signoff (pass; release 1.1's top on the locked bench; equal to release 1.1),0.659,0.000,0.133,0,0,698733,clean_1_2.rst
clean_1_2,rcu_top_eco,signoff (pass; bad-command alarm ECO; 4 cells added; 0 moved; 11 nets rerouted),0.659,0.000,0.133,0,0,698767,clean_1_2.rst
clean_1_2_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_2.rst
clean_1_2_release,rcu_top,release (pass),0.659,0.000,0.133,0,0,698733,clean_1_2.rst
clean_1_2_release,rcu_top_eco,release (pass),0.659,0.000,0.133,0,0,698767,clean_1_2.rst
clean_1_3,rcu_gemv,signoff (pass; equal to release 1.0.1 by checksum),0.941,0.000,0.073,0,0,196946,clean_1_3.rst
clean_1_3,rcu_top,signoff (pass; merged alarm; 47 spare clusters; new layout),0.582,0.000,0.129,0,0,718909,clean_1_3.rst
clean_1_3_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_3.rst
clean_1_3_release,rcu_top,release (pass),0.582,0.000,0.129,0,0,718909,clean_1_3.rst
clean_1_4,rcu_gemv,signoff (pass; equal to release 1.0.1 by checksum),0.941,0.000,0.073,0,0,196946,clean_1_4.rst
clean_1_4,rcu_top,signoff (pass; equal to release 1.3 by checksum),0.582,0.000,0.129,0,0,718909,clean_1_4.rst
clean_1_4,rcu_top_metal,signoff (pass; metal-only fix; 7 spare gates; 22 nets rerouted),0.582,0.000,0.129,0,0,718909,clean_1_4.rst
clean_1_4_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_4.rst
clean_1_4_release,rcu_top,release (pass),0.582,0.000,0.129,0,0,718909,clean_1_4.rst
clean_1_4_release,rcu_top_metal,release (pass),0.582,0.000,0.129,0,0,718909,clean_1_4.rst
stitch_first,rcu_top,eco (flat pass; stitch 240.1 mm; worst hub cut 59.7%),0.528,0.000,0.130,0,0,,top_balanced_chains.rst
stitch_timing_places,rcu_top,eco (flat pass; stitch 210.8 mm; worst hub cut 58.8%),0.736,0.000,0.128,0,0,,top_balanced_chains.rst
dev_1_5a,rcu_top,signoff (pass; 34 of 37 own checks: trial without the partition layout; hand-off views 65 and 169 ps kinder at scan_in[8] and [9]),,,,0,0,,dev_1_5.rst
dev_1_5b,rcu_top,signoff (pass; 36 of 37 own checks: routed hub line 70.1%),0.538,0.000,0.062,0,0,731791,dev_1_5.rst
dev_1_5_strips,rcu_top,eco (five-row strips; hub line 60.4% placed and 66.4% routed),0.480,0.000,0.136,0,0,,dev_1_5.rst
clean_1_5a,rcu_top,signoff (pass; 35 of 37 own checks: hand-off views 61 ps kinder at scan_in[10]; stopped before release),0.419,0.000,0.097,0,0,,dev_1_5.rst
dev_1_5c,rcu_top,eco (scan repeaters; LEF cut resistance in the top's extraction; hand-off check passed),0.467,0.000,0.102,0,0,,dev_1_5.rst
clean_1_5,rcu_gemv,signoff (pass; equal to release 1.0.1 by checksum),0.941,0.000,0.073,0,0,196946,clean_1_5.rst
clean_1_5,rcu_top,signoff (pass; 36 of 37 own checks: spare-pin trial 563 of 564),0.467,0.000,0.102,0,0,724372,clean_1_5.rst
clean_1_5_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_5.rst
clean_1_5_release,rcu_top,release (pass),0.467,0.000,0.102,0,0,724372,clean_1_5.rst
clean_1_5b,rcu_gemv,signoff (pass; equal to release 1.0.1 by checksum),0.941,0.000,0.073,0,0,196946,dev_1_5.rst
clean_1_5b,rcu_top,signoff (pass; 36 of 37 own checks: hub 75.0% on the routed top; stopped in release),0.310,0.000,0.112,0,0,734335,dev_1_5.rst
clean_1_5c,rcu_gemv,signoff (pass; equal to release 1.0.1 by checksum),0.941,0.000,0.073,0,0,196946,clean_1_5c.rst
clean_1_5c,rcu_top,signoff (pass; 37 of 37 own checks),0.713,0.000,0.073,0,0,729841,clean_1_5c.rst
clean_1_5c_release,rcu_gemv,release (pass),0.941,0.000,0.073,0,0,196946,clean_1_5c.rst
clean_1_5c_release,rcu_top,release (pass),0.713,0.000,0.073,0,0,729841,clean_1_5c.rst
trial_1_6_place,rcu_gemv,place (7.143 ns; ideal clocks),-0.234,-25.554,,,,,trial_1_6.rst
trial_1_6_place,rcu_top,place (7.143 ns; ideal clocks; early partition views),-0.344,-43.205,,,,,trial_1_6.rst
clean_1_6,rcu_gemv,signoff 120 MHz (pass; 41 of 41 own checks),1.434,0.000,0.034,0,0,194832,clean_1_6.rst
clean_1_6,rcu_gemv,signoff 140 MHz (pass),0.244,0.000,0.034,0,0,194832,clean_1_6.rst
clean_1_6,rcu_top,signoff 120 MHz (pass),1.699,0.000,0.139,0,0,712702,clean_1_6.rst
clean_1_6,rcu_top,signoff 140 MHz (pass),0.509,0.000,0.139,0,0,712702,clean_1_6.rst
clean_1_6_release,rcu_gemv,release 120 MHz (pass),1.434,0.000,0.034,0,0,194832,clean_1_6.rst
clean_1_6_release,rcu_gemv,release 140 MHz (pass),0.244,0.000,0.034,0,0,194832,clean_1_6.rst
clean_1_6_release,rcu_top,release 120 MHz (pass),1.699,0.000,0.139,0,0,712702,clean_1_6.rst
clean_1_6_release,rcu_top,release 140 MHz (pass),0.509,0.000,0.139,0,0,712702,clean_1_6.rst
trial_1_7_baseline,rcu_top,idle power on release 1.6 (goal failed: 19.83 / 22.94 mW),1.699,0.000,0.139,0,0,712702,trial_1_7.rst
trial_1_7_route1,rcu_top,route (failed: 39 violations at spare guards),,,,,39,,trial_1_7.rst
trial_1_7_dev,rcu_top,signoff 140 MHz (pass; 47 of 48 own checks),,0.000,,0,0,,trial_1_7.rst
clean_1_7a,rcu_top,signoff 120 MHz (fail: gatesim from seed 2),1.513,0.000,0.138,0,0,711380,clean_1_7.rst
clean_1_7b,rcu_top,signoff 140 MHz (pass; spare trial failed),0.399,0.000,0.126,0,0,707017,clean_1_7.rst
clean_1_7,rcu_gemv,signoff 120 MHz (pass; 48 of 48 own checks),1.434,0.000,0.034,0,0,194832,clean_1_7.rst
clean_1_7,rcu_gemv,signoff 140 MHz (pass),0.244,0.000,0.034,0,0,194832,clean_1_7.rst
clean_1_7,rcu_top,signoff 120 MHz (pass),1.679,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7,rcu_top,signoff 140 MHz (pass),0.489,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7,rcu_top,signoff idle 120 MHz (pass; 6.84 mW),1.679,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7,rcu_top,signoff idle 140 MHz (pass; 7.80 mW),0.489,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7_release,rcu_gemv,release 120 MHz (pass),1.434,0.000,0.034,0,0,194832,clean_1_7.rst
clean_1_7_release,rcu_gemv,release 140 MHz (pass),0.244,0.000,0.034,0,0,194832,clean_1_7.rst
clean_1_7_release,rcu_top,release 120 MHz (pass),1.679,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7_release,rcu_top,release 140 MHz (pass),0.489,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7_release,rcu_top,release idle 120 MHz (pass),1.679,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7_release,rcu_top,release idle 140 MHz (pass),0.489,0.000,0.132,0,0,712254,clean_1_7.rst
clean_1_7_1a,rcu_gemv,signoff 120 MHz (fail: fanout 9 at the clock root; run stopped),1.485,0.000,,0,0,197030,clean_1_7_1.rst
clean_1_7_1,rcu_gemv,signoff 120 MHz (pass; 50 of 50 own checks),1.484,0.000,0.065,0,0,196318,clean_1_7_1.rst
clean_1_7_1,rcu_gemv,signoff 140 MHz (pass),0.294,0.000,0.065,0,0,196318,clean_1_7_1.rst
clean_1_7_1,rcu_top,signoff 120 MHz (pass),1.751,0.000,0.130,0,0,713103,clean_1_7_1.rst
clean_1_7_1,rcu_top,signoff 140 MHz (pass),0.561,0.000,0.130,0,0,713103,clean_1_7_1.rst
clean_1_7_1,rcu_top,signoff idle 120 MHz (pass; 6.66 mW),1.751,0.000,0.130,0,0,713103,clean_1_7_1.rst
clean_1_7_1,rcu_top,signoff idle 140 MHz (pass; 7.58 mW),0.561,0.000,0.130,0,0,713103,clean_1_7_1.rst
