// ============================================================================
// svr_broadcast.sv  Word valid broadcast and decision marker delay
// ============================================================================

module svr_broadcast (
    input  logic clk,
    input  logic reset,
    input  logic word_hold,
    input  logic decision_enable,
    input  logic rx_valid,
    input  logic rx_mark,
    output logic word_valid,
    output logic word_mark,
    output logic dec_valid,
    output logic dec_mark
);

  logic [6:0] valid_delay;
  logic [6:0] mark_delay;

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_mark  <= 1'b0;
    end else begin
      word_valid <= rx_valid & !word_hold;
      word_mark  <= rx_mark & !word_hold;
    end
  end

  // Seven more registers match the tile's latency to dec_data. The last
  // pair is gated by DEC_EN, so the flags follow it one edge after a write.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      mark_delay  <= '0;
    end else begin
      valid_delay[5:0] <= {valid_delay[4:0], word_valid};
      valid_delay[6]   <= valid_delay[5] & decision_enable;
      mark_delay[5:0]  <= {mark_delay[4:0], word_mark};
      mark_delay[6]    <= mark_delay[5] & decision_enable;
    end
  end

  assign dec_valid = valid_delay[6];
  assign dec_mark  = mark_delay[6];

endmodule
