# ============================================================================
# svr_lane.toml  Sign-off configuration of the lane tile
# ============================================================================

include = "signoff/svr_lane.limits.toml"
design  = "designs/svr_lane.json"

# Build folder, which -D lane_build=FOLDER moves to another build
[vars]
lane_build = "build/svr_lane"

[files]
synth = "$lane_build/synth.v"
odb   = "$lane_build/final.odb"
gds   = "$lane_build/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/svr_lane_func.sdc", "constraints/svr_lane_drive.sdc", "constraints/svr_lane_io.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svr_lane_shift.sdc", "constraints/svr_lane_drive.sdc", "constraints/svr_lane_io.sdc"]

# Port budgets, as the constraints derive them
[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rx_stokes*"
input_ns = [0.015, 0.46]

[[timing.port]]
name      = "dec_data*"
output_ns = [0.0, 0.56]
load_ff   = 10

[[timing.port]]
name     = ["rst_core_n", "word_valid", "word_mark", "scan_en"]
input_ns = [-0.01, 0.35]

[[timing.port]]
name     = ["sum_in*", "coef_in*", "phase_from_outer*", "phase_from_inner*", "scan_in*"]
input_ns = [-0.02, 0.17]

[[timing.port]]
name      = ["sum_out*", "coef_out*", "phase_to_outer*", "phase_to_inner*", "scan_out*"]
output_ns = [-0.02, 0.83]
load_ff   = 3

# Power on the sustained workload, from the tile's share of the block's
# budget (Design Specification, section 13)
[[goal]]
figure = "power_mw"
max    = 7.35

# SRAM models for the top's bench, in which the tile is tested where it stands
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["phase_from_outer[8]", "phase_from_outer[9]"]
reason = "the angle update takes its quadrant from the inner neighbour's phase term or its own, so the outer term enters with its low byte and valid bit only"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops at the floorplan and are chained by location after global placement, and the RTL ties scan_out low"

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

# Floorplan and scan target check
[[fault]]
name    = "moved_side_pin"
build   = "openroad -python -exit flow/checks/move_pin.py build/svr_lane/place.odb"
command = "openroad -python -exit flow/checks/lane_targets.py build/svr_lane/place.odb"
says    = "unmatched: sum_in[5]"
needs   = ["build/svr_lane/place.odb"]

# Project checks of the final tile
[[fault]]
name    = "raised_slvt_share"
build   = "openroad -python -no_splash -exit tests/cases/checks/raise_slvt.py build/svr_lane/final.odb"
command = "openroad -python -no_splash -exit flow/checks/slvt_share.py svr_lane=build/svr_lane/final.odb"
says    = "FAIL  svr_lane"
needs   = ["build/svr_lane/final.odb"]

[[fault]]
name    = "shifted_clock_to_out_arc"
build   = "python3 tests/cases/checks/shift_liberty_arc.py build/svr_lane/views/svr_lane_ss.lib"
command = "make check-lane-liberty CHECK_CORNERS=ss CHECK_LIBERTY_FIGURES=--figures=clock_to_out"
says    = "FAIL  tile alone ss clock_to_out"
needs   = ["build/svr_lane/final.v", "build/svr_lane/final.spef", "build/svr_lane/views/svr_lane_ss.lib"]

[[fault]]
name    = "late_tile_clock"
build   = "python3 tests/cases/checks/damage_sdc.py constraints/svr_lane_func.sdc --latency 200"
command = "make check-lane-clocks CHECK_CORNERS=ss CHECK_MODES=func"
says    = "FAIL  tile insertion ss"
needs   = ["build/svr_lane/final.v", "build/svr_lane/final.spef"]

# Outline and pin shapes of the tile's abstract against release 1.1's
[[rebuilt]]
committed = "constraints/svr_lane.abstract.txt"
built     = "$lane_build/views/svr_lane.abstract.txt"
