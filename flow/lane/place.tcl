# ============================================================================
# place.tcl  Lane tile detailed placement, repair and placed timing
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LANE_DB_IN)
set_dont_use $kit_dont_use
source flow/lane/constraints.tcl
source flow/common/parasitics.tcl
source flow/lane/layers.tcl

set report_dir $::env(LANE_REPORTS)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Port buffers
buffer_ports

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legal positions
detailed_placement
optimize_mirroring

# Setup
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_macros
check_supplies
check_timing_setup

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, clocks still ideal
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max -corner ss]
set setup_tns [sta::total_negative_slack -max -corner ss]
set hold_wns  [sta::worst_slack -min -corner ff]
set hold_tns  [sta::total_negative_slack -min -corner ff]

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set die       [$block getDieArea]
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set rows [list \
  "setup WNS ps, ss"          [format %.1f [expr {min(0.0, $setup_wns)}]] \
  "setup TNS ps, ss"          [format %.1f $setup_tns] \
  "hold worst slack ps, ff"   [format %.1f $hold_wns] \
  "hold TNS ps, ff"           [format %.1f $hold_tns] \
  "global route overflow"     "not routed" \
  "instances"                 $cells \
  "cell area um2"             [format %.1f $cell_area] \
  "die area um2"              [format %.1f $die_area] \
  "utilization %"             [format %.1f [expr {100.0 * $cell_area / $core_area}]]]
set summary [open $report_dir/place_summary.txt w]
foreach {name value} $rows {
  puts $summary [format "%-26s %12s" $name $value]
}
close $summary
puts [read [open $report_dir/place_summary.txt]]

report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/place_setup_paths.txt
report_checks -path_delay max -corner ss -group_path_count 200 -format end -digits 1 > $report_dir/place_setup_ends.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $report_dir/place_hold_ends.txt
report_design_area

write_db $::env(LANE_DB_OUT)
