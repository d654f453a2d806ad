# ============================================================================
# eco_extract.tcl  Route checks and parasitics of one ECO pass
# ============================================================================

# A session of its own, since extraction drops the router's patches from the
# wires in memory, and the checks read the wires as they were written.

source flow/top/corners.tcl
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set pass    $::env(ECO_PASS)
read_db [expr {$pass == 0 ? "$build/route.odb" : "$build/eco_$pass.odb"}]
source flow/top/settings.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks of the pass's route
# ----------------------------------------------------------------------------

if {$pass > 0} {
  if {![design_is_routed]} {
    error "eco: unrouted nets remain after pass $pass"
  }
  check_antennas -report_file $reports/eco_antennas_$pass.txt

  # The router's DRC over the windows' regions, against the same regions
  # before the route. It shows markers that the router itself does not count:
  # the block that detailed route leaves with no marker of its own carries
  # them before any ECO (on T9, 241 in the region of pass 1, in five classes),
  # and the sign-off DRC passed such blocks. So a new marker on one net alone,
  # or between two objects in a class that the region carries before the
  # route, is listed, and the sign-off DRC judges the layout. A new marker
  # between two objects in a class that the region does not carry (a short,
  # for one) is a fault of the window route: its nets go back to the router
  # as a whole, and after the last round it stops the stage.
  set regions [split [string trim [read [open $build/eco_regions_$pass.txt]]] \n]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  set after ""
  foreach region $regions {
    drt::check_drc -box $region -output_file $reports/eco_check.rpt
    append after [read [open $reports/eco_check.rpt]]
  }
  set out [open $reports/eco_check_after_$pass.rpt w]
  puts -nonewline $out $after
  close $out

  # Markers as {type sources box}
  set found [dict create]
  foreach {name text} [list before [read [open $reports/eco_check_before_$pass.rpt]] after $after] {
    set markers {}
    foreach {-> type sources box} [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
      lappend markers [list $type [string trim $sources] $box]
    }
    dict set found $name [lsort -unique $markers]
  }
  set classes [lsort -unique [lmap marker [dict get $found before] {lindex $marker 0}]]
  set new_pairs {}
  set new_known {}
  set new_single {}
  foreach marker [dict get $found after] {
    if {$marker in [dict get $found before]} continue
    if {[llength [lindex $marker 1]] > 1 || [string match *obstruction* [lindex $marker 1]]} {
      if {[lindex $marker 0] in $classes} {
        lappend new_known $marker
      } else {
        lappend new_pairs $marker
      }
    } else {
      lappend new_single $marker
    }
  }
  set summary "pass $pass check: [llength [dict get $found before]] markers in [llength $regions] regions before the route,\
    [llength [dict get $found after]] after; new between two objects: [llength $new_pairs] in a class not there before,\
    [llength $new_known] in a class there before; [llength $new_single] new on one net"
  puts $summary
  set out [open $reports/eco_summary_$pass.txt a]
  puts $out $summary
  puts $out "  classes before the route: [join $classes {, }]"
  foreach marker $new_pairs  { puts $out "  new, class not there before: [join $marker {, }]" }
  foreach marker $new_known  { puts $out "  new, class there before (listed): [join $marker {, }]" }
  foreach marker $new_single { puts $out "  new on one net (listed): [join $marker {, }]" }
  close $out
  # The nets of a new marker, its neighbours included, go back to the
  # router as a whole in the next round.
  if {[llength $new_pairs]} {
    set nets {}
    foreach marker $new_pairs {
      foreach source [lindex $marker 1] {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
      }
    }
    set out [open $build/eco_escalate_$pass.txt a]
    puts $out [lsort -unique $nets]
    close $out
    close [open $build/eco_retry_$pass.txt w]
    error "eco: the window route of pass $pass added [llength $new_pairs] markers between objects in a class not there before, e.g. [lindex $new_pairs 0]"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_$pass.spef

set out [open $reports/eco_summary_$pass.txt a]
puts $out "pass $pass extraction: [llength [$block getNets]] nets, [llength [$block getInsts]] cells"
close $out
