// ============================================================================
// svr_resets.sv  Reset synchronizers and the core reset register
// ============================================================================

module svr_resets (
    input  logic clk_core,
    input  logic clk_reg,
    input  logic rst_core_n,
    input  logic rst_reg_n,
    input  logic test_mode,
    output logic core_reset_n,
    output logic core_reset,
    output logic reg_reset
);

  logic core_sync_n;
  logic reg_sync_n;

  svr_reset_sync core_sync (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .test_mode  (test_mode),
      .rst_sync_n (core_sync_n)
  );

  svr_reset_sync reg_sync (
      .clk        (clk_reg),
      .rst_n      (rst_reg_n),
      .test_mode  (test_mode),
      .rst_sync_n (reg_sync_n)
  );

  // Core reset register R, shared by the controller and every tile
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_sync_n;
  end

  assign core_reset = !core_reset_n;
  assign reg_reset  = !reg_sync_n;

endmodule
