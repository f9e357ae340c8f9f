# ==============================================================
# roi_lane.limits.toml   lane partition sign-off limits
# ==============================================================

kind = "block"
kit  = "ihp-sg13g2"

# The specification plans about 18,000 cells per lane. This is a
# ceiling at twice that, because synthesis settings alone move the
# count by half.
cells = 36000

# The specification allows 2% static drop at 1.25 times the heavier
# of the full-rate and all-bank BIST workloads, which is 1.6% at the
# workload's own current. The lane's share is 0.6%, the top's 1.0%.
[limits]
ir_drop_pct = 0.6

# Lanes route Metal1 to Metal5, with their grid on Metal5 and TopMetal1.
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ==============================================================
# Clocks by mode
# ==============================================================

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ==============================================================
# Outline
# ==============================================================

# Fixed at RTL freeze: the lane's measured cell area at floorplan
# (832,837 um2, every flop at its scan twin's size) over 52% of the
# placeable area, in an outline of 1473.12 x 2007.18 um.
[[goal]]
figure = "die_area_um2"
max    = 2957000
