# ==============================================================
# roi_top.limits.toml   top level sign-off limits
# ==============================================================

kind = "block"
kit  = "ihp-sg13g2"

# The specification plans about 12,000 cells at the top, lanes
# excluded. This is a ceiling at twice that, because synthesis
# settings alone move the count by half.
cells = 24000

# The specification allows 2% static drop at 1.25 times the heavier
# of the full-rate and all-bank BIST workloads, which is 1.6% at the
# workload's own current. The top's share is 1.0%, the lane's 0.6%.
[limits]
ir_drop_pct = 1.0

# The top routes up to TopMetal1. TopMetal2 carries power only.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ==============================================================
# Clocks by mode
# ==============================================================

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "bist", "tap"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "bist", "tap"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# ==============================================================
# Port budgets by interface
# ==============================================================

# Links, with the deserializers adjacent
[[timing.port]]
name     = "link*"
modes    = ["func", "capture", "bist", "tap"]
input_ns = [0.1, 3.1]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Downlink, with its PHY across the die
[[timing.port]]
name     = "dl_*"
modes    = ["func", "capture", "bist", "tap"]
input_ns = [0.2, 4.3]
driver   = "sg13g2_buf_4"
load_ff  = 20

# Uplink, with its PHY across the die
[[timing.port]]
name      = "ul_*"
modes     = ["func", "capture", "bist", "tap"]
input_ns  = [0.2, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 20

# TAP, at 40% of the tck period
[[timing.port]]
name      = "tdi"
modes     = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0, 40]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "tms"
modes     = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0, 40]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name       = "tdo"
modes      = ["func", "shift", "capture", "bist", "tap"]
output_pct = [0, 40]
driver     = "sg13g2_buf_2"
load_ff    = 20

# Every other port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ==============================================================
# Throughput
# ==============================================================

# The workload offers one hit per cycle to every lane, with ROI
# windows that keep under a fifth of hits. Every hit is accepted and
# every matching hit reaches the uplink.
[[goal]]
figure = "bench_lane_hits_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_lost_hits"
max    = 0

# ==============================================================
# Outline
# ==============================================================

# Fixed at RTL freeze: a 5:2 die of 6048.00 x 2419.20 um holding
# the four lanes at 52% and the south band, whose logic regions hold
# the top's measured cell area (329,237 um2) at 52%.
[[goal]]
figure = "die_area_um2"
max    = 14632000
