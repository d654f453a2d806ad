// ============================================================================
// svr_tracker.sv  Constant-modulus tracker, stages C0 to C5
// ============================================================================

module svr_tracker (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Inner tiles' sums
    input  logic [117:0] sum_west,
    input  logic [117:0] sum_east,

    // Time base
    input  logic         sum_flush,
    input  logic         settled,
    input  logic [5:0]   frame_cycle,

    // Settings
    input  logic         track_enable,
    input  logic         phase_enable,
    input  logic [3:0]   tracker_gain,
    input  logic [2:0]   mean_shift,
    input  logic [2:0]   phase_gain,
    input  logic [1:0]   flip_shift,
    input  logic [1:0]   quadrant_west,
    input  logic [1:0]   quadrant_east,

    // Capture selector and fields
    input  logic         select_west,
    input  logic [3:0]   hop_west,
    input  logic         select_east,
    input  logic [3:0]   hop_east,
    output logic [33:0]  field_west,
    output logic [33:0]  field_east,

    // Coefficient buses and their values
    output logic [150:0] coef_west,
    output logic [150:0] coef_east,
    output logic [107:0] bus_matrix,
    output logic [11:0]  bus_reciprocal,
    output logic [9:0]   bus_pm,
    output logic [9:0]   bus_qm,
    output logic [7:0]   flip_count
);

  // ==========================================================================
  // C0 input registers
  // ==========================================================================

  logic [117:0] c0_west;
  logic [117:0] c0_east;

  always_ff @(posedge clk) begin
    c0_west <= sum_west;
    c0_east <= sum_east;
  end

  assign field_west = c0_west[117:84];
  assign field_east = c0_east[117:84];

  // ==========================================================================
  // C1 sums of the halves
  // ==========================================================================

  logic [2:0][4:0]    lane_count;
  logic [11:0]        s0_sum;
  logic signed [15:0] p_sum;
  logic signed [15:0] g2_sum;
  logic signed [15:0] g3_sum;
  logic signed [15:0] d_sum;

  // Zero until the tiles' sums are flushed after the reset
  always_ff @(posedge clk) begin
    if (sum_flush) begin
      s0_sum <= '0;
      p_sum  <= '0;
      g2_sum <= '0;
      g3_sum <= '0;
      d_sum  <= '0;
    end else begin
      s0_sum <= 12'(c0_west[19:4] + c0_east[19:4]);
      p_sum  <= c0_west[35:20] + c0_east[35:20];
      g2_sum <= c0_west[51:36] + c0_east[51:36];
      g3_sum <= c0_west[67:52] + c0_east[67:52];
      d_sum  <= c0_west[83:68] + c0_east[83:68];
    end
  end

  // Each mean has its own copy of n, kept apart in synthesis, because n fans
  // out to all the Booth rows of a mean.
  for (genvar index = 0; index < 3; index++) begin : g_count
    (* keep *)
    always_ff @(posedge clk) begin
      if (sum_flush) begin
        lane_count[index] <= '0;
      end else begin
        lane_count[index] <= 5'(c0_west[3:0]) + 5'(c0_east[3:0]);
      end
    end
  end

  // ==========================================================================
  // C2 means, C2 and C3 steering, frame engine
  // ==========================================================================

  logic [6:0]         holdoff;
  logic               holdoff_clear;
  logic               flip;
  logic [9:0]         mean_pm;
  logic [9:0]         mean_qm;
  logic [2:0]         spread_high;
  logic [35:0]        rotation_sum [9];
  logic [35:0]        rotation_carry [9];
  logic signed [19:0] ortho_step [9];
  logic [11:0]        reciprocal;

  svr_means means (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .lane_count  (lane_count),
      .s0_sum      (s0_sum),
      .p_sum       (p_sum),
      .d_sum       (d_sum),
      .mean_shift  (mean_shift),
      .flip_shift  (flip_shift),
      .hold        (!holdoff_clear),
      .flip        (flip),
      .pm          (mean_pm),
      .qm          (mean_qm),
      .spread_high (spread_high)
  );

  svr_steering steering (
      .clk            (clk),
      .g2_sum         (g2_sum),
      .g3_sum         (g3_sum),
      .pm             (mean_pm),
      .qm             (mean_qm),
      .tracker_gain   (tracker_gain),
      .bus_matrix     (bus_matrix),
      .rotation_sum   (rotation_sum),
      .rotation_carry (rotation_carry)
  );

  svr_frame frame (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .frame_cycle (frame_cycle),
      .bus_matrix  (bus_matrix),
      .bus_pm      (bus_pm),
      .bus_qm      (bus_qm),
      .ortho_step  (ortho_step),
      .reciprocal  (reciprocal)
  );

  // ==========================================================================
  // C4 tracker state
  // ==========================================================================

  logic [8:0]         steer_clear;
  logic [8:0]         ortho_apply;
  logic               steer_enable;
  logic signed [23:0] state [9];

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff    <= '0;
      flip_count <= '0;
    end else if (flip) begin
      holdoff    <= 7'd64;
      flip_count <= flip_count + 8'd1;
    end else if (holdoff != 7'd0) begin
      holdoff <= holdoff - 7'd1;
    end
  end

  // A zero hold-off count, registered with the count
  (* keep *)
  always_ff @(posedge clk) begin
    holdoff_clear <= reset || (!flip && (holdoff[6:1] == '0));
  end

  // Each state entry has its own copies of the zero count and of frame cycle
  // 63, kept apart in synthesis, so that neither enable reaches the entry's
  // gates through a deep buffer tree.
  for (genvar entry = 0; entry < 9; entry++) begin : g_enable
    (* keep *)
    always_ff @(posedge clk) begin
      steer_clear[entry] <= reset || (!flip && (holdoff[6:1] == '0));
      ortho_apply[entry] <= !reset && (frame_cycle == 6'd62);
    end
  end

  assign steer_enable = track_enable && settled && holdoff_clear;
  assign flip         = steer_enable && spread_high[0];

  // Rows 1 and 3 turn at a flip. Entries 0 to 4 and 5 to 8 take the flip from
  // a flip test of their own.
  for (genvar entry = 0; entry < 9; entry++) begin : g_state
    localparam logic signed [23:0] IDENTITY = (entry % 4 == 0) ? 24'sd4194304 : 24'sd0;
    localparam bit                 TURNED   = (entry / 3) != 1;
    localparam int                 TEST     = (entry < 5) ? 1 : 2;

    logic               enable;
    logic               turn;
    logic [3:0][35:0]   operand;
    logic [35:0]        steered_sum;
    logic [35:0]        steered_carry;
    logic [35:0]        sum;
    logic [35:0]        carry;
    logic [32:0]        low;
    logic               low_carry;
    logic [2:0]         high [2];
    logic [1:0]         below;
    logic [1:0]         above;
    logic [23:0]        limit;
    logic [23:0]        next;
    logic signed [24:0] negated;

    // M + round(dR / 2^10) + dO as one sum with a single carry chain, sat_24.
    // The rounding half sits in the free low bits of M. Without the steering
    // step the sum is M and dO alone, so the enable selects the adder's inputs
    // after the tree rather than gating the step ahead of it.
    assign operand[0] = (36'(state[entry]) << 10) | 36'd512;
    assign operand[1] = ortho_apply[entry] ? (36'(ortho_step[entry]) << 10) : 36'd0;
    assign operand[2] = rotation_sum[entry];
    assign operand[3] = rotation_carry[entry];

    svr_lane_csa #(
        .COUNT (4),
        .WIDTH (36)
    ) tree (
        .operand (operand),
        .sum     (steered_sum),
        .carry   (steered_carry)
    );

    assign enable = track_enable && settled && steer_clear[entry];
    assign turn   = enable && spread_high[TEST];
    assign sum    = enable ? steered_sum : operand[0];
    assign carry  = enable ? steered_carry : operand[1];

    // Bits 35:10 form the new entry, as dR is exact modulo 2^36. The saturation
    // test of bits 35:33 is made for either carry into them, and the carry out
    // of the low part picks one.
    svr_prefix_adder #(
        .WIDTH (33)
    ) adder (
        .a         (sum[32:0]),
        .b         (carry[32:0]),
        .carry_in  (1'b0),
        .sum       (low),
        .carry_out (low_carry)
    );

    for (genvar carry_in = 0; carry_in < 2; carry_in++) begin : g_high
      assign high[carry_in]  = sum[35:33] + carry[35:33] + 3'(carry_in);
      assign below[carry_in] = high[carry_in][2] && !(&high[carry_in]);
      assign above[carry_in] = !high[carry_in][2] && (|high[carry_in]);
    end

    assign limit   = below[low_carry] ? 24'h800000 : 24'h7FFFFF;
    assign next    = (below[low_carry] || above[low_carry]) ? limit : {high[low_carry][0], low[32:10]};
    assign negated = -25'(state[entry]);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[entry] <= IDENTITY;
      end else if (turn) begin
        if (TURNED) begin
          state[entry] <= (!negated[24] && negated[23]) ? 24'sh7FFFFF : negated[23:0];
        end
      end else begin
        state[entry] <= next;
      end
    end
  end

  // ==========================================================================
  // C5 coefficient output register
  // ==========================================================================

  logic [2:0] bus_gain;
  logic       bus_phase_enable;
  logic [6:0] bus_select_west;
  logic [6:0] bus_select_east;

  // R clears the bus to the values that it loads from the reset state.
  for (genvar entry = 0; entry < 9; entry++) begin : g_output
    localparam logic [11:0] UNIT = (entry % 4 == 0) ? 12'd1024 : 12'd0;

    logic signed [12:0] rounded;

    // sat_12(round(M / 2^12))
    assign rounded = 13'((25'(state[entry]) + 25'sd2048) >>> 12);

    always_ff @(posedge clk) begin
      if (reset) begin
        bus_matrix[12 * entry +: 12] <= UNIT;
      end else if (rounded > 13'sd2047) begin
        bus_matrix[12 * entry +: 12] <= 12'sd2047;
      end else begin
        bus_matrix[12 * entry +: 12] <= rounded[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_reciprocal   <= 12'd256;
      bus_pm           <= '0;
      bus_qm           <= '0;
      bus_gain         <= 3'd3;
      bus_phase_enable <= 1'b1;
      bus_select_west  <= '0;
      bus_select_east  <= '0;
    end else begin
      bus_reciprocal   <= reciprocal;
      bus_pm           <= mean_pm;
      bus_qm           <= mean_qm;
      bus_gain         <= phase_gain;
      bus_phase_enable <= phase_enable;
      bus_select_west  <= {select_west, hop_west, quadrant_west};
      bus_select_east  <= {select_east, hop_east, quadrant_east};
    end
  end

  assign coef_west = {bus_select_west, bus_phase_enable, bus_gain, bus_qm, bus_pm, bus_reciprocal, bus_matrix};
  assign coef_east = {bus_select_east, bus_phase_enable, bus_gain, bus_qm, bus_pm, bus_reciprocal, bus_matrix};

endmodule
