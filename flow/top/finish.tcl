# ============================================================================
# finish.tcl  Top fill, final database, netlist and extracted timing
# ============================================================================

source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/eco.odb
source flow/top/settings.tcl
source flow/common/checks.tcl
source flow/top/reports.tcl
set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers in each Vt, since a gap takes the implant of its neighbours
# and the legalizer rejects a filler between two cells of another Vt.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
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

# Netlist without fill and taps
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

# Budgets against the extracted tree
# Port loads set after the parasitics are timed only once these are read
# again, for each corner.
set ::clock_tree_built 1
source flow/top/constraints.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

# Router markers left by the ECO route, the last to touch the wires
set markers [regexp -all -line {^\s*violation type:} [read [open $reports/eco_drc.rpt]]]

stage_summary final $reports [list "router markers" $markers]
stage_paths final $reports
report_clock_skew -digits 1 > $reports/final_skew.txt
