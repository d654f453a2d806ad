# moosomin_svr_eco1: the block after the decision-enable ECO, with the block's own limits

kind = "block"
kit  = "asap7"

# the top's own logic, planned 14,000 cells; ceiling at twice the estimate
cells = 28000

# functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# samples from the front end
[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# decisions to the FEC
[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# register port, half of the clk_reg period each way
[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# each SRAM counts 4 mW
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 4.0

# one symbol per lane per cycle, from the testbench's sustained workload
[[goal]]
figure = "bench_lane_symbols_per_cycle"
min    = 1.0
