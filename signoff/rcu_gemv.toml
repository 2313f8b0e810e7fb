include = "signoff/rcu_gemv.limits.toml"
design = "designs/rcu_gemv.json"

[files]
synth = "build/rcu_gemv/1_synth.v"
def = "build/rcu_gemv/8_eco.def"
gds = "build/rcu_gemv/rcu_gemv.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rcu_gemv.sdc"]
vars = { RCU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rcu_gemv.sdc"]
vars = { RCU_MODE = "shift" }

# PORT BUDGETS
# Every port is registered on both sides. The derivation stands in the constraints.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "*"
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 25

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The top's bench around the partition holds the state memories too.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after a first global placement"
