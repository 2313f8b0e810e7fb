# The supply's feed points and the partition's power for the IR drop check are generated from the
# layout and the partition's run at the same grade (scripts/supply_sources.py). The partition's
# power is named there because the IR check drew no current into the partitions by default.
include = ["signoff/rcu_top_140.limits.toml", "signoff/rcu_top_140_supply.toml", "signoff/rcu_top_common.toml"]
design = "designs/rcu_top_140.json"
patience = 3

# The partition's views come from its routed build. An early run may point them at the views that
# the top's flow writes from the placed partition: -D gemv_views=build/rcu_top/views
[vars]
gemv_views = "build/rcu_gemv/views"
gemv_run = "build/signoff/rcu_gemv_140"

# GRADE
# The same layout under the grade's limits, which hold release 1.1's die goal. The design file
# differs from the 120 MHz one only in core_clk's period, at which the bench runs.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rcu_top.sdc"]
vars = { RCU_MODE = "func", RCU_GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/rcu_top.sdc"]
vars = { RCU_MODE = "shift", RCU_GRADE = "140" }
