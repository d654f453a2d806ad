# ============================================================================
# vt_eco.tcl  Lane tile setup ECO by threshold voltage on the routed tile
# ============================================================================

# The routed tile is extracted and timed as the final stage times it. Each
# endpoint short of the setup margin at SS has the cells of its worst path
# (capture and launch register included) that are not SLVT swapped to their
# SLVT twin. A twin has the same footprint and pins, so no wire changes and
# the extraction stays valid. A set of swaps that leaves the worst hold at
# either corner below its floor is taken back. The swaps are written to a
# file, which finish.tcl applies to the routed database before fill, since
# extraction changes the wires of the session that ran it.
#
# Run B9 (release 1.2's second build) ended its route with -2.3 ps at SS on
# six endpoints of the derotation's address, from the neighbour's phase
# input, on cells that were already SLVT but for the capture registers,
# where an SLVT SDFHx1 has about 4.4 ps less setup time at SS than LVT.

source flow/common/kit.tcl
source flow/common/checks.tcl
read_db $::env(LANE_DB_IN)

set report_dir $::env(LANE_REPORTS)
set swap_file  $::env(LANE_SWAPS_OUT)
set spef_file  $::env(LANE_ECO_SPEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
set ::clock_tree_built 1
source flow/lane/constraints.tcl
read_spef $spef_file

# Setup margin at SS in ps, and the floor for hold: the worst hold of the
# routed tile at either corner, or 2 ps if that is larger. A set of swaps
# thus never spends hold that the routed tile has, which the hold margins of
# the tile's tree and global route keep for the block's hops.
set setup_margin 3.0
proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
}
set setup_start [sta::worst_slack -max -corner ss]
set hold_start  [worst_hold]
set hold_floor  [expr {max($hold_start, 2.0)}]
puts [format "vt eco: start setup %+.1f ps at SS, hold %+.1f ps, hold floor %+.1f ps" \
        $setup_start $hold_start $hold_floor]

# SLVT twin of a master, or "" if it has none or is SLVT already
set db [ord::get_db]
proc slvt_twin {master} {
  global db
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} { return "" }
  set twin [$db findMaster ${stem}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Clock tree cells keep their threshold voltage.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Instances of a path end's data path, its capture register included
proc path_instances {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[clock_cell $inst]} continue
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$iterm ne "" && $iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}

set swaps {}
set given_up {}
for {set round 0} {$round < 100} {incr round} {
  set target ""
  foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {[lsearch -exact $given_up $name] < 0} {
      set target $path_end
      break
    }
  }
  if {$target eq ""} break
  set endpoint [get_full_name [get_property $target endpoint]]
  set slack_before [expr {[$target slack] * 1e12}]

  set changed {}
  foreach inst [path_instances $target] {
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq ""} continue
    lappend changed [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {![llength $changed]} {
    lappend given_up $endpoint
    puts [format "vt eco: %s at %+.1f ps has no cell left to swap" $endpoint $slack_before]
    continue
  }

  set hold [worst_hold]
  set setup [sta::worst_slack -max -corner ss]
  if {$hold < $hold_floor} {
    foreach change $changed {
      lassign $change inst master
      $inst swapMaster $master
    }
    lappend given_up $endpoint
    puts [format "vt eco: %s at %+.1f ps: %d swaps taken back, hold %+.1f ps" \
            $endpoint $slack_before [llength $changed] $hold]
    continue
  }
  foreach change $changed {
    lassign $change inst master
    lappend swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName]]
  }
  puts [format "vt eco: %s at %+.1f ps: %d swaps, worst setup %+.1f ps, hold %+.1f ps" \
          $endpoint $slack_before [llength $changed] $setup $hold]
}

set setup_end [sta::worst_slack -max -corner ss]
set hold_end  [worst_hold]
set out [open $swap_file w]
# One Tcl list a line, so that a name keeps its escapes.
foreach swap $swaps {
  puts $out $swap
}
close $out

set summary [format "vt eco: %d swaps, setup %+.1f -> %+.1f ps at SS, hold %+.1f -> %+.1f ps, %d endpoints left short of %.1f ps" \
               [llength $swaps] $setup_start $setup_end $hold_start $hold_end [llength $given_up] $setup_margin]
puts $summary
set report [open $report_dir/vt_eco.txt w]
puts $report $summary
foreach swap $swaps {
  puts $report "  [join $swap {  }]"
}
close $report
