# ============================================================================
# parasitics.tcl  Wire models for placement-stage estimates
# ============================================================================

source $platform/setRC.tcl

# Clock nets are routed on M5, which has a third of the default clock resistance.
set_wire_rc -clock -layer M5
