// ============================================================================
// svr_clock_gate.sv  Clock gate wrapper around the kit's ICG cell
// ============================================================================

module svr_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

  // The reset opens the gate, so a synchronous reset reaches every register behind it.
  ICGx1_ASAP7_75t_R icg (
      .ENA  (enable | reset),
      .SE   (test_enable),
      .CLK  (clk),
      .GCLK (gated_clk)
  );

endmodule
