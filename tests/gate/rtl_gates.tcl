# ============================================================================
# rtl_gates.tcl  Flattened RTL with its registers, for the gate table
# ============================================================================

yosys read_verilog -sv $::env(GATE_BLACKBOXES)
yosys read_slang {*}$::env(GATE_RTL) --top $::env(GATE_TOP)
yosys hierarchy -top $::env(GATE_TOP)
yosys proc
yosys flatten
yosys opt_clean
yosys opt_dff
yosys opt_clean
yosys write_json $::env(GATE_JSON)
