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
  // kept, s = 7 - g, and 256 * (theta >> s) + K * T + 128 is summed in carry-save
  // form, so one adder closes the loop. 26 bits keep the result exact modulo 2^18.
  //
  // The neighbour terms arrive late from the pins. Each window of valid terms
  // therefore has a sum of its own, the steps are chosen among candidates by
  // the late compares, and the valid bits pick one sum just before the adder.
  localparam int WIDTH = 26;

  typedef logic [WIDTH-1:0] word_t;

  logic [17:0] theta;
  logic [2:0]  shift;
  logic [7:0]  outer;
  logic [9:0]  inner;
  logic        valid_outer;
  logic        valid_inner;

  assign theta_high  = theta[17:8];
  assign shift       = ~phase_gain;
  assign outer       = phase_from_outer[7:0];
  assign inner       = phase_from_inner[9:0];
  assign valid_outer = phase_from_outer[10];
  assign valid_inner = phase_from_inner[10];

  // ==========================================================================
  // Quadrant steps
  // ==========================================================================

  function automatic logic signed [2:0] step(input logic [1:0] quadrant, input logic below);
    case (quadrant)
      2'd0:    return 3'sd0;
      2'd1:    return 3'sd1;
      2'd2:    return below ? 3'sd2 : -3'sd2;
      default: return -3'sd1;
    endcase
  endfunction

  // The low-byte difference lies beyond -128 or 127 only when the top bits
  // differ and the low seven bits compare the same way, so a seven-bit compare
  // decides the turn.
  function automatic logic signed [1:0] turn(input logic [7:0] term, input logic [7:0] reference);
    logic above;
    above = term[6:0] >= reference[6:0];
    if (!term[7] && reference[7] && !above) begin
      return 2'sd1;
    end
    if (term[7] && !reference[7] && above) begin
      return -2'sd1;
    end
    return 2'sd0;
  endfunction

  function automatic logic signed [3:0] steps_for(input logic signed [2:0] fixed, input logic [1:0] quadrant,
                                                   input logic [1:0] direction, input logic below);
    return 4'(fixed) + 4'(step(quadrant + direction, below));
  endfunction

  // Quadrants and compares
  logic [1:0]        quadrant_own;
  logic [1:0]        quadrant_inner;
  logic              below_own;
  logic              below_outer;
  logic              below_inner;
  logic signed [1:0] turn_outer_own;
  logic signed [1:0] turn_own_inner;
  logic signed [1:0] turn_outer_inner;
  logic signed [2:0] step_own;

  assign quadrant_own     = phase[9:8] - theta[17:16];
  assign quadrant_inner   = inner[9:8] - theta[17:16];
  assign below_own        = phase[7:0] < theta[15:8];
  assign below_outer      = outer < theta[15:8];
  assign below_inner      = inner[7:0] < theta[15:8];
  assign turn_outer_own   = turn(outer, phase[7:0]);
  assign turn_own_inner   = turn(phase[7:0], inner[7:0]);
  assign turn_outer_inner = turn(outer, inner[7:0]);
  assign step_own         = step(quadrant_own, below_own);

  // Step sums for each turn (-1, 0, +1) and compare result of the late term
  logic [2:0][1:0][3:0] outer_pair_choices;
  logic [2:0][1:0][3:0] inner_pair_choices;
  logic [2:0][1:0][3:0] outer_three_choices;

  for (genvar t = 0; t < 3; t++) begin : g_turn
    for (genvar b = 0; b < 2; b++) begin : g_below
      localparam logic [1:0] DIRECTION = 2'(t - 1);
      localparam logic       BELOW     = b == 1;

      assign outer_pair_choices[t][b]  = steps_for(step_own, quadrant_own, DIRECTION, BELOW);
      assign inner_pair_choices[t][b]  = steps_for(step(quadrant_inner, BELOW), quadrant_inner, DIRECTION, below_own);
      assign outer_three_choices[t][b] = steps_for(3'sd0, quadrant_inner, DIRECTION, BELOW);
    end
  end

  // Late choice by turn and compare
  function automatic logic [3:0] pick(input logic [2:0][1:0][3:0] choices, input logic signed [1:0] direction,
                                      input logic below);
    case (direction)
      2'sd1:   return choices[2][below];
      -2'sd1:  return choices[0][below];
      default: return choices[1][below];
    endcase
  endfunction

  logic signed [3:0] steps_outer_pair;
  logic signed [3:0] steps_inner_pair;
  logic signed [3:0] steps_outer_three;

  assign steps_outer_pair  = pick(outer_pair_choices, turn_outer_own, below_outer);
  assign steps_inner_pair  = pick(inner_pair_choices, turn_own_inner, below_inner);
  assign steps_outer_three = pick(outer_three_choices, turn_outer_inner, below_outer);

  // ==========================================================================
  // Sums of each window
  // ==========================================================================

  // Own term alone
  word_t             kept;
  logic signed [9:0] difference_own;
  word_t             own_alone;

  assign kept           = (word_t'(theta) >> shift) << 8;
  assign difference_own = phase - theta_high;
  assign own_alone      = word_t'(difference_own) << 8;

  // Pairs, K = 128
  // The constant 384, the rounding half and the 256 that completes the
  // negated angle, rides in free bits 6 and 7 of the words.
  logic [2:0][WIDTH-1:0] pair_terms;
  word_t                 pair_sum;
  word_t                 pair_carry;
  word_t                 outer_pair;
  word_t                 inner_pair;

  assign pair_terms = {{10'h3ff, ~theta[15:8], 8'h80}, {theta >> shift, 8'h80},
                       word_t'({phase[7:0], 7'h40})};

  svr_lane_csa #(
      .COUNT (3),
      .WIDTH (WIDTH)
  ) pair_tree (
      .operand (pair_terms),
      .sum     (pair_sum),
      .carry   (pair_carry)
  );

  assign outer_pair = (word_t'(steps_outer_pair) << 15) | word_t'({outer, 7'h40});
  assign inner_pair = (word_t'(steps_inner_pair) << 15) | word_t'({inner[7:0], 7'h40});

  logic [2:0][WIDTH-1:0] outer_final;
  logic [2:0][WIDTH-1:0] inner_final;
  word_t                 outer_sum;
  word_t                 outer_carry;
  word_t                 inner_sum;
  word_t                 inner_carry;

  assign outer_final = {outer_pair, pair_carry, pair_sum};
  assign inner_final = {inner_pair, pair_carry, pair_sum};

  svr_lane_csa #(
      .COUNT (3),
      .WIDTH (WIDTH)
  ) outer_tree (
      .operand (outer_final),
      .sum     (outer_sum),
      .carry   (outer_carry)
  );

  svr_lane_csa #(
      .COUNT (3),
      .WIDTH (WIDTH)
  ) inner_tree (
      .operand (inner_final),
      .sum     (inner_sum),
      .carry   (inner_carry)
  );

  // Three terms, K = 85
  // 85 * phase[7:0] is four copies at bits 0, 2, 4 and 6, less 255 * theta[15:8].
  // The steps follow as 85 * 256 * steps, with the constant 384.
  logic [12:0][WIDTH-1:0] three_terms;
  word_t                  three_sum;
  word_t                  three_carry;
  logic [3:0][WIDTH-1:0]  three_final;
  word_t                  inner_steps;
  word_t                  outer_steps;
  word_t                  three_total_sum;
  word_t                  three_total_carry;

  assign three_terms = {word_t'(outer) << 6, word_t'(outer) << 4, word_t'(outer) << 2, word_t'(outer),
                        word_t'(inner[7:0]) << 6, word_t'(inner[7:0]) << 4, word_t'(inner[7:0]) << 2,
                        word_t'(inner[7:0]), word_t'(phase[7:0]) << 6, word_t'(phase[7:0]) << 4,
                        word_t'(phase[7:0]) << 2, {10'h3ff, ~theta[15:8], phase[7:0]},
                        {theta >> shift, theta[15:8]}};

  svr_lane_csa #(
      .COUNT (13),
      .WIDTH (WIDTH)
  ) three_tree (
      .operand (three_terms),
      .sum     (three_sum),
      .carry   (three_carry)
  );

  assign inner_steps = word_t'(384) + (word_t'(steps_inner_pair * 10'sd85) << 8);
  assign outer_steps = word_t'(steps_outer_three * 10'sd85) << 8;
  assign three_final = {outer_steps, inner_steps, three_carry, three_sum};

  svr_lane_csa #(
      .COUNT (4),
      .WIDTH (WIDTH)
  ) three_step_tree (
      .operand (three_final),
      .sum     (three_total_sum),
      .carry   (three_total_carry)
  );

  // ==========================================================================
  // Window select and update
  // ==========================================================================

  word_t sum;
  word_t carry;

  always_comb begin
    case ({valid_inner, valid_outer})
      2'b11: begin
        sum   = three_total_sum;
        carry = three_total_carry;
      end
      2'b10: begin
        sum   = inner_sum;
        carry = inner_carry;
      end
      2'b01: begin
        sum   = outer_sum;
        carry = outer_carry;
      end
      default: begin
        sum   = kept;
        carry = own_alone;
      end
    endcase
  end

  // L9 update behind the clock gate
  word_t       total;
  logic [17:0] low_mask;
  logic [17:0] theta_next;
  logic        update;
  logic        theta_clock;

  assign total      = sum + carry;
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
