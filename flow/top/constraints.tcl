# ============================================================================
# constraints.tcl  Flow constraints of the top
# ============================================================================

read_sdc $::env(TOP_SDC)

# The flow times both modes at once with the test ports free, so that the scan enable net is
# buffered and shift paths are repaired for hold later. Sign-off holds them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The test ports hold still in functional mode and have the shift period to settle in shift mode,
# so the flow leaves their setup at the functional period untimed and keeps their hold.
set_false_path -setup -from [get_ports {scan_en test_mode}]
