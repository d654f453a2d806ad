# ============================================================================
# odb_netlist.tcl  Netlist of a tile database for replay
# ============================================================================

read_db $::env(NETLIST_ODB)

# Taps and fillers have no simulation model, and the release netlist
# leaves them out too.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
