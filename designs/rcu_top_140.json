{
  "top": "rcu_top",
  "files": [
    "rtl/rcu_pkg.sv",
    "rtl/rcu_tables_pkg.sv",
    "rtl/ihp/rcu_clock_gate.sv",
    "rtl/ihp/rcu_sram_checksum.sv",
    "rtl/ihp/rcu_sram_state.sv",
    "rtl/ihp/rcu_sram_weight.sv",
    "rtl/ihp/rcu_sync.sv",
    "rtl/rcu_cell_update.sv",
    "rtl/rcu_checksum_lane.sv",
    "rtl/rcu_commit.sv",
    "rtl/rcu_config.sv",
    "rtl/rcu_decoder.sv",
    "rtl/rcu_drain_rx.sv",
    "rtl/rcu_encoder.sv",
    "rtl/rcu_fifo_in.sv",
    "rtl/rcu_fifo_out.sv",
    "rtl/rcu_fifo_read_ctrl.sv",
    "rtl/rcu_fifo_store.sv",
    "rtl/rcu_fifo_write_ctrl.sv",
    "rtl/rcu_gemv.sv",
    "rtl/rcu_mac_lane.sv",
    "rtl/rcu_nl_lane.sv",
    "rtl/rcu_reset_ctrl.sv",
    "rtl/rcu_sequencer.sv",
    "rtl/rcu_state_mem.sv",
    "rtl/rcu_top.sv",
    "rtl/rcu_top_port.sv",
    "rtl/rcu_vector_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcu_tb",
    "files": [
      "tb/rcu_port_monitor.sv",
      "tb/rcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gru",
      "+test=loads_between",
      "+test=checks",
      "+test=backpressure",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=scan_mode",
      "+test=bad_command"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rcu_gemv"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rcu_top/setup.tcl",
    "sdc": [
      "constraints/rcu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_step_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
