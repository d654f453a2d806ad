// ============================================================================
// svr_lane_rotation.sv  Stokes vector derotation by the matrix M
// ============================================================================

module svr_lane_rotation (
    input  logic               clk_core,
    input  logic [23:0]        components,
    input  logic [107:0]       matrix,
    output logic signed [9:0]  u1,
    output logic signed [9:0]  u2,
    output logic signed [9:0]  u3
);

  localparam int WIDTH = 21;

  function automatic logic signed [9:0] saturate_10(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'sd511;
    end
    if (value < -12'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  // L2 products m_ij * S_j, kept per row in carry-save form with the rounding half
  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [14:0][WIDTH-1:0] operand;
    logic [WIDTH-1:0]       sum;
    logic [WIDTH-1:0]       carry;
    logic [WIDTH-1:0]       row_sum;
    logic [WIDTH-1:0]       row_carry;
    logic [WIDTH-1:0]       total;

    for (genvar j = 0; j < 3; j++) begin : g_column
      logic [4:0][WIDTH-1:0] partial;

      svr_lane_booth #(
          .MULTIPLICAND (12),
          .MULTIPLIER   (8),
          .WIDTH        (WIDTH)
      ) product (
          .multiplicand (matrix[36*i+12*j +: 12]),
          .multiplier   (components[8*j +: 8]),
          .negate       (1'b0),
          .operand      (partial)
      );

      assign operand[5*j +: 4] = partial[3:0];

      if (j == 0) begin : g_round
        assign operand[5*j+4] = partial[4] | WIDTH'(256);
      end else begin : g_plain
        assign operand[5*j+4] = partial[4];
      end
    end

    svr_lane_csa #(
        .COUNT (15),
        .WIDTH (WIDTH)
    ) tree (
        .operand (operand),
        .sum     (sum),
        .carry   (carry)
    );

    always_ff @(posedge clk_core) begin
      row_sum   <= sum;
      row_carry <= carry;
    end

    assign total = row_sum + row_carry;
  end

  // L3 row sums, rounded to half units
  always_ff @(posedge clk_core) begin
    u1 <= saturate_10(12'(g_row[0].total >> 9));
    u2 <= saturate_10(12'(g_row[1].total >> 9));
    u3 <= saturate_10(12'(g_row[2].total >> 9));
  end

endmodule
