# ============================================================================
# floorplan.tcl  Lane tile outline, rows, tracks and taps
# ============================================================================

source flow/common/kit.tcl
source flow/common/lefs.tcl

read_verilog $::env(LANE_NETLIST)
link_design svr_lane

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Size
# The outline was set at the RTL freeze from 1,921.1 um2 of cells (flops at
# the size of their scan twins) at 58% utilization, with the die 3.5 times as
# tall as it is wide and four rows (1.08 um) of margin around the core. Every
# later release keeps it, so that the block's floorplan and the tile's pins
# stay as released. The stage stops if the cells would fill more of the core
# than the placer's density allows.
set margin     1.08
set die_width  31.968
set die_height 113.400
set core_width [expr {$die_width - 2 * $margin}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size flavour]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / ($core_width * ($die_height - 2 * $margin))}]
puts [format "cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $cell_area \
  $die_width $die_height $core_width [expr {$die_height - 2 * $margin}] [expr {100 * $utilization}]]
if {$utilization > 0.65} {
  error [format "cells fill %.1f%% of the released core, over the 65%% that global placement works at" \
    [expr {100 * $utilization}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t

# ----------------------------------------------------------------------------
# Tracks and taps
# ----------------------------------------------------------------------------

source $platform/openRoad/make_tracks.tcl

# The tiles use the block's tap cell because the block's layout comparison
# finds no tap for their n-wells with the L flavour.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

write_db $::env(LANE_DB_OUT)
