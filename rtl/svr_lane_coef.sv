// ============================================================================
// svr_lane_coef.sv  Coefficient bus register and multiplier copy
// ============================================================================

module svr_lane_coef (
    input  logic         clk_core,
    input  logic         scan_en,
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

  // Change detect
  // The bus holds its value through most cycles, so its registers load only
  // when their input differs from what they hold. A load of an equal value
  // would change nothing, so every output follows as if loaded each cycle.
  logic [150:0] bus_next;
  logic         selected_next;
  logic         bus_change;
  logic         bus_clk;

  assign bus_next      = {select_out, hop_out, coef_in[145:0]};
  assign selected_next = select && (hop == 4'd0);
  assign bus_change    = (bus_next != coef_out) || (selected_next != selected);

  // The registers have no reset, so the gate takes none.
  svr_clock_gate bus_gate (
      .clk         (clk_core),
      .enable      (bus_change),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
  );

  // Bus register towards the outer neighbour
  always_ff @(posedge bus_clk) begin
    coef_out <= bus_next;
  end

  // Multiplier copy
  always_ff @(posedge bus_clk) begin
    matrix       <= coef_in[107:0];
    reciprocal   <= coef_in[119:108];
    phase_gain   <= coef_in[142:140];
    phase_enable <= coef_in[143];
    quadrant     <= coef_in[145:144];
    selected     <= selected_next;
  end

endmodule
