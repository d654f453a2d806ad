# ============================================================================
# timing_model.tcl  Lane tile Liberty model for one corner
# ============================================================================

# One corner a session, or the model takes the slow clock-to-output at every corner
source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LANE_DB_IN)
source flow/common/parasitics.tcl

# A routed tile is modelled with its clock tree and extracted parasitics.
# These are read before the constraints, whose budgets count from the tree,
# and once more after them, since port loads set later are timed only then.
set routed [info exists ::env(LANE_SPEF)]
if {$routed} {
  read_spef $::env(LANE_SPEF)
  set ::clock_tree_built 1
}

# The views' constraints leave out the input drivers, which the model would
# otherwise count into every arc.
read_constraints [split $::env(LANE_VIEW_SDC)]
unset_case_analysis [get_ports scan_en]

if {$routed} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name svr_lane_$::env(CORNERS) $::env(LANE_VIEW_OUT)
