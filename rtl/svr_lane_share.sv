// ============================================================================
// svr_lane_share.sv  Tracking share, partial sums and capture tap
// ============================================================================

module svr_lane_share (
    input  logic               clk_core,
    input  logic [7:0]         s0_l1,
    input  logic [9:0]         pm_in,
    input  logic [9:0]         qm_in,
    input  logic               valid_l3,
    input  logic signed [9:0]  u1,
    input  logic signed [9:0]  u2,
    input  logic signed [9:0]  u3,
    input  logic               selected,
    input  logic [31:0]        stokes_l1,
    input  logic               valid_l1,
    input  logic               mark_l1,
    input  logic [117:0]       sum_in,
    output logic [117:0]       sum_out
);

  localparam int WIDTH = 22;

  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // S0 of the word, and 2*S0 - Pm and 2*S0 - Qm at L3
  // Pm and Qm are taken from coef_in at the L3 edge, which is the value the
  // multiplier copy holds at the L4 edge, so the offsets match the bus exactly.
  logic [7:0]         s0_l2;
  logic [7:0]         s0_l3;
  logic signed [11:0] offset_p;
  logic signed [11:0] offset_q;

  always_ff @(posedge clk_core) begin
    s0_l2    <= s0_l1;
    s0_l3    <= s0_l2;
    offset_p <= $signed({3'b000, s0_l2, 1'b0}) - $signed({2'b00, pm_in});
    offset_q <= $signed({3'b000, s0_l2, 1'b0}) - $signed({2'b00, qm_in});
  end

  // Power term and its deviations dp = p - Pm and dq = q - Qm
  logic signed [11:0] p;
  logic signed [11:0] dp;
  logic signed [11:0] dq;

  assign p  = $signed({3'b000, s0_l3, 1'b0}) + 12'(u1);
  assign dp = offset_p + 12'(u1);
  assign dq = offset_q - 12'(u1);

  // Gradient terms dp * u2 and dp * u3, summed as (2*S0 - Pm) * u + u1 * u
  logic [1:0][9:0] factor;

  assign factor = {u3, u2};

  for (genvar k = 0; k < 2; k++) begin : g_gradient
    logic [5:0][WIDTH-1:0]  partial_offset;
    logic [5:0][WIDTH-1:0]  partial_u1;
    logic [11:0][WIDTH-1:0] operand;
    logic [WIDTH-1:0]       sum;
    logic [WIDTH-1:0]       carry;
    logic [WIDTH-1:0]       total;

    svr_lane_booth #(
        .MULTIPLICAND (12),
        .MULTIPLIER   (10),
        .WIDTH        (WIDTH)
    ) offset_product (
        .multiplicand (offset_p),
        .multiplier   (factor[k]),
        .negate       (1'b0),
        .operand      (partial_offset)
    );

    svr_lane_booth #(
        .MULTIPLICAND (10),
        .MULTIPLIER   (10),
        .WIDTH        (WIDTH)
    ) u1_product (
        .multiplicand (u1),
        .multiplier   (factor[k]),
        .negate       (1'b0),
        .operand      (partial_u1)
    );

    assign operand[5:0]  = partial_offset;
    assign operand[10:6] = partial_u1[4:0];
    assign operand[11]   = partial_u1[5] | WIDTH'(128);

    svr_lane_csa #(
        .COUNT (12),
        .WIDTH (WIDTH)
    ) tree (
        .operand (operand),
        .sum     (sum),
        .carry   (carry)
    );

    assign total = sum + carry;
  end

  // Spread difference |dp| - |dq|, as one sum with the negations' ones as carries
  // Both magnitudes stay below 1536, so the difference never reaches the 12-bit clamp.
  logic [2:0][11:0] spread;
  logic [11:0]      spread_sum;
  logic [11:0]      spread_carry;
  logic [11:0]      d;

  assign spread[0] = dp[11] ? ~dp : dp;
  assign spread[1] = dq[11] ? dq : ~dq;
  assign spread[2] = {10'd0, dp[11] && !dq[11], dp[11] != !dq[11]};

  svr_lane_csa #(
      .COUNT (3),
      .WIDTH (12)
  ) spread_tree (
      .operand (spread),
      .sum     (spread_sum),
      .carry   (spread_carry)
  );

  assign d = spread_sum + spread_carry;

  // L4 share register, zero for an invalid word
  // g2 and g3 are held before their 12-bit clamp, which is applied on the way
  // into the L5 sum, to keep the clamp out of the multiplier's stage.
  logic        share_count;
  logic [7:0]  share_s0;
  logic [11:0] share_p;
  logic [13:0] share_g2;
  logic [13:0] share_g3;
  logic [11:0] share_d;

  always_ff @(posedge clk_core) begin
    share_count <= valid_l3;
    if (valid_l3) begin
      share_s0 <= s0_l3;
      share_p  <= p;
      share_g2 <= 14'(g_gradient[0].total >> 8);
      share_g3 <= 14'(g_gradient[1].total >> 8);
      share_d  <= d;
    end else begin
      share_s0 <= '0;
      share_p  <= '0;
      share_g2 <= '0;
      share_g3 <= '0;
      share_d  <= '0;
    end
  end

  // L5 partial sums with 16-bit wrap, and the capture field
  logic signed [11:0] g2;
  logic signed [11:0] g3;

  assign g2 = saturate_12(share_g2);
  assign g3 = saturate_12(share_g3);

  always_ff @(posedge clk_core) begin
    sum_out[3:0]    <= sum_in[3:0] + {3'b000, share_count};
    sum_out[19:4]   <= sum_in[19:4] + {8'h00, share_s0};
    sum_out[35:20]  <= sum_in[35:20] + {{4{share_p[11]}}, share_p};
    sum_out[51:36]  <= sum_in[51:36] + {{4{g2[11]}}, g2};
    sum_out[67:52]  <= sum_in[67:52] + {{4{g3[11]}}, g3};
    sum_out[83:68]  <= sum_in[83:68] + {{4{share_d[11]}}, share_d};
    sum_out[117:84] <= selected ? {mark_l1, valid_l1, stokes_l1} : sum_in[117:84];
  end

endmodule
