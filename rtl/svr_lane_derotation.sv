// ============================================================================
// svr_lane_derotation.sv  Phase rotation products from the angle table
// ============================================================================

module svr_lane_derotation (
    input  logic               clk_core,
    input  logic signed [9:0]  field_i,
    input  logic signed [9:0]  field_q,
    input  logic [9:0]         theta_high,
    input  logic [1:0]         quadrant,
    output logic [1:0][19:0]   product_ic,
    output logic [1:0][19:0]   product_qs,
    output logic [1:0][19:0]   product_qc,
    output logic [1:0][19:0]   product_is,
    output logic [9:0]         theta_use
);

  localparam int WIDTH = 20;

  // Lookup angle with the quadrant offset, bits 9:1
  logic [8:0]        address;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  assign address = {theta_high[9:8] + quadrant, theta_high[7:1]};

  svr_lane_table lookup (
      .address (address),
      .cosine  (cosine),
      .sine    (sine)
  );

  // L6 products I*c, Q*s, Q*c and -(I*s) in carry-save form
  // The field is the Booth-coded factor because it is ready early, and the
  // rounding half for each rotation sum rides in the first product of the sum.
  logic [3:0][9:0] table_factor;
  logic [3:0][9:0] field_factor;

  assign table_factor = {sine, cosine, sine, cosine};
  assign field_factor = {field_i, field_q, field_q, field_i};

  for (genvar k = 0; k < 4; k++) begin : g_product
    localparam logic             NEGATE = k == 3;
    localparam logic [WIDTH-1:0] HALF   = k % 2 == 0 ? WIDTH'(128) : WIDTH'(0);

    logic [5:0][WIDTH-1:0] partial;
    logic [5:0][WIDTH-1:0] operand;
    logic [WIDTH-1:0]      sum;
    logic [WIDTH-1:0]      carry;

    svr_lane_booth #(
        .MULTIPLICAND (10),
        .MULTIPLIER   (10),
        .WIDTH        (WIDTH)
    ) booth (
        .multiplicand (table_factor[k]),
        .multiplier   (field_factor[k]),
        .negate       (NEGATE),
        .operand      (partial)
    );

    assign operand[4:0] = partial[4:0];
    assign operand[5]   = partial[5] | HALF;

    svr_lane_csa #(
        .COUNT (6),
        .WIDTH (WIDTH)
    ) tree (
        .operand (operand),
        .sum     (sum),
        .carry   (carry)
    );
  end

  always_ff @(posedge clk_core) begin
    product_ic <= {g_product[0].carry, g_product[0].sum};
    product_qs <= {g_product[1].carry, g_product[1].sum};
    product_qc <= {g_product[2].carry, g_product[2].sum};
    product_is <= {g_product[3].carry, g_product[3].sum};
    theta_use  <= theta_high;
  end

endmodule
