# ============================================================================
# recover.tcl  Threshold-voltage power recovery on the routed tile
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/lane/reports.tcl
read_db $::env(LANE_DB_IN)

set report_dir $::env(LANE_REPORTS)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LANE_SPEF_OUT)

set ::clock_tree_built 1
source flow/lane/constraints.tcl
read_spef $::env(LANE_SPEF_OUT)

set setup_start [sta::worst_slack_cmd max]
set hold_start  [sta::worst_slack_cmd min]
report_checks -path_delay max -digits 1 > $report_dir/recover_setup_before.txt

# ----------------------------------------------------------------------------
# Swaps to a higher threshold
# ----------------------------------------------------------------------------

# An SLVT cell switches with about 11% more internal energy than its RVT
# twin, and an LVT cell with about 5% more, at the same size and footprint,
# so a swap moves no cell and no wire. Each logic cell whose worst setup
# slack leaves room is swapped to RVT, or failing that from SLVT to LVT, and
# kept only if the slack through it stays above the margin. Flops keep their
# Vt, since the kit's RVT scan flop is not used, and so do the clock tree's
# cells.
set margin    10.0
set threshold 25.0

proc twin {master flavour} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavour" name
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc worst_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells on clock nets, the port buffer of clk_core among them
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}

set candidates {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} continue
  if {[regexp {^(DFF|SDF|ICG|TAP|FILLER|DECAP|TIE)} $master]} continue
  if {[dict exists $clock_cells [get_full_name $inst]]} continue
  set slack [worst_slack $inst]
  if {$slack > $threshold} { lappend candidates [list $slack $inst $flavour] }
}
set candidates [lsort -real -index 0 -decreasing $candidates]

# A swap also changes the load and slew that its neighbours see, and at SS
# an RVT cell can be far slower than its SLVT twin (one INVx2 on a large
# load lost 27 ps through it and moved the tile's worst path by 300 ps), so
# a swap is kept only if the tile's worst setup slack stays at the start's
# or the margin's, whichever is lower, as well. The 0.1 ps allowance covers
# the rounding of a timing update that changes nothing on the worst path.
set target [expr {min($setup_start, $margin * 1e-12) - 0.1e-12}]
set reverted 0
array set original {}
puts [format "recovery: %d candidates over %.0f ps of setup slack" [llength $candidates] $threshold]
foreach candidate $candidates {
  lassign $candidate slack inst flavour
  set master [get_property $inst ref_name]
  set tries [expr {$flavour eq "SL" ? {R L} : {R}}]
  foreach to $tries {
    set cell [twin $master $to]
    if {$cell eq ""} continue
    replace_cell $inst $cell
    if {[worst_slack $inst] >= $margin && [sta::worst_slack_cmd max] >= $target} {
      set original([get_full_name $inst]) $master
      break
    }
    replace_cell $inst $master
    incr reverted
  }
}

set swapped(R) 0
set swapped(L) 0
foreach name [array names original] {
  regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_cells $name] ref_name] -> flavour
  incr swapped($flavour)
}

# The swaps are kept only with setup and hold no worse than the margin
# allows, else the stage stops.
set setup_end [sta::worst_slack_cmd max]
set hold_end  [sta::worst_slack_cmd min]
report_checks -path_delay max -digits 1 > $report_dir/recover_setup_after.txt
puts "recovery: [dict size $clock_cells] cells on clock nets left alone"
puts [format "recovery: %d candidates, %d to RVT, %d from SLVT to LVT, %d swaps not kept" \
  [llength $candidates] $swapped(R) $swapped(L) $reverted]
puts [format "recovery: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [expr {$setup_start * 1e12}] \
  [expr {$setup_end * 1e12}] [expr {$hold_start * 1e12}] [expr {$hold_end * 1e12}]]
if {$setup_end < $target || $hold_end < min($hold_start, 0.0)} {
  error "recovery left setup or hold worse than before it"
}

# ----------------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------------

stage_summary recover $report_dir [list "Vt swaps" [expr {$swapped(R) + $swapped(L)}]]
stage_paths recover $report_dir
write_db $::env(LANE_DB_OUT)
