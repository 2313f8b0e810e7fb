include = ["signoff/rcu_gemv.limits.toml", "signoff/rcu_gemv_common.toml"]
design = "designs/rcu_gemv.json"

# MODES
# The layout is built at the 140 MHz grade and signed off here at the specification's 120 MHz.
[[mode]]
name = "func"
sdc = ["constraints/rcu_gemv.sdc"]
vars = { RCU_MODE = "func", RCU_GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/rcu_gemv.sdc"]
vars = { RCU_MODE = "shift", RCU_GRADE = "120" }
