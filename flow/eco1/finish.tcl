# ============================================================================
# finish.tcl  ECO block's final database, netlist and parasitics
# ============================================================================

source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/eco_1.odb
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/reports.tcl
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks of the routed ECO
# ----------------------------------------------------------------------------

if {![design_is_routed]} {
  error "eco1: unrouted nets remain after the ECO route"
}
check_antennas -report_file $reports/eco1_antennas.txt
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the wires.
write_db $build/final.odb
write_def $build/final.def

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

set ::clock_tree_built 1
source flow/top/constraints.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

set markers [regexp -all -line {^new on one net: (\d+)} [read [open $reports/eco1_markers.txt]] -> single]
stage_summary eco1 $reports [list "new router markers" $single]
stage_paths eco1 $reports
report_clock_skew -digits 1 > $reports/eco1_skew.txt
report_power -corner ss > $reports/eco1_power.txt
