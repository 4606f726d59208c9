# ------------------------------------------------------------------
# fulnek_lane.limits.toml
# Lane partition limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 16,000 cells of the lane
cells = 32000

# Static IR drop: the lane's share of 3% per rail
[limits]
ir_drop_pct = 2.0

# Partition signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.62
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Lane outline fixed at RTL freeze: 994.08 x 1553.58 um
[[goal]]
figure = "die_area_um2"
max    = 1544400
