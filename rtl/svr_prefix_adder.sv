// ============================================================================
// svr_prefix_adder.sv  Kogge-Stone adder with a late carry-in
// ============================================================================

module svr_prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // The tree forms each prefix's generate and propagate without the carry-in,
  // which joins in the last gate before the sum, so it may arrive late.
  logic [LEVELS:0][WIDTH-1:0] carry_generate;
  logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  logic [WIDTH:0]             carry;

  assign carry_generate[0]  = a & b;
  assign carry_propagate[0] = a ^ b;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        assign carry_generate[level][position] = carry_generate[level-1][position]
            | (carry_propagate[level-1][position] & carry_generate[level-1][position-SPAN]);
        assign carry_propagate[level][position] = carry_propagate[level-1][position]
            & carry_propagate[level-1][position-SPAN];
      end else begin : g_pass
        assign carry_generate[level][position]  = carry_generate[level-1][position];
        assign carry_propagate[level][position] = carry_propagate[level-1][position];
      end
    end
  end

  assign carry[0]       = carry_in;
  assign carry[WIDTH:1] = carry_generate[LEVELS] | (carry_propagate[LEVELS] & {WIDTH{carry_in}});
  assign sum            = carry_propagate[0] ^ carry[WIDTH-1:0];
  assign carry_out      = carry[WIDTH];

endmodule
