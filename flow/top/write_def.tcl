# ============================================================================
# write_def.tcl  DEF of the placed top for pictures
# ============================================================================

read_db $::env(TOP_BUILD)/place.odb
write_def $::env(TOP_BUILD)/place.def
