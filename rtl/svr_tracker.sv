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

  logic [4:0]         lane_count;
  logic [11:0]        s0_sum;
  logic signed [15:0] p_sum;
  logic signed [15:0] g2_sum;
  logic signed [15:0] g3_sum;
  logic signed [15:0] d_sum;

  // Zero until the tiles' sums are flushed after the reset
  always_ff @(posedge clk) begin
    if (sum_flush) begin
      lane_count <= '0;
      s0_sum     <= '0;
      p_sum      <= '0;
      g2_sum     <= '0;
      g3_sum     <= '0;
      d_sum      <= '0;
    end else begin
      lane_count <= 5'(c0_west[3:0]) + 5'(c0_east[3:0]);
      s0_sum     <= 12'(c0_west[19:4] + c0_east[19:4]);
      p_sum      <= c0_west[35:20] + c0_east[35:20];
      g2_sum     <= c0_west[51:36] + c0_east[51:36];
      g3_sum     <= c0_west[67:52] + c0_east[67:52];
      d_sum      <= c0_west[83:68] + c0_east[83:68];
    end
  end

  // ==========================================================================
  // C2 means, C2 and C3 steering, frame engine
  // ==========================================================================

  logic [6:0]         holdoff;
  logic               flip;
  logic [9:0]         mean_pm;
  logic [9:0]         mean_qm;
  logic               spread_high;
  logic signed [28:0] steer_product [12];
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
      .hold        (holdoff != 7'd0),
      .flip        (flip),
      .pm          (mean_pm),
      .qm          (mean_qm),
      .spread_high (spread_high)
  );

  svr_steering steering (
      .clk           (clk),
      .g2_sum        (g2_sum),
      .g3_sum        (g3_sum),
      .pm            (mean_pm),
      .qm            (mean_qm),
      .tracker_gain  (tracker_gain),
      .bus_matrix    (bus_matrix),
      .steer_product (steer_product)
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

  logic               steer_enable;
  logic               ortho_apply;
  logic signed [23:0] state [9];

  // Three-to-two carry-save adder, {carry, sum}
  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  assign steer_enable = track_enable && settled && (holdoff == 7'd0);

  // Frame cycle 63, one register ahead to spare the decode
  always_ff @(posedge clk) begin
    ortho_apply <= !reset && (frame_cycle == 6'd62);
  end

  assign flip = steer_enable && spread_high;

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

  // Rows 1 and 3 turn at a flip.
  for (genvar entry = 0; entry < 9; entry++) begin : g_state
    localparam logic signed [23:0] IDENTITY = (entry % 4 == 0) ? 24'sd4194304 : 24'sd0;
    localparam bit                 TURNED   = (entry / 3) != 1;
    localparam int                 COLUMN   = entry % 3;

    logic [35:0]        base;
    logic [35:0]        ortho_term;
    logic signed [35:0] total;
    logic signed [24:0] negated;

    // M + round(dR / 2^10) + dO as one sum with a single carry chain, sat_24.
    // The rounding half and the carry-ins of inverted terms sit in free low bits.
    assign base       = (36'(state[entry]) << 10) | 36'd512;
    assign ortho_term = ortho_apply ? (36'(ortho_step[entry]) << 10) : 36'd0;

    // Row 1 steps by minus both of its products, rows 2 and 3 by their own.
    if (entry < 3) begin : g_row1
      logic [35:0] first_term;
      logic [35:0] second_term;
      logic [71:0] first;
      logic [71:0] second;

      assign first_term  = steer_enable ? ~36'(steer_product[COLUMN]) : '1;
      assign second_term = steer_enable ? ~36'(steer_product[3 + COLUMN]) : '1;
      assign first       = carry_save(base, first_term, second_term);
      assign second      = carry_save(first[35:0], first[71:36], ortho_term | 36'd2);
      assign total       = signed'(second[35:0] + second[71:36]) >>> 10;
    end else begin : g_rows
      logic [35:0] own_term;
      logic [71:0] first;

      assign own_term = steer_enable ? 36'(steer_product[3 + entry]) : '0;
      assign first    = carry_save(base, own_term, ortho_term);
      assign total    = signed'(first[35:0] + first[71:36]) >>> 10;
    end

    assign negated = -25'(state[entry]);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[entry] <= IDENTITY;
      end else if (flip) begin
        if (TURNED) begin
          state[entry] <= (!negated[24] && negated[23]) ? 24'sh7FFFFF : negated[23:0];
        end
      end else if (total[35] && !(&total[34:23])) begin
        state[entry] <= 24'sh800000;
      end else if (!total[35] && (|total[34:23])) begin
        state[entry] <= 24'sh7FFFFF;
      end else begin
        state[entry] <= total[23:0];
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
