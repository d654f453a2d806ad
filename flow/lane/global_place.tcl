# ============================================================================
# global_place.tcl  Lane tile timing-driven global placement
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LANE_DB_IN)
set_dont_use $kit_dont_use
source flow/lane/constraints.tcl
source flow/common/parasitics.tcl
source flow/lane/layers.tcl

# Synthesis buffers
# The placer's own timing repair rebuffers these nets from their positions.
remove_buffers

# Placement
global_placement -timing_driven -routability_driven -density 0.65

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(LANE_DB_OUT)
