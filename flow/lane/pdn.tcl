# ============================================================================
# pdn.tcl  Lane tile power grid, M1 to M6
# ============================================================================

source flow/common/kit.tcl
read_db $::env(LANE_DB_IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The M6 straps are the tile's supply pins, where the top lands its M7.
# Strap offset, width, spacing and pitch come from the build settings,
# because the pin plan keeps signal pins clear of them.
lassign $::env(LANE_M5_STRAPS) m5_offset m5_width m5_spacing m5_pitch
lassign $::env(LANE_M6_STRAPS) m6_offset m6_width m6_spacing m6_pitch

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

# Each supply net is one piece
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LANE_DB_OUT)
