# ============================================================================
# eco_extract.tcl  Parasitics of the routed block, for the hold ECO
# ============================================================================
#
# A session of its own, since extraction drops the router's patches from the
# wires in memory and the ECO must start from the routed wires as they are.

source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/route.odb
source flow/top/settings.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/route.spef
