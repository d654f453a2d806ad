# ============================================================================
# late_scan_enable.sdc  Scan enable that settles after a shift period
# ============================================================================

# Deliberate test damage, given to the flat timing check after the
# functional SDC through CHECK_SDC. scan_en settles 10.5 ns after the clock,
# past the 10 ns shift period, so the check's test-port item must fail.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_core] -max 10500 [get_ports scan_en]
