# ============================================================================
# write_def.tcl  DEF of a database for pictures and exchange
# ============================================================================

read_db $::env(LANE_DB_IN)
write_def $::env(LANE_DEF)
