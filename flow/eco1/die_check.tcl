# ============================================================================
# die_check.tcl  Router DRC of a whole routed block
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The check reads every guide at each call, and none is needed here.
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}

set start [clock seconds]
drt::check_drc -output_file $::env(CHECK_REPORT)
puts "die check: [regexp -all -line {^violation type:} [read [open $::env(CHECK_REPORT)]]] markers, [expr {[clock seconds] - $start}] s"
