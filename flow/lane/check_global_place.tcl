# ============================================================================
# check_global_place.tcl  Lane tile checks after global placement and scan
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LANE_DB_IN)
set_dont_use $kit_dont_use
source flow/lane/constraints.tcl

check_timing_setup
check_macros
global_connect
check_supply_pins
