# ============================================================================
# global_place.tcl  Port buffers, ties and timing-driven global placement
# ============================================================================

source flow/top/load.tcl
read_db $::env(TOP_BUILD)/pdn.odb
source flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Port buffers and ties
# ----------------------------------------------------------------------------

# Buffers go in before the constraints are read, so that the clock ports and the ports under case
# analysis get one as well.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
source flow/top/constraints.tcl

# Each tied tile input gets a tie cell of its own beside the pin.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
write_db $::env(TOP_BUILD)/global_place.odb
