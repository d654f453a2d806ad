# ============================================================================
# abstract.tcl  Lane tile abstract LEF for the top's floorplan
# ============================================================================

source flow/common/kit.tcl
read_db $::env(LANE_DB_IN)

write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW_OUT)
