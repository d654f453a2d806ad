// ============================================================================
// svr_means.sv  Leaky means of the power, signal and spread terms
// ============================================================================

module svr_means (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [4:0]         lane_count,
    input  logic [11:0]        s0_sum,
    input  logic signed [15:0] p_sum,
    input  logic signed [15:0] d_sum,
    input  logic [2:0]         mean_shift,
    input  logic [1:0]         flip_shift,
    input  logic               hold,
    input  logic               flip,
    output logic [9:0]         pm,
    output logic [9:0]         qm,
    output logic               spread_high
);

  logic [21:0]        pm_x;
  logic [21:0]        zm_x;
  logic signed [23:0] dm_x;

  // Three-to-two carry-save adder, {carry, sum}
  function automatic logic [73:0] carry_save(input logic [36:0] a, input logic [36:0] b, input logic [36:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // The step and the old mean form one sum with a single carry chain:
  //   X + round((S * 2^12 - n * X) / 2^s) = floor((S * 2^12 + X * 2^s - n * X + 2^(s-1)) / 2^s)
  // Each term of -n * X enters inverted, and the count of them is added back in
  // the free low bits. n never exceeds 16, so n[4] stands alone.
  function automatic logic signed [36:0] leak(
      input logic signed [24:0] mean,
      input logic signed [16:0] sum,
      input logic [4:0]         count,
      input logic [2:0]         shift
  );
    logic [3:0]  amount;
    logic [36:0] wide;
    logic [36:0] fixed;
    logic [36:0] grown;
    logic [36:0] term [4];
    logic [2:0]  terms;
    logic [73:0] first;
    logic [73:0] second;
    logic [73:0] third;
    logic [73:0] fourth;
    logic [36:0] total;
    amount  = {1'b0, shift} + 4'd4;
    wide    = 37'(mean);
    terms   = 3'(count[0]) + 3'(count[1]) + 3'(count[2]) + 3'(count[3]) + 3'(count[4]);
    fixed   = (37'(sum) << 12) | (37'd8 << shift) | 37'(terms);
    grown   = wide << amount;
    term[0] = count[0] ? ~wide : '0;
    term[1] = count[1] ? ~(wide << 1) : '0;
    term[2] = count[2] ? ~(wide << 2) : '0;
    term[3] = count[4] ? ~(wide << 4) : (count[3] ? ~(wide << 3) : '0);
    first   = carry_save(fixed, grown, term[0]);
    second  = carry_save(term[1], term[2], term[3]);
    third   = carry_save(first[36:0], first[73:37], second[36:0]);
    fourth  = carry_save(third[36:0], third[73:37], second[73:37]);
    total   = fourth[36:0] + fourth[73:37];
    return signed'(total) >>> amount;
  endfunction

  function automatic logic [21:0] clamp_unsigned(input logic signed [36:0] value);
    if (value[36]) begin
      return '0;
    end else if (|value[35:22]) begin
      return '1;
    end else begin
      return value[21:0];
    end
  endfunction

  function automatic logic signed [23:0] clamp_signed(input logic signed [36:0] value);
    if (value[36] && !(&value[35:23])) begin
      return 24'sh800000;
    end else if (!value[36] && (|value[35:23])) begin
      return 24'sh7FFFFF;
    end else begin
      return value[23:0];
    end
  endfunction

  // ==========================================================================
  // Mean registers
  // ==========================================================================

  logic signed [36:0] pm_next;
  logic signed [36:0] zm_next;
  logic signed [36:0] dm_next;
  logic signed [36:0] pm_flipped;
  logic signed [36:0] dm_flipped;
  logic               means_clk;

  assign pm_next = leak(signed'({3'b0, pm_x}), 17'(p_sum), lane_count, mean_shift);
  assign zm_next = leak(signed'({3'b0, zm_x}), signed'({4'd0, s0_sum, 1'b0}), lane_count, mean_shift);
  assign dm_next = leak(25'(dm_x), 17'(d_sum), lane_count, mean_shift);

  // Values after a turn of 180 degrees about row 2
  assign pm_flipped = signed'({14'd0, zm_x, 1'b0}) - signed'({15'd0, pm_x});
  assign dm_flipped = -37'(dm_x);

  // The means hold through the flip hold-off.
  svr_clock_gate means_gate (
      .clk         (clk),
      .enable      (flip | !hold),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (means_clk)
  );

  always_ff @(posedge means_clk) begin
    if (reset) begin
      pm_x <= '0;
      zm_x <= '0;
      dm_x <= '0;
    end else if (flip) begin
      pm_x <= clamp_unsigned(pm_flipped);
      dm_x <= clamp_signed(dm_flipped);
    end else begin
      pm_x <= clamp_unsigned(pm_next);
      zm_x <= clamp_unsigned(zm_next);
      dm_x <= clamp_signed(dm_next);
    end
  end

  // ==========================================================================
  // Broadcast values
  // ==========================================================================

  logic [10:0]        pm_rounded;
  logic signed [24:0] qm_term;
  logic signed [12:0] qm_rounded;

  assign pm_rounded = 11'(({1'b0, pm_x} + 23'd2048) >> 12);
  assign pm         = pm_rounded[10] ? 10'd1023 : pm_rounded[9:0];

  assign qm_term    = signed'({2'b0, zm_x, 1'b0}) - signed'({3'b0, pm_x}) + 25'sd2048;
  assign qm_rounded = 13'(qm_term >>> 12);
  assign qm         = (qm_rounded < 0) ? 10'd0 : ((qm_rounded > 13'sd1023) ? 10'd1023 : qm_rounded[9:0]);

  // ==========================================================================
  // Flip test
  // ==========================================================================

  logic signed [15:0] spread;

  // Dm_x / 2^12 > Pm / 2^f, compared as floor((Dm_x - 1) / 2^(12 - f)) >= Pm
  assign spread      = 16'((25'(dm_x) - 25'sd1) >>> (4'd12 - {2'b0, flip_shift}));
  assign spread_high = spread >= signed'({6'b0, pm});

endmodule
