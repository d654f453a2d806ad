// ============================================================================
// svr_reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module svr_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

  logic first;
  logic second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // The tester drives the reset directly in test mode.
  assign rst_sync_n = test_mode ? rst_n : second;

endmodule
