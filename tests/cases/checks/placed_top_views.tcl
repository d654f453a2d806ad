# ============================================================================
# placed_top_views.tcl  Netlist and estimated SPEF of an unrouted top
# ============================================================================

# A placed or clock-tree top stands in for the routed one while the check
# scripts are brought up. Its parasitics come from placement estimates, so
# the figures of a run on these files are no sign-off figures.
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
source $platform/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_liberty $::env(LANE_LIB)
read_db $::env(TOP_DB)

# Netlist without fill and taps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(TOP_NETLIST_OUT)

# Placement parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(TOP_SPEF_OUT)
