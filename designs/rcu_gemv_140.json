{
  "top": "rcu_gemv",
  "files": [
    "rtl/rcu_pkg.sv",
    "rtl/ihp/rcu_clock_gate.sv",
    "rtl/ihp/rcu_sram_weight.sv",
    "rtl/ihp/rcu_sram_checksum.sv",
    "rtl/rcu_mac_lane.sv",
    "rtl/rcu_checksum_lane.sv",
    "rtl/rcu_gemv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.143,
      "target_ns": 7.143
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcu_gemv_tb",
    "files": [
      "tb/rcu_gemv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=loads",
      "+test=reset_block",
      "+test=reset_stopped"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rcu_gemv/setup.tcl",
    "sdc": [
      "constraints/rcu_gemv.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
