# ============================================================================
# global_route.tcl  Top global route and repair on its parasitics
# ============================================================================

source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/cts.odb
source flow/top/settings.tcl
set ::clock_tree_built 1
source flow/top/constraints.tcl
source flow/top/reports.tcl
set reports $::env(TOP_REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, as settings.tcl has it.
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Only the moved and new cells' nets are routed again. Slews are repaired
# to 80% of the 320 ps limit, because the routed wires of the tracker's wide
# fanout nets left far pins close to the limit, with up to 100 ps of wire
# delay that timing repair did not take out. Timing repair can push such
# pins over the limit, so the slews are repaired again before hold.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Legalizing the repaired cells can move one far from its net (32 um on a
# scan input's long wire, -18.7 ps), so setup is repaired once more on the
# rerouted nets.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final_repair.rpt

# ----------------------------------------------------------------------------
# Checks, reports and save
# ----------------------------------------------------------------------------

# global_route stops on any overflow, so the count is zero here.
check_placement -verbose
global_connect
estimate_parasitics -global_routing
stage_summary global_route $reports [list "global route overflow" 0]
stage_paths global_route $reports
write_db $::env(TOP_BUILD)/global_route.odb
