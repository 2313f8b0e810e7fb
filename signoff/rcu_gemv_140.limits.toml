# GEMV partition (four hardened copies), IHP SG13G2, 140 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"           # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # partition grid up to TopMetal1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.143              # 140 MHz grade at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.25]  # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"
max = 691830                   # outline at RTL freeze: core 902.88 x 752.22 um at 1.2:1 and 53% utilization
