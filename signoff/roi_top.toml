# ==============================================================
# roi_top.toml    top level sign-off configuration
# ==============================================================

include  = "signoff/roi_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/roi_top/results/1_2_yosys.v"
odb   = "build/roi_top/results/6_final.odb"
gds   = "build/roi_top/results/6_final.gds"

# ==============================================================
# Macros
# ==============================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "roi_lane"
lef  = "build/roi_lane/views/roi_lane.lef"
gds  = "build/roi_lane/results/6_final.gds"
lib  = { slow = "build/roi_lane/views/roi_lane_slow.lib", typical = "build/roi_lane/views/roi_lane_typ.lib", fast = "build/roi_lane/views/roi_lane_fast.lib" }

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["constraints/roi_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/roi_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/roi_top.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/roi_top.sdc"]

[[mode]]
name = "tap"
sdc  = ["constraints/roi_top.sdc"]

# ==============================================================
# Clock-domain crossings
# ==============================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist", "tap"]
reason = "the chip's reset pin, synchronized once at the top"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in scan modes the reset synchronizer is part of a chain and the tester drives rst_n high"

[[crossing]]
scheme = "static"
from   = ["u_tap.*test_mode*"]
reason = "SCAN_MODE is loaded while clk is stopped and stays until another instruction"

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ==============================================================
# Power
# ==============================================================

[power]
workload = "test=workload"
mode     = "func"
