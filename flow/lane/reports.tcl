# ============================================================================
# reports.tcl  Lane tile stage summary and timing reports
# ============================================================================

# Clock arrival at the register clock pins of one corner, in ps
# Each is midway between the early and the late arrival of the rising edge.
# Clock gates are no sinks of the tree and are left out.
proc clock_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
      dict set arrivals [get_full_name $pin] [sta::time_sta_ui $mean]
    }
  }
  return $arrivals
}

# Summary table of a stage, written to REPORT_DIR/STAGE_summary.txt
# Extra rows come as name value pairs, such as the route overflow.
proc stage_summary {stage report_dir {extra {}}} {
  set setup_wns [sta::worst_slack -max -corner ss]
  set setup_tns [sta::total_negative_slack -max -corner ss]
  set hold_wns  [sta::worst_slack -min -corner ff]
  set hold_tns  [sta::total_negative_slack -min -corner ff]

  set rows [list \
    "setup WNS ps, ss"        [format %.1f [expr {min(0.0, $setup_wns)}]] \
    "setup TNS ps, ss"        [format %.1f $setup_tns] \
    "hold worst slack ps, ff" [format %.1f $hold_wns] \
    "hold TNS ps, ff"         [format %.1f $hold_tns]]

  # Insertion delay and skew
  foreach corner {ss ff} {
    set arrivals [dict values [clock_arrivals $corner]]
    if {![llength $arrivals]} continue
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend rows "insertion delay ps, $corner" [format %.1f $high] \
      "register skew ps, $corner" [format %.1f [expr {$high - $low}]]
  }

  # Cells, area and Vt
  set block     [ord::get_db_block]
  set dbu       [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set all_area  0.0
  set cells     0
  set slvt      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set all_area [expr {$all_area + $area}]
    if {[string match TAPCELL* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend rows \
    "cells, taps and fill aside"  $cells \
    "cell area um2"              [format %.1f $cell_area] \
    "utilization % with taps"    [format %.1f [expr {100.0 * $all_area / $core_area}]] \
    "SLVT % of cells"            [format %.1f [expr {100.0 * $slvt / $cells}]]
  lappend rows {*}$extra

  set summary [open $report_dir/${stage}_summary.txt w]
  foreach {name value} $rows {
    puts $summary [format "%-28s %12s" $name $value]
  }
  close $summary
  puts [read [open $report_dir/${stage}_summary.txt]]
}

# Worst paths and endpoints of a stage
proc stage_paths {stage report_dir} {
  report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_setup_paths.txt
  report_checks -path_delay max -corner ss -group_path_count 200 -format end -digits 1 > $report_dir/${stage}_setup_ends.txt
  report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_hold_paths.txt
  report_checks -path_delay min -corner ff -group_path_count 200 -format end -digits 1 > $report_dir/${stage}_hold_ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}
