# ============================================================================
# cts.tcl  Lane tile clock tree and repair against the built tree
# ============================================================================

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/lane/reports.tcl
read_db $::env(LANE_DB_IN)
set_dont_use $kit_dont_use
source flow/lane/constraints.tcl
source flow/common/parasitics.tcl
source flow/lane/layers.tcl

set report_dir $::env(LANE_REPORTS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree
# LVT buffers keep the SLVT share for the logic. No dummy loads, which
# would be cells with open outputs. Each leaf cluster of about ten flops is
# driven by a BUFx4: the tree builder's own choice was a BUFx8, whose
# internal power made most of the tree's (0.29 of 0.79 mW on the sustained
# workload), and the smaller leaves left setup and skew within the targets.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets
# The side and north budgets count from the registers' mean clock arrival,
# which exists only now, so the constraints are read again.
set ::clock_tree_built 1
source flow/lane/constraints.tcl
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/cts_latency_before_repair.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout
repair_design

# Setup at SS, then hold at both corners
# The 10 ps of hold margin cover the block's context, where hold read a few
# ps worse than in the tile alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
stage_summary cts $report_dir
stage_paths cts $report_dir
report_clock_latency -digits 1 > $report_dir/cts_latency.txt
report_clock_skew -digits 1 >> $report_dir/cts_latency.txt

write_db $::env(LANE_DB_OUT)
