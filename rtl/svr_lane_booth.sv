// ============================================================================
// svr_lane_booth.sv  Radix-4 Booth partial products of a signed product
// ============================================================================

module svr_lane_booth #(
    parameter int MULTIPLICAND = 10,
    parameter int MULTIPLIER   = 10,
    parameter int WIDTH        = 20,
    parameter int DIGITS       = MULTIPLIER / 2
) (
    input  logic [MULTIPLICAND-1:0]    multiplicand,
    input  logic [MULTIPLIER-1:0]      multiplier,
    input  logic                       negate,
    output logic [DIGITS:0][WIDTH-1:0] operand
);

  // Both factors are signed. The sum of all operands modulo 2^WIDTH is the
  // product, or its negative when negate is set. The last operand holds the
  // ones that complete each negated partial product.
  logic [WIDTH-1:0]  extended;
  logic [MULTIPLIER:0] window;
  logic [DIGITS-1:0] negative;

  assign extended = WIDTH'($signed(multiplicand));
  assign window   = {multiplier, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic [WIDTH-1:0] magnitude;

    assign bits        = window[2*k +: 3];
    assign one         = bits[1] ^ bits[0];
    assign two         = (bits == 3'b100) || (bits == 3'b011);
    assign negative[k] = bits[2] ^ negate;
    assign magnitude   = one ? extended : two ? extended << 1 : '0;
    assign operand[k]  = (magnitude ^ {WIDTH{negative[k]}}) << (2 * k);
  end

  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value[2*k] = bits[k];
    end
    return value;
  endfunction

  assign operand[DIGITS] = spread(negative);

endmodule
