# ============================================================================
# constraints.tcl  Lane tile constraints for implementation
# ============================================================================

read_constraints [split $::env(LANE_FLOW_SDC)]

# The flow times the scan paths in the functional clock too, so that they get
# their hold repair. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# With scan_en constant in both sign-off modes, its own paths to the scan
# flops and clock gates are never timed there. They get the ten functional
# cycles of a shift period here, so that a thousand-load enable does not
# draw the placer.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9  -hold  -from [get_ports scan_en]
