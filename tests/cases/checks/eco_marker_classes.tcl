# ============================================================================
# eco_marker_classes.tcl  The ECO check's marker judgement on saved reports
# ============================================================================

# Runs the lines of flow/top/eco_extract.tcl that sort the markers of the
# router's region check, from "# Markers as" up to "# The nets of a new
# marker", on a pass's saved before and after reports, without a database.
# With --add-short, a short between two nets is appended to the after
# report first: deliberate test damage, as a window route that crossed a
# neighbour would leave.
#
#   tclsh tests/cases/checks/eco_marker_classes.tcl BEFORE.rpt AFTER.rpt OUT_DIR [--add-short]
#
# Prints the summary that the stage writes (its first line from the stage's
# own puts), and exits 1 where the stage
# would send nets back to the router or stop.

lassign $argv before_file after_file reports damage
set lines [split [read [open flow/top/eco_extract.tcl]] \n]
set first [lsearch -glob $lines "*# Markers as*"]
set last  [lsearch -glob $lines "*# The nets of a new marker*"]
if {$first < 0 || $last < $first} {
  puts stderr "eco_marker_classes: the judgement's bounds are not in flow/top/eco_extract.tcl"
  exit 2
}
file mkdir $reports
file copy -force $before_file $reports/eco_check_before_1.rpt
set pass 1
set regions {region}
set after [read [open $after_file]]
if {$damage eq "--add-short"} {
  append after "violation type: Short\n\tsrcs: net:eco_fault_a net:eco_fault_b\n"
  append after "\tbbox = (300.0000, 50.0000) - (300.0360, 50.0720) on Layer M2\n"
}
file delete $reports/eco_summary_1.txt
eval [join [lrange $lines $first [expr {$last - 1}]] \n]
puts [join [lrange [split [string trim [read [open $reports/eco_summary_1.txt]]] \n] 1 end] \n]
exit [expr {[llength $new_pairs] ? 1 : 0}]
