# ============================================================================
# corners.tcl  Views of the top at the slow and fast corners
# ============================================================================

# The SRAMs have a typical view only, which stands in at both corners, and
# the tile has one view a corner.
set ::env(EXTRA_LIBS_SS) "$::env(TOP_RAM_LIBS) $::env(TOP_LANE_LIB_SS)"
set ::env(EXTRA_LIBS_FF) "$::env(TOP_RAM_LIBS) $::env(TOP_LANE_LIB_FF)"
set ::env(CORNERS) "ss ff"
source flow/common/kit.tcl

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_LANE_LEF)
