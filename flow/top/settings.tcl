# ============================================================================
# settings.tcl  Parasitic estimates, layers and cell choice of the top
# ============================================================================

source $::env(TOP_PLATFORM)/setRC.tcl

# The platform's clock wire estimate is M2-like, while the tree runs on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*}

# The platform gives M8 and M9 no resistance, which stops the power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
