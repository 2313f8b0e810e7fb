include = ["signoff/rcu_gemv_140.limits.toml", "signoff/rcu_gemv_common.toml"]
design = "designs/rcu_gemv_140.json"

# MODES
# The same layout under the grade's limits. The design file differs from the 120 MHz one only in
# core_clk's period, at which the bench runs.
[[mode]]
name = "func"
sdc = ["constraints/rcu_gemv.sdc"]
vars = { RCU_MODE = "func", RCU_GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/rcu_gemv.sdc"]
vars = { RCU_MODE = "shift", RCU_GRADE = "140" }
