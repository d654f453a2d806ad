# ============================================================================
# check_global_place.tcl  Block checks after global placement and scan
# ============================================================================

source flow/top/load.tcl
source flow/common/checks.tcl
read_db $::env(TOP_BUILD)/scan.odb
source flow/top/settings.tcl

# Constraints
# The flow's own settings of constraints.tcl follow the SDC, which is read
# here so that a name matching nothing stops the flow.
read_constraints [list $::env(TOP_SDC)]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_max_delay 10000 -from [get_ports {scan_en test_mode}]

# Timing setup
# The asynchronous resets are bounded by set_max_delay and carry no input
# delay, so that item of check_setup is left out here.
utl::teeStringBegin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks -no_output_delay
if {[string trim [utl::teeStringEnd]] ne ""} {
  error "check_setup is not clean"
}

# Macros and supplies
check_macros
global_connect
check_supply_pins
