// ============================================================================
// svr_lane_coef.sv  Coefficient bus register and multiplier copy
// ============================================================================

module svr_lane_coef (
    input  logic         clk_core,
    input  logic [150:0] coef_in,
    output logic [150:0] coef_out,
    output logic [107:0] matrix,
    output logic [11:0]  reciprocal,
    output logic [2:0]   phase_gain,
    output logic         phase_enable,
    output logic [1:0]   quadrant,
    output logic         selected
);

  // Capture selector
  logic [3:0] hop;
  logic       select;
  logic [3:0] hop_out;
  logic       select_out;

  assign hop        = coef_in[149:146];
  assign select     = coef_in[150];
  assign hop_out    = hop - 4'd1;
  assign select_out = select && (hop != 4'd0);

  // Bus register towards the outer neighbour
  always_ff @(posedge clk_core) begin
    coef_out <= {select_out, hop_out, coef_in[145:0]};
  end

  // Multiplier copy
  always_ff @(posedge clk_core) begin
    matrix       <= coef_in[107:0];
    reciprocal   <= coef_in[119:108];
    phase_gain   <= coef_in[142:140];
    phase_enable <= coef_in[143];
    quadrant     <= coef_in[145:144];
    selected     <= select && (hop == 4'd0);
  end

endmodule
