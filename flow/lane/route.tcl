# ============================================================================
# route.tcl  Lane tile global and detailed routing with repair
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/lane/reports.tcl
read_db $::env(LANE_DB_IN)
set_dont_use $kit_dont_use
set ::clock_tree_built 1
source flow/lane/constraints.tcl
source flow/common/parasitics.tcl
source flow/lane/layers.tcl

set report_dir $::env(LANE_REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on global-route parasitics
# Only the moved and new cells' nets are routed again.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Setup is repaired with 10 ps of margin, which the side outputs need: the
# extracted tile read them up to 3.4 ps worse than global routing did.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# global_route stops on any overflow, so the count is zero here.
check_placement -verbose
estimate_parasitics -global_routing
stage_summary global_route $report_dir [list "global route overflow" 0]
stage_paths global_route $report_dir

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Router markers left
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $report_dir/route_drc.rpt]]]
}
puts "detailed route: $markers markers left"

# The kit's LEF has no antenna rules, so this finds nothing unless they appear.
check_antennas -report_file $report_dir/route_antennas.txt

if {![design_is_routed]} {
  error "unrouted nets remain after detailed routing"
}

write_db $::env(LANE_DB_OUT)
