// ============================================================================
// svr_lane_phase.sv  Decision-directed phase error and phase term
// ============================================================================

module svr_lane_phase (
    input  logic               clk_core,
    input  logic signed [9:0]  z_i,
    input  logic signed [9:0]  z_q,
    input  logic [3:0]         hard,
    input  logic [9:0]         theta_use,
    output logic [9:0]         phase
);

  localparam int         WIDTH = 18;
  localparam int         CROSS = 13;
  localparam logic [4:0] NONE  = 5'd31;

  // Decided levels from the Gray bits
  logic outer_i;
  logic outer_q;
  logic negative_i;
  logic negative_q;

  assign outer_i    = !hard[0];
  assign negative_i = !hard[1];
  assign outer_q    = !hard[2];
  assign negative_q = !hard[3];

  // Weighted error x*W = zQ*(dI*W) - zI*(dQ*W) as shifted copies of zQ and zI
  // |dI*W| and |dQ*W| are 326 (bits 8 6 2 1), 65 (6 0), 195 (7 6 1 0) or 108
  // (6 5 3 2). A negated copy is inverted here and its one is added below.
  function automatic logic [3:0][4:0] places(input logic [1:0] magnitude);
    case (magnitude)
      2'd0:    return {5'd1, 5'd2, 5'd6, 5'd8};
      2'd1:    return {NONE, NONE, 5'd0, 5'd6};
      2'd2:    return {5'd0, 5'd1, 5'd6, 5'd7};
      default: return {5'd2, 5'd3, 5'd5, 5'd6};
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] copy(input logic signed [9:0] value, input logic [4:0] place,
                                            input logic negative);
    logic [WIDTH-1:0] shifted;
    if (place == NONE) begin
      return '0;
    end
    shifted = WIDTH'(value) << place[3:0];
    return negative ? ~shifted : shifted;
  endfunction

  logic [1:0]            magnitude_q;
  logic [1:0]            magnitude_i;
  logic [3:0][4:0]       place_q;
  logic [3:0][4:0]       place_i;
  logic                  flip_q;
  logic                  flip_i;
  logic [3:0]            ones;
  logic [8:0][WIDTH-1:0] operand;
  logic [WIDTH-1:0]      sum;
  logic [WIDTH-1:0]      carry;
  logic [WIDTH-1:0]      total;

  assign magnitude_q = {outer_i, outer_q};
  assign magnitude_i = {outer_q, outer_i};
  assign place_q     = places(magnitude_q);
  assign place_i     = places(magnitude_i);
  assign flip_q      = negative_i;
  assign flip_i      = !negative_q;
  assign ones        = (flip_q ? (magnitude_q == 2'd1 ? 4'd2 : 4'd4) : 4'd0)
                     + (flip_i ? (magnitude_i == 2'd1 ? 4'd2 : 4'd4) : 4'd0);

  for (genvar k = 0; k < 4; k++) begin : g_copy
    assign operand[k]     = copy(z_q, place_q[k], flip_q);
    assign operand[4 + k] = copy(z_i, place_i[k], flip_i);
  end

  // theta_use * 256 and the rounding half share the last operand
  assign operand[8] = {theta_use, 8'd128 + 8'(ones)};

  svr_lane_csa #(
      .COUNT (9),
      .WIDTH (WIDTH)
  ) tree (
      .operand (operand),
      .sum     (sum),
      .carry   (carry)
  );

  assign total = sum + carry;

  // Clamp of e to 8 bits, decided on x against the limits of each weight
  // e exceeds 127 for x >= 101, 503 or 907 and falls below -128 for
  // x <= -101, -507 or -914 with W = 326, 65 or 36.
  logic [4:0][CROSS-1:0] cross_operand;
  logic [CROSS-1:0]      cross_sum;
  logic [CROSS-1:0]      cross_carry;
  logic [CROSS-1:0]      above_limit;
  logic [CROSS-1:0]      below_limit;
  logic [CROSS-1:0]      above;
  logic [CROSS-1:0]      below;

  always_comb begin
    cross_operand[0] = negative_i ? ~CROSS'(z_q) : CROSS'(z_q);
    cross_operand[1] = outer_i ? (negative_i ? ~(CROSS'(z_q) << 1) : CROSS'(z_q) << 1) : '0;
    cross_operand[2] = negative_q ? CROSS'(z_i) : ~CROSS'(z_i);
    cross_operand[3] = outer_q ? (negative_q ? CROSS'(z_i) << 1 : ~(CROSS'(z_i) << 1)) : '0;
    cross_operand[4] = CROSS'(negative_i) + CROSS'(negative_i && outer_i)
                     + CROSS'(!negative_q) + CROSS'(!negative_q && outer_q);
    case ({outer_i, outer_q})
      2'b00:   {above_limit, below_limit} = {-CROSS'(101), CROSS'(100)};
      2'b11:   {above_limit, below_limit} = {-CROSS'(907), CROSS'(913)};
      default: {above_limit, below_limit} = {-CROSS'(503), CROSS'(506)};
    endcase
  end

  svr_lane_csa #(
      .COUNT (5),
      .WIDTH (CROSS)
  ) cross_tree (
      .operand (cross_operand),
      .sum     (cross_sum),
      .carry   (cross_carry)
  );

  assign above = cross_sum + cross_carry + above_limit;
  assign below = cross_sum + cross_carry + below_limit;

  // L8 phase term
  always_ff @(posedge clk_core) begin
    if (!above[CROSS-1]) begin
      phase <= theta_use + 10'd127;
    end else if (below[CROSS-1]) begin
      phase <= theta_use - 10'd128;
    end else begin
      phase <= 10'(total >> 8);
    end
  end

endmodule
