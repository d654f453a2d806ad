# ============================================================================
# constraints.tcl  Flow constraints of the top
# ============================================================================

read_sdc $::env(TOP_SDC)

# The flow times both modes at once with the test ports free, so that the scan enable net is
# buffered and shift paths are repaired for hold later. Sign-off holds them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The test ports change only with a shift period (10 ns) before the next active edge of either
# clock (Design Specification, section 7.3), so their paths to the scan flops, clock-gate enables,
# tile pins and core reset get 10 ns for setup. This bound outranks the one-cycle bound between the
# clocks, and hold stays at the launching edge.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
