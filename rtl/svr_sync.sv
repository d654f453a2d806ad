// ============================================================================
// svr_sync.sv  Two-stage data synchronizer
// ============================================================================

module svr_sync (
    input  logic clk,
    input  logic reset,
    input  logic d,
    output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b0;
      q     <= 1'b0;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
