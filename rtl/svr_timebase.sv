// ============================================================================
// svr_timebase.sv  Cycle counter and windows after the core reset
// ============================================================================

module svr_timebase (
    input  logic       clk,
    input  logic       reset,
    output logic [9:0] cycle,
    output logic       settled,
    output logic       word_hold,
    output logic       sum_flush
);

  // since_reset is {settled, cycle} until it saturates at 1,024, and the
  // frame and history counters are the low bits of cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle   <= '0;
      settled <= 1'b0;
    end else begin
      cycle <= cycle + 10'd1;
      if (&cycle) begin
        settled <= 1'b1;
      end
    end
  end

  // Windows after the reset
  assign word_hold = !settled && (cycle[9:4] == '0);
  assign sum_flush = !settled && (cycle[9:5] == '0);

endmodule
