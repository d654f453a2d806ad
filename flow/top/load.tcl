# ============================================================================
# load.tcl  Kit, macro and tile views for the top stages
# ============================================================================

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_LANE_LEF)

foreach lib [concat $::env(TOP_STD_LIBS) $::env(TOP_RAM_LIBS)] {
  read_liberty $lib
}
read_liberty $::env(TOP_LANE_LIB_SS)
