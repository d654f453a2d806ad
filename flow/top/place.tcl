# ============================================================================
# place.tcl  Repair, detailed placement and SS timing
# ============================================================================

source flow/top/load.tcl
read_db $::env(TOP_BUILD)/scan.odb
source flow/top/settings.tcl
source flow/top/constraints.tcl
set reports $::env(TOP_REPORTS)

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# Setup is repaired with 20 ps of margin, since the tracker's worst paths moved by tens of ps
# between floorplans and the clock tree adds its own skew.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells added since the grid
global_connect
write_db $::env(TOP_BUILD)/place.odb

# ----------------------------------------------------------------------------
# Reports at SS with placement parasitics
# ----------------------------------------------------------------------------

# Functional mode for the reports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Cell counts and areas from the database
set logic 0
set slvt 0
set cell_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / 1e6}]
}

set summary [open $reports/place_summary.txt w]
puts $summary "corner            SS (0.63 V, 100 C), func, placement parasitics, ideal clocks"
puts $summary "setup WNS         [format %8.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps"
puts $summary "setup TNS         [format %8.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
puts $summary "hold WNS          [format %8.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
puts $summary "std cells         [format %8d $logic] (taps aside)"
puts $summary "SLVT share        [format %8.1f [expr {100.0 * $slvt / $logic}]] %"
puts $summary "std cell area     [format %8.1f $cell_area] um2"
puts $summary "row utilization   [format %8.1f [expr {100.0 * $cell_area / $row_area}]] %"
close $summary
