# The supply's feed points and the partition's power for the IR drop check are generated from the
# layout and the partition's run at the same grade (scripts/supply_sources.py). The partition's
# power is named there because the IR check drew no current into the partitions by default.
include = ["signoff/rcu_top.limits.toml", "signoff/rcu_top_supply.toml", "signoff/rcu_top_common.toml"]
design = "design.json"
patience = 3

# The partition's views come from its routed build. An early run may point them at the views that
# the top's flow writes from the placed partition: -D gemv_views=build/rcu_top/views
[vars]
gemv_views = "build/rcu_gemv/views"
gemv_run = "build/signoff/rcu_gemv"

# OUTLINE
# Release 1.1 recovers area at the top: the specification's outline is 2,733.12 x 1,821.96 um.
# The layout is built at the 140 MHz grade and signed off here at the specification's 120 MHz.
[[goal]]
figure = "die_area_um2"
max = 5000000

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rcu_top.sdc"]
vars = { RCU_MODE = "func", RCU_GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/rcu_top.sdc"]
vars = { RCU_MODE = "shift", RCU_GRADE = "120" }
