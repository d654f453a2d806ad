# ============================================================================
# register_owners.tcl  Flat block netlist naming each flop's RTL register
# ============================================================================

yosys -import

set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Clock gate and SRAMs as black boxes
read_liberty -lib $lib_folder/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $lib_folder/fakeram_256x128.lib
read_liberty -lib $lib_folder/fakeram_256x64.lib

# RTL as the top synthesis reads it
read_slang -D SYNTHESIS --ignore-assertions --top moosomin_svr \
  --blackboxed-module svr_lane {*}$::env(OWNERS_RTL)
hierarchy -check -top moosomin_svr

# Flattened before any optimization, so every flop cell still carries its
# register's name and every RTL name of its output. Tcl has a proc of its
# own, so the pass is called through yosys.
yosys proc
flatten
memory -nomap
memory_map
opt_clean

write_json $::env(OWNERS_JSON)
