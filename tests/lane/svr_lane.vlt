`verilator_config
// Scan chains are stitched after synthesis, so the RTL leaves scan_in open.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/svr_lane.sv" -match "*'scan_in'*"
// The outer term is moved into the reference's quadrant, so its bits 9:8 do not count.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/svr_lane_theta.sv" -match "*'phase_from_outer'?9:8?*"
