# svr_lane: the lane tile, hardened once and placed LANES times

kind = "block"
kit  = "asap7"

# planned 26,000 cells; ceiling at twice the estimate
cells = 52000

# clk_core at 1.0 GHz, setup uncertainty 3% and hold 8 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# the tile's share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# tile metal is M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"
