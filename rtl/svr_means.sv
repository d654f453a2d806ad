// ============================================================================
// svr_means.sv  Leaky means of the power, signal and spread terms
// ============================================================================

module svr_means (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [2:0][4:0]    lane_count,
    input  logic [11:0]        s0_sum,
    input  logic signed [15:0] p_sum,
    input  logic signed [15:0] d_sum,
    input  logic [2:0]         mean_shift,
    input  logic [1:0]         flip_shift,
    input  logic               hold,
    input  logic               flip,
    output logic [9:0]         pm,
    output logic [9:0]         qm,
    output logic [2:0]         spread_high
);

  localparam int TREE   = 37;
  localparam int RESULT = 26;

  logic [21:0]        pm_x;
  logic [21:0]        zm_x;
  logic signed [23:0] dm_x;

  // ==========================================================================
  // Mean updates
  // ==========================================================================

  // X + round((S * 2^12 - n * X) / 2^s) for each mean X, with s = 4 + mean_shift,
  // is floor(T / 2^11) with T = X * 2^11 + (S * 2^12 - n * X) * 2^(11-s) + 2^10.
  // The shift by s acts on S and X, which come from registers, and the final
  // shift and the rounding bit stay in place.
  for (genvar index = 0; index < 3; index++) begin : g_leak
    localparam int SPLIT = (index == 2) ? 34 : 33;

    logic signed [24:0]     mean;
    logic signed [16:0]     sum;
    logic signed [31:0]     mean_scaled;
    logic [3:0][TREE-1:0]   product;
    logic [4:0][TREE-1:0]   operand;
    logic [TREE-1:0]        tree_sum;
    logic [TREE-1:0]        tree_carry;
    logic [SPLIT-1:0]       low;
    logic                   split_carry;
    logic [TREE-SPLIT-1:0]  high [2];
    logic [1:0]             below;
    logic [1:0]             above;
    logic [23:0]            candidate [2];
    logic [23:0]            next;

    if (index == 0) begin : g_power
      assign mean = signed'({3'b0, pm_x});
      assign sum  = 17'(p_sum);
    end else if (index == 1) begin : g_zero
      assign mean = signed'({3'b0, zm_x});
      assign sum  = signed'({4'd0, s0_sum, 1'b0});
    end else begin : g_spread
      assign mean = 25'(dm_x);
      assign sum  = 17'(d_sum);
    end

    assign mean_scaled = 32'(mean) <<< (3'd7 - mean_shift);

    svr_lane_booth #(
        .MULTIPLICAND (32),
        .MULTIPLIER   (6),
        .WIDTH        (TREE)
    ) count_product (
        .multiplicand (mean_scaled),
        .multiplier   ({1'b0, lane_count[index]}),
        .negate       (1'b1),
        .operand      (product)
    );

    // The ones of the negated Booth rows are bits 0, 2 and 4, below the
    // rounding bit, and the rows themselves come last.
    assign operand[0]   = ((TREE'(sum) << 12) << (3'd7 - mean_shift)) | TREE'(1024) | TREE'(product[3][4:0]);
    assign operand[1]   = TREE'(mean) << 11;
    assign operand[4:2] = product[2:0];

    svr_lane_csa #(
        .COUNT (5),
        .WIDTH (TREE)
    ) tree (
        .operand (operand),
        .sum     (tree_sum),
        .carry   (tree_carry)
    );

    // The clamp tests the bits above the mean's range for either carry into
    // them, and the carry out of the low part picks one of two candidates.
    svr_prefix_adder #(
        .WIDTH (SPLIT)
    ) adder (
        .a         (tree_sum[SPLIT-1:0]),
        .b         (tree_carry[SPLIT-1:0]),
        .carry_in  (1'b0),
        .sum       (low),
        .carry_out (split_carry)
    );

    for (genvar carry_in = 0; carry_in < 2; carry_in++) begin : g_high
      assign high[carry_in]  = tree_sum[TREE-1:SPLIT] + tree_carry[TREE-1:SPLIT] + (TREE - SPLIT)'(carry_in);
      assign below[carry_in] = high[carry_in][TREE-SPLIT-1] && !(&high[carry_in] && index == 2);
      assign above[carry_in] = !high[carry_in][TREE-SPLIT-1] && (|high[carry_in]);

      if (index == 2) begin : g_signed
        assign candidate[carry_in] = below[carry_in] ? 24'h800000 : (above[carry_in] ? 24'h7FFFFF : {high[carry_in][0], low[33:11]});
      end else begin : g_unsigned
        assign candidate[carry_in] = below[carry_in] ? 24'h000000 : (above[carry_in] ? 24'h3FFFFF : {2'b0, low[32:11]});
      end
    end

    assign next = split_carry ? candidate[1] : candidate[0];
  end

  function automatic logic [21:0] clamp_unsigned(input logic signed [RESULT-1:0] value);
    if (value[RESULT-1]) begin
      return '0;
    end else if (|value[RESULT-2:22]) begin
      return '1;
    end else begin
      return value[21:0];
    end
  endfunction

  function automatic logic signed [23:0] clamp_signed(input logic signed [RESULT-1:0] value);
    if (value[RESULT-1] && !(&value[RESULT-2:23])) begin
      return 24'sh800000;
    end else if (!value[RESULT-1] && (|value[RESULT-2:23])) begin
      return 24'sh7FFFFF;
    end else begin
      return value[23:0];
    end
  endfunction

  // ==========================================================================
  // Mean registers
  // ==========================================================================

  logic [21:0]              pm_copy;
  logic [21:0]              zm_copy;
  logic signed [23:0]       dm_copy;
  logic signed [RESULT-1:0] pm_flipped;
  logic signed [RESULT-1:0] dm_flipped;
  logic [21:0]              pm_next;
  logic [21:0]              zm_next;
  logic signed [23:0]       dm_next;
  logic                     means_clk;

  // Values after a turn of 180 degrees about row 2
  assign pm_flipped = signed'({3'd0, zm_copy, 1'b0}) - signed'({4'd0, pm_copy});
  assign dm_flipped = -RESULT'(dm_copy);

  assign pm_next = flip ? clamp_unsigned(pm_flipped) : g_leak[0].next[21:0];
  assign zm_next = flip ? zm_copy : g_leak[1].next[21:0];
  assign dm_next = flip ? clamp_signed(dm_flipped) : g_leak[2].next;

  // The means hold through the flip hold-off.
  svr_clock_gate means_gate (
      .clk         (clk),
      .enable      (flip | !hold),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (means_clk)
  );

  // The means and a copy of them, both kept apart in synthesis. The copy feeds
  // the broadcast values, the flip test and the turn, so that the update's own
  // loop carries less load.
  (* keep *)
  always_ff @(posedge means_clk) begin
    if (reset) begin
      pm_x <= '0;
      zm_x <= '0;
      dm_x <= '0;
    end else begin
      pm_x <= pm_next;
      zm_x <= zm_next;
      dm_x <= dm_next;
    end
  end

  (* keep *)
  always_ff @(posedge means_clk) begin
    if (reset) begin
      pm_copy <= '0;
      zm_copy <= '0;
      dm_copy <= '0;
    end else begin
      pm_copy <= pm_next;
      zm_copy <= zm_next;
      dm_copy <= dm_next;
    end
  end

  // ==========================================================================
  // Broadcast values
  // ==========================================================================

  // Pm = usat_10(round(Pm_x / 2^12)) and Qm = usat_10(round((2 * Zm_x - Pm_x) / 2^12))
  logic [9:0]         pm_rounded;
  logic               pm_carry;
  logic [2:0][24:0]   qm_operand;
  logic [24:0]        qm_sum;
  logic [24:0]        qm_carry;
  logic [24:0]        qm_term;

  svr_prefix_adder #(
      .WIDTH (10)
  ) pm_adder (
      .a         (pm_copy[21:12]),
      .b         ('0),
      .carry_in  (pm_copy[11]),
      .sum       (pm_rounded),
      .carry_out (pm_carry)
  );

  assign pm = pm_carry ? 10'd1023 : pm_rounded;

  assign qm_operand[0] = {2'b0, zm_copy, 1'b0};
  assign qm_operand[1] = ~{3'b0, pm_copy};
  assign qm_operand[2] = 25'd2048;

  svr_lane_csa #(
      .COUNT (3),
      .WIDTH (25)
  ) qm_tree (
      .operand (qm_operand),
      .sum     (qm_sum),
      .carry   (qm_carry)
  );

  svr_prefix_adder #(
      .WIDTH (25)
  ) qm_adder (
      .a         (qm_sum),
      .b         (qm_carry),
      .carry_in  (1'b1),
      .sum       (qm_term),
      .carry_out ()
  );

  assign qm = qm_term[24] ? 10'd0 : ((|qm_term[23:22]) ? 10'd1023 : qm_term[21:12]);

  // ==========================================================================
  // Flip test
  // ==========================================================================

  // Dm_x / 2^12 > Pm / 2^f holds when Dm_x - Pm * 2^(12-f) - 1 >= 0. Pm is
  // the rounded Pm_x, P + c, so the sum is Dm_x + ~(P * 2^(12-f)) - c * 2^(12-f),
  // taken without forming Pm. Where P + c saturates to 1023, a compare with
  // the constant stands in, picked late.
  //
  // The test is made three times, from the means, their copy and a third copy
  // of Dm_x and Pm_x[21:11] of its own, so that each flip decision drives a
  // third of the loads. Synthesis would merge copies of the logic alone.
  logic signed [23:0] dm_test;
  logic [10:0]        pm_test;
  logic [3:0]         spread_shift;

  (* keep *)
  always_ff @(posedge means_clk) begin
    if (reset) begin
      dm_test <= '0;
      pm_test <= '0;
    end else begin
      dm_test <= dm_next;
      pm_test <= pm_next[21:11];
    end
  end

  assign spread_shift = 4'd12 - {2'b0, flip_shift};

  for (genvar copy = 0; copy < 3; copy++) begin : g_test
    logic signed [23:0] spread_mean;
    logic [10:0]        power_mean;
    logic               saturated;
    logic [2:0][24:0]   operand;
    logic [24:0]        tree_sum;
    logic [24:0]        tree_carry;
    logic [24:0]        margin;
    logic               above;
    logic               above_limit;

    if (copy == 0) begin : g_copy
      assign spread_mean = dm_copy;
      assign power_mean  = pm_copy[21:11];
    end else if (copy == 1) begin : g_mean
      assign spread_mean = dm_x;
      assign power_mean  = pm_x[21:11];
    end else begin : g_test_copy
      assign spread_mean = dm_test;
      assign power_mean  = pm_test;
    end

    assign saturated  = &power_mean;
    assign operand[0] = 25'(spread_mean);
    assign operand[1] = ~(25'(power_mean[10:1]) << spread_shift);
    assign operand[2] = power_mean[0] ? ('1 << spread_shift) : '0;

    svr_lane_csa #(
        .COUNT (3),
        .WIDTH (25)
    ) tree (
        .operand (operand),
        .sum     (tree_sum),
        .carry   (tree_carry)
    );

    svr_prefix_adder #(
        .WIDTH (25)
    ) adder (
        .a         (tree_sum),
        .b         (tree_carry),
        .carry_in  (1'b0),
        .sum       (margin),
        .carry_out ()
    );

    assign above             = !margin[24];
    assign above_limit       = 25'(spread_mean) > signed'(25'(10'd1023) << spread_shift);
    assign spread_high[copy] = saturated ? above_limit : above;
  end

endmodule
