# ==============================================================
# roi_lane.toml    lane partition sign-off configuration
# ==============================================================

include = "signoff/roi_lane.limits.toml"
design  = "designs/roi_lane.json"

[files]
synth = "build/roi_lane/results/1_synth.v"
odb   = "build/roi_lane/results/6_final.odb"
gds   = "build/roi_lane/results/6_final.gds"

# ==============================================================
# Macros
# ==============================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/roi_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roi_lane.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/roi_lane.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/roi_lane.sdc"]

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ==============================================================
# Power
# ==============================================================

[power]
workload = "test=workload"
mode     = "func"
