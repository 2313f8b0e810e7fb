name,figure,value
rcu_gemv,bench_step_cycles,512
rcu_gemv,cell_area_um2,196318
rcu_gemv,core_area_um2,679164
rcu_gemv,die_area_um2,691825
rcu_gemv,excepted_endpoints,0
rcu_gemv,exceptions,4
rcu_gemv,hold_slack_ns,0.065446
rcu_gemv,period_ns,8.333
rcu_gemv,power_mw,35.0626
rcu_gemv,setup_slack_ns,1.48411
rcu_gemv,synth_cells,9316
rcu_gemv,timed_endpoints,6930
rcu_gemv,wire_length_um,527877
rcu_gemv_140,bench_step_cycles,512
rcu_gemv_140,cell_area_um2,196318
rcu_gemv_140,core_area_um2,679164
rcu_gemv_140,die_area_um2,691825
rcu_gemv_140,excepted_endpoints,0
rcu_gemv_140,exceptions,4
rcu_gemv_140,hold_slack_ns,0.065446
rcu_gemv_140,period_ns,7.143
rcu_gemv_140,power_mw,40.871
rcu_gemv_140,setup_slack_ns,0.29411
rcu_gemv_140,synth_cells,9316
rcu_gemv_140,timed_endpoints,6930
rcu_gemv_140,wire_length_um,527877
rcu_top,bench_step_cycles,512
rcu_top,bench_step_latency,628
rcu_top,cell_area_um2,713103
rcu_top,core_area_um2,4.88137e+06
rcu_top,die_area_um2,4.97964e+06
rcu_top,excepted_endpoints,1818
rcu_top,exceptions,20
rcu_top,hold_slack_ns,0.129558
rcu_top,max_delays_ns,8.333
rcu_top,period_ns,8.333
rcu_top,power_mw,162.837
rcu_top,setup_slack_ns,1.75083
rcu_top,synth_cells,25551
rcu_top,timed_endpoints,29270
rcu_top,wire_length_um,2.79735e+06
rcu_top_140,bench_step_cycles,512
rcu_top_140,bench_step_latency,630
rcu_top_140,cell_area_um2,713103
rcu_top_140,core_area_um2,4.88137e+06
rcu_top_140,die_area_um2,4.97964e+06
rcu_top_140,excepted_endpoints,1818
rcu_top_140,exceptions,20
rcu_top_140,hold_slack_ns,0.129558
rcu_top_140,max_delays_ns,7.143
rcu_top_140,period_ns,7.143
rcu_top_140,power_mw,189.134
rcu_top_140,setup_slack_ns,0.56083
rcu_top_140,synth_cells,25551
rcu_top_140,timed_endpoints,29270
rcu_top_140,wire_length_um,2.79735e+06
rcu_top_140_idle,bench_step_cycles,512
rcu_top_140_idle,bench_step_latency,630
rcu_top_140_idle,cell_area_um2,713103
rcu_top_140_idle,core_area_um2,4.88137e+06
rcu_top_140_idle,die_area_um2,4.97964e+06
rcu_top_140_idle,excepted_endpoints,1818
rcu_top_140_idle,exceptions,20
rcu_top_140_idle,hold_slack_ns,0.129558
rcu_top_140_idle,max_delays_ns,7.143
rcu_top_140_idle,period_ns,7.143
rcu_top_140_idle,power_mw,7.57904
rcu_top_140_idle,setup_slack_ns,0.56083
rcu_top_140_idle,synth_cells,25551
rcu_top_140_idle,timed_endpoints,29270
rcu_top_140_idle,wire_length_um,2.79735e+06
rcu_top_idle,bench_step_cycles,512
rcu_top_idle,bench_step_latency,628
rcu_top_idle,cell_area_um2,713103
rcu_top_idle,core_area_um2,4.88137e+06
rcu_top_idle,die_area_um2,4.97964e+06
rcu_top_idle,excepted_endpoints,1818
rcu_top_idle,exceptions,20
rcu_top_idle,hold_slack_ns,0.129558
rcu_top_idle,max_delays_ns,8.333
rcu_top_idle,period_ns,8.333
rcu_top_idle,power_mw,6.65696
rcu_top_idle,setup_slack_ns,1.75083
rcu_top_idle,synth_cells,25551
rcu_top_idle,timed_endpoints,29270
rcu_top_idle,wire_length_um,2.79735e+06
rcu_top_metal,bench_step_cycles,512
rcu_top_metal,bench_step_latency,628
rcu_top_metal,cell_area_um2,718909
rcu_top_metal,core_area_um2,4.88137e+06
rcu_top_metal,die_area_um2,4.97964e+06
rcu_top_metal,excepted_endpoints,1760
rcu_top_metal,exceptions,20
rcu_top_metal,hold_slack_ns,0.128752
rcu_top_metal,max_delays_ns,8.333
rcu_top_metal,period_ns,8.333
rcu_top_metal,power_mw,170.158
rcu_top_metal,setup_slack_ns,0.581642
rcu_top_metal,synth_cells,25291
rcu_top_metal,timed_endpoints,29134
rcu_top_metal,wire_length_um,2.7874e+06
