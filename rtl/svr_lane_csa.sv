// ============================================================================
// svr_lane_csa.sv  Carry-save adder tree
// ============================================================================

module svr_lane_csa #(
    parameter int COUNT = 3,
    parameter int WIDTH = 8
) (
    input  logic [COUNT-1:0][WIDTH-1:0] operand,
    output logic [WIDTH-1:0]            sum,
    output logic [WIDTH-1:0]            carry
);

  // Each level compresses the operands in groups of three and passes the rest
  // on behind them, so operands listed last may arrive later. The sum of the
  // outputs equals the sum of the operands modulo 2^WIDTH.
  function automatic int after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int depth(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels    = 0;
    while (remaining > 2) begin
      remaining = after(remaining);
      levels++;
    end
    return levels;
  endfunction

  function automatic int width_at(input int level);
    int remaining;
    remaining = COUNT;
    for (int l = 0; l < level; l++) begin
      remaining = after(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = depth(COUNT);

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int N = width_at(l);

    logic [N-1:0][WIDTH-1:0] vector;

    if (l == 0) begin : g_input
      assign vector = operand;
    end else begin : g_reduce
      localparam int P     = width_at(l - 1);
      localparam int TRIOS = P / 3;

      for (genvar k = 0; k < TRIOS; k++) begin : g_trio
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a               = g_level[l-1].vector[3*k];
        assign b               = g_level[l-1].vector[3*k+1];
        assign c               = g_level[l-1].vector[3*k+2];
        assign vector[2*k]     = a ^ b ^ c;
        assign vector[2*k+1]   = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar k = 0; k < P % 3; k++) begin : g_pass
        assign vector[2*TRIOS+k] = g_level[l-1].vector[3*TRIOS+k];
      end
    end
  end

  assign sum   = g_level[LEVELS].vector[0];
  assign carry = g_level[LEVELS].vector[1];

endmodule
