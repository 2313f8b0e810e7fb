name,figure,value
rcu_gemv,bench_step_cycles,512
rcu_gemv,bench_step_latency,628
rcu_gemv,cell_area_um2,196946
rcu_gemv,core_area_um2,679164
rcu_gemv,die_area_um2,691825
rcu_gemv,excepted_endpoints,0
rcu_gemv,exceptions,4
rcu_gemv,hold_slack_ns,0.072849
rcu_gemv,period_ns,8.333
rcu_gemv,power_mw,27.06
rcu_gemv,setup_slack_ns,0.941373
rcu_gemv,synth_cells,9175
rcu_gemv,timed_endpoints,6934
rcu_gemv,wire_length_um,527407
