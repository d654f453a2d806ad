# ============================================================================
# timing.tcl  ECO block's slack in one mode
# ============================================================================

source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/final.odb
source flow/top/settings.tcl
set reports $::env(TOP_REPORTS)
set mode    $::env(ECO_MODE)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_BUILD)/final.spef
}

set setup   [sta::worst_slack -max -corner ss]
set hold_ff [sta::worst_slack -min -corner ff]
set hold_ss [sta::worst_slack -min -corner ss]
set line [format "%-5s  setup %+6.1f ps at SS  hold %+6.1f ps at FF  %+6.1f ps at SS" $mode $setup $hold_ff $hold_ss]
puts $line
set out [open $reports/eco1_timing.txt a]
puts $out $line
close $out
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/eco1_hold_$mode.txt
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1 > $reports/eco1_setup_$mode.txt

# The ECO's own paths
set cells [get_cells {broadcast.decision_enable* eco1_*}]
report_checks -path_delay max -corner ss -through $cells -digits 1 > $reports/eco1_new_setup_$mode.txt
report_checks -path_delay min -corner ff -through $cells -digits 1 > $reports/eco1_new_hold_$mode.txt
if {$setup < 0 || min($hold_ff, $hold_ss) < 0} {
  error "eco1: slack is negative in mode $mode"
}
