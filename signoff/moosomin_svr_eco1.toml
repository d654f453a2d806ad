# ============================================================================
# moosomin_svr_eco1.toml  Sign-off configuration of the decision-enable ECO
# ============================================================================

include = ["signoff/moosomin_svr_eco1.limits.toml", "signoff/moosomin_svr.bumps.toml"]
design  = "$eco_build/src/design.json"

# The ECO block's sources are release 1.0's with the patches of eco/ applied
# (make eco1-sources). Its layout starts from release 1.0's routed block.
[vars]
lane_views = "build/svr_lane/views"
top_build  = "build/moosomin_svr"
eco_build  = "build/eco1"
views      = "build/views"
eco_views  = "build/views-eco1"

[files]
synth = "$eco_build/synth.v"
odb   = "$eco_build/final.odb"
gds   = "$eco_build/final.gds"

# Release 1.0's routed block. The ECO removes the filler cells under its new
# cells and fills the sites left over again, since the finish stage filled
# every empty site. The check counts no filler cell, so they need no
# exception, and an exception that matches no change fails it.
[frozen]
start = "$top_build/final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's own targets, derived in the Design Specification, section 12.2
[[goal]]
figure = "cells_added"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 64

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

# Pin files and abstract of the ECO block against release 1.0's
[[rebuilt]]
committed = "constraints/moosomin_svr_*.pins.csv"
built     = "$eco_views/moosomin_svr/moosomin_svr_*.pins.csv"

[[rebuilt]]
committed = "$views/moosomin_svr/moosomin_svr.lef"
built     = "$eco_views/moosomin_svr/moosomin_svr.lef"

# The ECO's comparison of the router's whole-die checks, planted with a new
# marker between two nets
[[fault]]
name    = "new_router_marker"
build   = "python3 tests/cases/checks/add_marker.py build/eco1/reports/die_eco.rpt"
command = "python3 flow/eco1/compare_markers.py --start build/eco1/reports/die_start.rpt --eco build/eco1/reports/die_eco.rpt --out build/eco1/reports/markers_fault.txt"
says    = "FAIL  new router markers between two objects: 1"
needs   = ["build/eco1/reports/die_start.rpt", "build/eco1/reports/die_eco.rpt"]
