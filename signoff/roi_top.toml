# ==============================================================
# roi_top.toml    top level sign-off configuration
# ==============================================================

include  = "signoff/roi_top.limits.toml"
design   = "design.json"
patience = 4

[vars]
power_run    = "workload"
# the lane as it is signed off: eco_pins/results, the second ECO round
# with buffers beside far macro pins
lane_results = "eco_pins/results"
# the top as it is signed off: eco/results after the stage that renames nets
top_results  = "eco/results"
# the top's build folder
top_build    = "build/roi_top"

[files]
synth = "$top_build/results/1_2_yosys.v"
odb   = "$top_build/$top_results/6_final.odb"
gds   = "$top_build/$top_results/6_final.gds"

# ==============================================================
# Port budgets beyond the specification's
# ==============================================================

# Scan ports, driven and sampled by the tester on clk at 40% of its period
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 10

# In shift mode the links, downlink and uplink keep the budgets of the other modes
[[timing.port]]
name     = "link*"
modes    = ["shift"]
input_ns = [0.1, 3.1]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name     = "dl_*"
modes    = ["shift"]
input_ns = [0.2, 4.3]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "ul_*"
modes     = ["shift"]
input_ns  = [0.2, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ==============================================================
# Macros
# ==============================================================

# The array model serves both SRAM models and is listed once. Listed under
# both macros, it gave the mutant check's proofs another netlist and a CPU
# limit of 53 s instead of 70 s, and one proof no longer finished.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/models/sram_array_model.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "roi_lane"
lef  = "build/roi_lane/views/roi_lane.lef"
gds  = "build/roi_lane/$lane_results/6_final.gds"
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run", "u_bist.status_done"]
reason = "the BIST_RUN level enters u_bist through a two-flop sync_bit, and the BIST done enters the TAP through another"

[[crossing]]
scheme = "qualified"
from   = ["u_bist.status_pass", "u_bist.status_fail"]
to     = ["u_tap.dr_shift"]
reason = "the TAP captures pass and fail only while the synchronized done is high; rst_n clears done alone, and a new run clears them with done only while BIST_RUN, not BIST_STATUS, is the instruction"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["func", "capture", "bist", "tap"]
reason = "outside shift scan_en is held low, so the chain inputs reach only scan flops' deselected SCD pins; they are timed in shift"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP's asynchronous reset, released with TMS high, where every TAP register's next value is its reset value"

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

# The heavier of the full-rate workload and the all-bank BIST run sets the
# power: -D power_run=bist_traffic gives the BIST run's figure.
[power]
workload = "test=$power_run"
mode     = "func"

# ==============================================================
# Layout decks
# ==============================================================

# The kit's extra rules run at every sign-off of this level: among them are
# the slit rules (Slt.c), which TopMetal2 wider than 30 um breaks, and
# TopMetal2 is drawn at this level alone. With them this level's drc took 39
# minutes (run make-signoff-08). A --release run leaves them out all the
# same, as it does for every design of over 10,000 cells.
[decks]
extra_rules = true

# ==============================================================
# Allowed structures
# ==============================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain moves to another clock branch and at each chain's end"
