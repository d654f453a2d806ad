# ============================================================================
# lane_power.tcl  Tile power per instance from a replay VCD
# ============================================================================

set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_folder $platform/lib/NLDM

# Typical libraries
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}

# Design and parasitics
# A database without extraction gets the flow's placement estimate.
if {[info exists ::env(POWER_ODB)] && $::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
  source $::env(PARASITICS)
  estimate_parasitics -placement
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design svr_lane
  read_spef $::env(POWER_SPEF)
}

# Ports
# The kit's Liberty is in ps and fF, so the units are set before any constraint.
# The same drive and load as the sign-off's power run: a BUFx2 on every
# input with an ideal edge, and 3 fF on every output.
set_cmd_units -time ns -capacitance pF -resistance kOhm
create_clock -name clk_core -period 1.0 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load -pin_load 0.003 [all_outputs]

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Per instance
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $table
report_power
