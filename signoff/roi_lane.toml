# ==============================================================
# roi_lane.toml    lane partition sign-off configuration
# ==============================================================

include = "signoff/roi_lane.limits.toml"
design  = "designs/roi_lane.json"

[vars]
power_run    = "workload"
lane_results = "eco_pins/results"

[files]
synth = "build/roi_lane/results/1_2_yosys.v"
odb   = "build/roi_lane/$lane_results/6_final.odb"
gds   = "build/roi_lane/$lane_results/6_final.gds"

# ==============================================================
# Port budgets of the partition
# ==============================================================

# Links pass the top's port buffers: the top's 3.1 ns plus 0.4 ns
[[timing.port]]
name     = "link_*"
modes    = ["func", "shift", "capture", "bist"]
input_ns = [0.1, 3.5]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Each chain ends in a lockup latch that opens on the falling edge
[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Every other port is registered on both sides of the lane boundary
[[timing.port]]
name      = "*"
input_ns  = [0.2, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ==============================================================
# Macros
# ==============================================================

# The array model serves both SRAM models and is listed once. Listed under
# both macros, it gave the mutant check's proofs another netlist and a CPU
# limit of 53 s instead of 70 s, and one proof no longer finished.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/models/sram_array_model.sv"]

# the top's frame buffer, for the bench that tests the lane where it stands
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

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

# The heavier of the full-rate workload and the all-bank BIST run sets the
# power: -D power_run=bist_traffic gives the BIST run's figure.
[power]
workload = "test=$power_run"
mode     = "func"

# ==============================================================
# Layout decks
# ==============================================================

# The kit's extra rules run at every sign-off of this level; a --release run
# leaves them out all the same, as it does for every design of over 10,000
# cells.
[decks]
extra_rules = true

# ==============================================================
# Allowed structures
# ==============================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain moves to another clock branch and at each chain's end"

[[allow]]
what   = "constant_output"
names  = ["out_data[40]", "out_data[41]", "out_data[42]", "out_data[43]", "out_data[44]"]
reason = "the five reserved bits of a frame hit word, which the frame format fixes at zero"
