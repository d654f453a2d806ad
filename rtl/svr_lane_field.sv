// ============================================================================
// svr_lane_field.sv  Signal field from the derotated vector
// ============================================================================

module svr_lane_field (
    input  logic               clk_core,
    input  logic signed [9:0]  u2,
    input  logic signed [9:0]  u3,
    input  logic [11:0]        reciprocal,
    output logic signed [9:0]  field_i,
    output logic signed [9:0]  field_q
);

  localparam int WIDTH = 22;

  function automatic logic signed [9:0] saturate_10(input logic signed [13:0] value);
    if (value > 14'sd511) begin
      return 10'sd511;
    end
    if (value < -14'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  // L4 products u2 * r and -(u3 * r) in carry-save form, with the rounding half
  logic [1:0][9:0] factor;

  assign factor = {u3, u2};

  for (genvar k = 0; k < 2; k++) begin : g_axis
    logic [5:0][WIDTH-1:0] partial;
    logic [5:0][WIDTH-1:0] operand;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;
    logic [WIDTH-1:0]      product_sum;
    logic [WIDTH-1:0]      product_carry;
    logic [WIDTH-1:0]      total;

    svr_lane_booth #(
        .MULTIPLICAND (13),
        .MULTIPLIER   (10),
        .WIDTH        (WIDTH)
    ) product (
        .multiplicand ({1'b0, reciprocal}),
        .multiplier   (factor[k]),
        .negate       (1'(k)),
        .operand      (partial)
    );

    assign operand[4:0] = partial[4:0];
    assign operand[5]   = partial[5] | WIDTH'(128);

    svr_lane_csa #(
        .COUNT (6),
        .WIDTH (WIDTH)
    ) tree (
        .operand (operand),
        .sum     (sum),
        .carry   (carry)
    );

    always_ff @(posedge clk_core) begin
      product_sum   <= sum;
      product_carry <= carry;
    end

    assign total = product_sum + product_carry;
  end

  // L5 rounding
  always_ff @(posedge clk_core) begin
    field_i <= saturate_10(14'(g_axis[0].total >> 8));
    field_q <= saturate_10(14'(g_axis[1].total >> 8));
  end

endmodule
