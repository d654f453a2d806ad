# ============================================================================
# eco.tcl  Hold repair on the routed block's extracted parasitics, and ECO route
# ============================================================================
#
# The routed database is timed at SS and FF on its extracted parasitics
# (eco_extract.tcl writes them in a session of its own, since extraction drops
# the router's patches from the wires in memory). Hold misses left by the
# route are repaired with buffers, which are legalized into free sites; every
# net on a new or moved cell loses its wires and is routed again, and only
# those nets. The finish stage extracts and reports the result.

source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/route.odb
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/reports.tcl
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set block   [ord::get_db_block]

# Hold margin at FF on extracted parasitics, in ps. It covers the change of
# the touched nets between their estimate here and their routed wires.
set hold_margin 5

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/constraints.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build/route.spef
}

proc eco_slacks {label} {
  set setup [sta::worst_slack -max -corner ss]
  set hold  [sta::worst_slack -min -corner ff]
  set text  [format "eco %-6s setup worst slack %.1f ps at SS, hold worst slack %.1f ps at FF" $label $setup $hold]
  puts $text
  return $text
}
set summary [list [eco_slacks before]]
report_checks -path_delay min -corner ff -group_path_count 50 -format end -digits 1 > $reports/eco_hold_before.txt

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Cells and places before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

# New and moved cells, and the nets on their pins
set touched_cells {}
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    continue
  }
  lappend touched_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched_nets [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $placed] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $touched_cells] new or moved cells, $removed removed, [dict size $touched_nets] nets to route again"
lappend summary "eco: [llength $touched_cells] new or moved cells, $removed removed, [dict size $touched_nets] nets to route again"

# ----------------------------------------------------------------------------
# ECO route of the touched nets
# ----------------------------------------------------------------------------

# With nothing touched the routed wires stand, and so do the route's markers.
if {[dict size $touched_nets] == 0} {
  file copy -force $reports/route_drc.rpt $reports/eco_drc.rpt
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]
  puts "eco route: nothing to route, $markers markers left by the route"
  lappend summary "eco route: nothing to route, $markers markers left by the route"
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -output_maze $reports/eco_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]
  }
  puts "eco route: $markers markers left"
  lappend summary "eco route: $markers markers left"
  check_antennas -report_file $reports/eco_antennas.txt
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO route"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/eco.odb

set out [open $reports/eco_summary.txt w]
puts $out [join $summary \n]
puts $out "new or moved cells: [join $touched_cells { }]"
close $out
