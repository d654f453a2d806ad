# ============================================================================
# svr_lane_io.sdc  Lane tile port budgets and loads
# ============================================================================

# Loads
# A side output drives one input of the neighbour across a channel of at
# most 10 um. A south output drives the top's port buffer over the south
# strip, up to 45 um away for a mirrored lane.
set_load 3  [get_ports {sum_out* coef_out* phase_to_outer* phase_to_inner* scan_out*}]
set_load 10 [get_ports dec_data*]

# Reference
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Samples
# The block's 400 ps plus 60 ps for the top's port buffer and the south-strip
# wire. The top's buffer and wire add at least 15 ps at the fast corner.
set_input_delay  {*}$outside -max 460 [get_ports rx_stokes*]
set_input_delay  {*}$outside -min 15  [get_ports rx_stokes*]

# Decisions
# The block's 500 ps plus the same 60 ps to the block pin.
set_output_delay {*}$outside -max 560 [get_ports dec_data*]
set_output_delay {*}$outside -min 0   [get_ports dec_data*]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Broadcast and scan enable
# These come from the centre's registers and the scan enable's tree. At the
# slow corner a register's 60 ps clock-to-output, 380 um of repeated wire to
# the outermost tile at about 40 ps per 100 um, and 20 ps of clock spread at
# the tiles' pins come to 230 ps. The budget of 350 ps leaves the rest for
# the top's repair buffers. At the fast corner the nearest tile sees 20 ps of
# clock-to-output and 10 ps of wire from a centre clock up to 40 ps early.
set north_inputs [get_ports {rst_core_n word_valid word_mark scan_en}]
set_input_delay  {*}$outside -max 350 $north_inputs
set_input_delay  {*}$outside -min -10 $north_inputs

# ----------------------------------------------------------------------------
# East and west edges
# ----------------------------------------------------------------------------

# Neighbour hops
# A hop is timed register to register. The launching tile has 140 ps from its
# clock to the pin, for the scan flop's clock-to-output, its inverter and the
# port buffer, and 30 ps cover its clock arriving late and the channel wire.
# The receiving tile has the rest of the cycle less the uncertainty.
set side_inputs  [get_ports {sum_in* coef_in* phase_from_outer* phase_from_inner* scan_in*}]
set side_outputs [get_ports {sum_out* coef_out* phase_to_outer* phase_to_inner* scan_out*}]
set_input_delay  {*}$outside -max 170 $side_inputs
set_output_delay {*}$outside -max 830 $side_outputs

# Hold against an early neighbour
# Side inputs are closed for hold against a neighbour whose clock is 40 ps
# early at the fast corner. The launching register's clock-to-output there is
# at least 20 ps, which every tile keeps on its own side outputs.
set_input_delay  {*}$outside -min -20 $side_inputs
set_output_delay {*}$outside -min -20 $side_outputs
