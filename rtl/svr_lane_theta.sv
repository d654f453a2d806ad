// ============================================================================
// svr_lane_theta.sv  Lane angle accumulator and its three-term update
// ============================================================================

module svr_lane_theta (
    input  logic        clk_core,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        valid_l8,
    input  logic [9:0]  phase,
    input  logic [10:0] phase_from_outer,
    input  logic [10:0] phase_from_inner,
    input  logic [2:0]  phase_gain,
    input  logic        phase_enable,
    output logic [9:0]  theta_high
);

  // Each aligned difference t_j keeps the low byte of its term, so
  // t_j = (phase_j[7:0] - theta[15:8]) + 256 * s_j with a small step s_j
  // that follows from the quadrants of the reference, the term and theta.
  // theta + a * 2^s is formed as ((theta >> s) + a) << s with the low s bits
  // kept, s = 7 - g, and 256 * (theta >> s) + K * T + 128 is summed in one
  // carry-save tree, so one adder closes the loop. 26 bits keep the result
  // exact modulo 2^18.
  localparam int WIDTH = 26;

  typedef logic [WIDTH-1:0] word_t;

  // Window of valid terms
  logic [17:0] theta;
  logic [2:0]  shift;
  logic        valid_outer;
  logic        valid_inner;
  logic        three;
  logic        two;

  assign theta_high  = theta[17:8];
  assign shift       = ~phase_gain;
  assign valid_outer = phase_from_outer[10];
  assign valid_inner = phase_from_inner[10];
  assign three       = valid_outer && valid_inner;
  assign two         = valid_outer != valid_inner;

  // Quadrant steps, reference = inner term if valid, else own term
  function automatic logic signed [1:0] turn(input logic [7:0] term, input logic [7:0] reference);
    logic signed [8:0] difference;
    difference = $signed({1'b0, term}) - $signed({1'b0, reference});
    if (difference < -9'sd128) begin
      return 2'sd1;
    end
    if (difference > 9'sd127) begin
      return -2'sd1;
    end
    return 2'sd0;
  endfunction

  function automatic logic signed [2:0] step(input logic [1:0] quadrant, input logic below);
    case (quadrant)
      2'd0:    return 3'sd0;
      2'd1:    return 3'sd1;
      2'd2:    return below ? 3'sd2 : -3'sd2;
      default: return -3'sd1;
    endcase
  endfunction

  // The turns come late, so each step is formed for all three turns and chosen after.
  function automatic logic signed [2:0] turned(input logic [1:0] quadrant, input logic below,
                                               input logic signed [1:0] direction);
    case (direction)
      2'sd1:   return step(quadrant + 2'd1, below);
      -2'sd1:  return step(quadrant - 2'd1, below);
      default: return step(quadrant, below);
    endcase
  endfunction

  logic [9:0]        reference;
  logic [1:0]        quadrant;
  logic signed [1:0] turn_own;
  logic signed [1:0] turn_outer;
  logic signed [2:0] step_own;
  logic signed [2:0] step_outer;
  logic signed [2:0] step_inner;
  logic signed [3:0] steps;

  assign reference  = valid_inner ? phase_from_inner[9:0] : phase;
  assign quadrant   = reference[9:8] - theta_high[9:8];
  assign turn_own   = valid_inner ? turn(phase[7:0], reference[7:0]) : 2'sd0;
  assign turn_outer = turn(phase_from_outer[7:0], reference[7:0]);
  assign step_own   = turned(quadrant, phase[7:0] < theta_high[7:0], turn_own);
  assign step_outer = valid_outer ? turned(quadrant, phase_from_outer[7:0] < theta_high[7:0], turn_outer) : 3'sd0;
  assign step_inner = valid_inner ? step(quadrant, phase_from_inner[7:0] < theta_high[7:0]) : 3'sd0;
  assign steps      = 4'(step_own) + 4'(step_outer) + 4'(step_inner);

  // K * phase[7:0] as shifted copies, K = 85 (bits 6 4 2 0), 128 or 256
  function automatic logic [3:0][WIDTH-1:0] copies(input logic [7:0] term, input logic valid,
                                                   input logic thirds, input logic halves);
    word_t base;
    base = valid ? word_t'(term) : '0;
    return {thirds ? base : '0, thirds ? base << 2 : '0, thirds ? base << 4 : '0,
            thirds ? base << 6 : halves ? base << 7 : base << 8};
  endfunction

  logic [3:0][WIDTH-1:0] own;
  logic [3:0][WIDTH-1:0] outer;
  logic [3:0][WIDTH-1:0] inner;

  assign own   = copies(phase[7:0], 1'b1, three, two);
  assign outer = copies(phase_from_outer[7:0], valid_outer, three, two);
  assign inner = copies(phase_from_inner[7:0], valid_inner, three, two);

  // Angle terms: -n * K * theta[15:8] (n * K = 256, or 255 for three terms),
  // 256 * (theta >> s), and the own term's lowest copy in the free low byte
  word_t angle;
  word_t kept;

  assign angle = {10'h3ff, ~theta_high[7:0], own[3][7:0]};
  assign kept  = {theta >> shift, three ? theta_high[7:0] : 8'd0};

  // Late term 256 * K * steps, with the rounding half and the 256 that
  // completes the negated angle
  word_t late;

  always_comb begin
    case ({three, two})
      2'b10:   late = word_t'(384) + word_t'(steps) * word_t'(21760);
      2'b01:   late = word_t'(384) + word_t'(steps) * word_t'(32768);
      default: late = word_t'(384) + word_t'(steps) * word_t'(65536);
    endcase
  end

  // Carry-save tree of the early terms, then the late term
  logic [12:0][WIDTH-1:0] early;
  logic [2:0][WIDTH-1:0]  final_terms;
  word_t                  early_sum;
  word_t                  early_carry;
  word_t                  final_sum;
  word_t                  final_carry;

  assign early = {inner, outer, own[2:0], angle, kept};

  svr_lane_csa #(
      .COUNT (13),
      .WIDTH (WIDTH)
  ) early_tree (
      .operand (early),
      .sum     (early_sum),
      .carry   (early_carry)
  );

  assign final_terms = {late, early_carry, early_sum};

  svr_lane_csa #(
      .COUNT (3),
      .WIDTH (WIDTH)
  ) final_tree (
      .operand (final_terms),
      .sum     (final_sum),
      .carry   (final_carry)
  );

  // L9 update behind the clock gate
  word_t       total;
  logic [17:0] low_mask;
  logic [17:0] theta_next;
  logic        update;
  logic        theta_clock;

  assign total      = final_sum + final_carry;
  assign low_mask   = ~(18'h3ffff << shift);
  assign theta_next = (18'(total >> 8) << shift) | (theta & low_mask);
  assign update     = valid_l8 && phase_enable;

  svr_clock_gate theta_gate (
      .clk         (clk_core),
      .enable      (update),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (theta_clock)
  );

  always_ff @(posedge theta_clock) begin
    if (reset) begin
      theta <= '0;
    end else begin
      theta <= theta_next;
    end
  end

endmodule
