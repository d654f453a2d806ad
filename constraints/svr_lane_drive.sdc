# ============================================================================
# svr_lane_drive.sdc  Lane tile input drivers for implementation and sign-off
# ============================================================================

# Every input, the clock included, is driven by the top's BUFx2. The timing
# views are written without this file, because write_timing_model would
# count the driver into every arc of the model.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
