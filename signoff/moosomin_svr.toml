# ============================================================================
# moosomin_svr.toml  Sign-off configuration of the block
# ============================================================================

include = ["signoff/moosomin_svr.limits.toml", "signoff/moosomin_svr.bumps.toml"]
design  = "design.json"

# Tile views: the routed tile's by default, the placed tile's in the tests.
# The block's build folder is the make flow's default; -D top_build=... names another.
[vars]
lane_views = "build/svr_lane/views"
top_build  = "build/moosomin_svr"
views      = "build/views"

[files]
synth = "$top_build/synth.v"
odb   = "$top_build/final.odb"
gds   = "$top_build/final.gds"

# Register read with a core reset between the core-side acknowledge and reg_ack
[[extra_bench]]
top      = "svr_read_reset_tb"
files    = ["tb/svr_tb_pkg.sv", "tb/svr_read_reset_tb.sv"]
plusargs = ["+seed=1"]

# Read data held through writes and register resets, and capture starts after a capture ends or in a core reset
[[extra_bench]]
top      = "svr_rdata_capture_tb"
files    = ["tb/svr_tb_pkg.sv", "tb/svr_rdata_capture_tb.sv"]
plusargs = ["+test=rdata", "+test=capture_end", "+test=capture_reset"]

# Model comparison over the DEC_EN write windows of the cases, by a wrapper
# around the testbench, since the design check rejects a bind in the bench.
# Here the two cases that hold both kinds of window; make -C tests/ctrl
# flag_check runs all eight.
[[extra_bench]]
top      = "svr_tb_flag_check"
files    = ["tb/svr_tb_pkg.sv", "tb/svr_tb.sv", "tb/svr_tb_flag_check.sv"]
plusargs = ["+case=smoke +cycles=2000", "+case=reset_mid +cycles=8000"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/moosomin_svr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/moosomin_svr_shift.sdc"]

# Corners
[[corner]]
name = "SS"
role = "slow"
rc   = "max"

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"

# Port budgets in shift mode, as in functional mode
[[timing.port]]
name     = "rx_*"
modes    = ["shift"]
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = "reg_*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Test ports: static in functional mode, 20% of the period each way in shift mode
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.25]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.25]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.25]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"

# Clocks and resets
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# Power on the sustained workload, release 1.1's 156.9 mW less 10%
# (Design Specification, section 13)
[[goal]]
figure = "power_mw"
max    = 141.2

# SRAMs of the kit, with the simulation models of the testbench
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Lane tile, hardened once and placed sixteen times, with its own sign-off run on the same GDS
[[macro]]
name   = "svr_lane"
lef    = "$lane_views/svr_lane.lef"
gds    = "build/svr_lane/final.gds"
lib    = { slow = "$lane_views/svr_lane_ss.lib", typical = "$lane_views/svr_lane_tt.lib", fast = "$lane_views/svr_lane_ff.lib" }
report = "build/signoff/svr_lane/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the controller's scan flops replace its flops at the floorplan and are chained by location after global placement, and the RTL ties its chains' outputs low"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from   = ["bridge_core.request$*"]
reason = "the bridge request, held by the four-phase handshake, enters the core side's two-stage synchronizer"

# Synthesis names the core reset register after one of the nets on its output, which moves with the
# hierarchy that uses it, so its name is matched at any depth.
[[crossing]]
scheme = "synchroniser"
from   = ["acknowledge$*", "*core_reset_n$*"]
reason = "the acknowledge and the core reset state enter two-stage synchronizers on the register side"

# Synthesis names a register after one of the nets on its output, which for bit 4 of the write
# data is the capture engine's port.
[[crossing]]
scheme = "qualified"
from   = ["access_we$*", "access_addr*", "access_wdata*", "capture.start_sync_mark*"]
reason = "the access is held in gated registers for the whole request, and the core side reads it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["bridge_core.core_rdata*"]
reason = "the read data is held from the acknowledge until the request falls, and the register side loads it only on its synchronized acknowledge"

# Write data bits that no register field takes
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[7]", "reg_wdata[11]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
          "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
          "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable field in these bits, and writes ignore fields that it does not list"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each into a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while the clocks run"

# Floorplan and scan target check
[[fault]]
name    = "swapped_south_pins"
build   = "openroad -python -exit flow/checks/swap_top_pins.py build/moosomin_svr/place.odb"
command = "openroad -python -exit flow/checks/check_top_floorplan.py build/moosomin_svr/place.odb"
says    = "wrong in lanes [8]"
needs   = ["build/moosomin_svr/place.odb"]

# Project checks of the routed block (flow/checks.mk), each planted with damage
[[fault]]
name    = "moved_tile"
build   = "openroad -python -no_splash -exit tests/cases/checks/move_tile.py build/moosomin_svr/final.odb"
command = "make check-utilization"
says    = "FAIL  channel"
needs   = ["build/moosomin_svr/final.odb", "build/svr_lane/final.odb"]

[[fault]]
name    = "late_block_clock"
build   = "python3 tests/cases/checks/damage_sdc.py constraints/moosomin_svr_func.sdc --latency 200"
command = "make check-clocks CHECK_CORNERS=ss CHECK_MODES=func CHECK_SKIP=spread"
says    = "FAIL  block insertion ss"
needs   = ["build/moosomin_svr/final.v", "build/moosomin_svr/final.spef", "build/svr_lane/final.v", "build/svr_lane/final.spef"]

[[fault]]
name    = "tight_clock_transition"
build   = "python3 tests/cases/checks/damage_sdc.py constraints/moosomin_svr_func.sdc --clock-transition 40"
command = "make check-clocks CHECK_CORNERS=ss CHECK_MODES=func CHECK_SKIP=spread"
says    = "FAIL  clock slew ss func"
needs   = ["build/moosomin_svr/final.v", "build/moosomin_svr/final.spef", "build/svr_lane/final.v", "build/svr_lane/final.spef"]

[[fault]]
name    = "shifted_setup_arc"
build   = "python3 tests/cases/checks/shift_liberty_arc.py build/svr_lane/views/svr_lane_ss.lib --pin 'sum_in[5]' --type setup_rising --table rise_constraint"
command = "make check-liberty CHECK_CORNERS=ss"
says    = "FAIL  flat ss setup"
needs   = ["build/moosomin_svr/final.v", "build/moosomin_svr/final.spef", "build/svr_lane/final.v", "build/svr_lane/final.spef", "build/svr_lane/views/svr_lane_ss.lib"]

[[fault]]
name    = "wide_hold_margin"
build   = "python3 tests/cases/checks/damage_sdc.py constraints/moosomin_svr_func.sdc --hold-uncertainty 500"
command = "make check-flat CHECK_CORNERS=ff CHECK_MODES=func"
says    = "FAIL  hop"
needs   = ["build/moosomin_svr/final.v", "build/moosomin_svr/final.spef", "build/svr_lane/final.v", "build/svr_lane/final.spef"]

[[fault]]
name    = "dropped_top_taps"
build   = "klayout -zz -r tests/cases/checks/drop_top_taps.py -rd gds=build/moosomin_svr/final.gds -rd out=build/moosomin_svr/final.gds"
command = "make check-wells"
says    = "FAIL  n-wells to taps"
needs   = ["build/moosomin_svr/final.gds"]

[[fault]]
name    = "dropped_tile_taps"
build   = "klayout -zz -r tests/cases/checks/drop_tile_taps.py -rd gds=build/moosomin_svr/final.gds -rd out=build/moosomin_svr/final.gds"
command = "make check-wells"
says    = "FAIL  n-wells to taps"
needs   = ["build/moosomin_svr/final.gds"]

[[fault]]
name    = "hollow_taps"
build   = "klayout -zz -r tests/cases/checks/hollow_taps.py -rd gds=build/moosomin_svr/final.gds -rd out=build/moosomin_svr/final.gds"
command = "make check-wells"
says    = "no n+ diffusion"
needs   = ["build/moosomin_svr/final.gds"]

# Pin files of the south and north edges, committed, against those that
# make views writes from the final block
[[rebuilt]]
committed = "constraints/moosomin_svr_*.pins.csv"
built     = "$views/moosomin_svr/moosomin_svr_*.pins.csv"

# Outline and pin shapes of the block's abstract against release 1.1's
[[rebuilt]]
committed = "constraints/moosomin_svr.abstract.txt"
built     = "$views/moosomin_svr/moosomin_svr.abstract.txt"
