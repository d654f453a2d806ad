# ============================================================================
# write_netlist.tcl  Netlist of a placed database, tiles as black boxes
# ============================================================================

read_db $::env(GATE_ODB)
write_verilog $::env(GATE_NETLIST)
