// ============================================================================
// svr_lane_slicer.sv  Derotated field, 16QAM decision and soft values
// ============================================================================

module svr_lane_slicer (
    input  logic               clk_core,
    input  logic [1:0][19:0]   product_ic,
    input  logic [1:0][19:0]   product_qs,
    input  logic [1:0][19:0]   product_qc,
    input  logic [1:0][19:0]   product_is,
    input  logic [9:0]         theta_in,
    output logic [15:0]        decision,
    output logic signed [9:0]  z_i,
    output logic signed [9:0]  z_q,
    output logic [9:0]         theta_use
);

  localparam int WIDTH = 20;

  function automatic logic signed [9:0] saturate_10(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'sd511;
    end
    if (value < -12'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [5:0] saturate_6(input logic signed [7:0] value);
    if (value > 8'sd31) begin
      return 6'sd31;
    end
    if (value < -8'sd32) begin
      return -6'sd32;
    end
    return value[5:0];
  endfunction

  // Gray bits {z >= 0, -128 <= z < 128} from bits 11:7 of the unclamped z
  function automatic logic [1:0] gray(input logic [4:0] top);
    return {!top[4], top == 5'b00000 || top == 5'b11111};
  endfunction

  // Rotation sums, already holding the rounding half of z
  // The soft value takes a second sum with 2^11 more, which rounds the
  // unclamped z by 2^4 and gives the same result as rounding the clamped z.
  for (genvar k = 0; k < 2; k++) begin : g_axis
    logic [3:0][WIDTH-1:0] operand;
    logic [2:0][WIDTH-1:0] rounded;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;
    logic [WIDTH-1:0]      soft_sum;
    logic [WIDTH-1:0]      soft_carry;
    logic [WIDTH-1:0]      total;
    logic [WIDTH-1:0]      soft_total;
    logic [11:0]           rounded_z;
    logic [7:0]            soft_value;

    if (k == 0) begin : g_in_phase
      assign operand = {product_qs, product_ic};
    end else begin : g_quadrature
      assign operand = {product_is, product_qc};
    end

    svr_lane_csa #(
        .COUNT (4),
        .WIDTH (WIDTH)
    ) tree (
        .operand (operand),
        .sum     (sum),
        .carry   (carry)
    );

    assign rounded = {WIDTH'(2048), carry, sum};

    svr_lane_csa #(
        .COUNT (3),
        .WIDTH (WIDTH)
    ) soft_tree (
        .operand (rounded),
        .sum     (soft_sum),
        .carry   (soft_carry)
    );

    assign total      = sum + carry;
    assign soft_total = soft_sum + soft_carry;
    assign rounded_z  = 12'(total >> 8);
    assign soft_value = 8'(soft_total >> 12);
  end

  // L7 decision register, z and the angle in use
  always_ff @(posedge clk_core) begin
    decision[1:0]   <= gray(g_axis[0].rounded_z[11:7]);
    decision[3:2]   <= gray(g_axis[1].rounded_z[11:7]);
    decision[9:4]   <= saturate_6(g_axis[0].soft_value);
    decision[15:10] <= saturate_6(g_axis[1].soft_value);
    z_i             <= saturate_10(g_axis[0].rounded_z);
    z_q             <= saturate_10(g_axis[1].rounded_z);
    theta_use       <= theta_in;
  end

endmodule
