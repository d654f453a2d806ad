// ============================================================================
// svr_regfile.sv  Configuration and status registers
// ============================================================================

module svr_regfile #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Access from the bridge
    input  logic         write_enable,
    input  logic [15:0]  access_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]  register_data,

    // Status
    input  logic         settled,
    input  logic [7:0]   flip_count,
    input  logic [7:0]   history_pointer,
    input  logic         capture_busy,
    input  logic         capture_done,
    input  logic [107:0] bus_matrix,
    input  logic [11:0]  bus_reciprocal,
    input  logic [9:0]   bus_pm,
    input  logic [9:0]   bus_qm,

    // Settings
    output logic         track_enable,
    output logic         phase_enable,
    output logic         history_enable,
    output logic         decision_enable,
    output logic [3:0]   tracker_gain,
    output logic [2:0]   mean_shift,
    output logic [2:0]   phase_gain,
    output logic [1:0]   flip_shift,
    output logic [1:0]   quadrant_west,
    output logic [1:0]   quadrant_east,
    output logic [3:0]   capture_lane,
    output logic         capture_start
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0001;
  localparam logic [15:0] ADDR_GAINS      = 16'h0002;
  localparam logic [15:0] ADDR_QUADRANT   = 16'h0003;
  localparam logic [15:0] ADDR_CAPTURE    = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0005;
  localparam logic [15:0] ADDR_COEF       = 16'h0010;
  localparam logic [15:0] ADDR_RECIPROCAL = 16'h0019;
  localparam logic [15:0] ADDR_MEANS      = 16'h001A;

  localparam logic [7:0]  LANE_COUNT      = 8'(LANES);

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  logic capture_sync_mark;
  logic write_control;
  logic write_gains;
  logic write_quadrant;
  logic write_capture;
  logic control_clk;
  logic gains_clk;
  logic quadrant_clk;
  logic capture_clk;

  assign write_control  = write_enable && (access_addr == ADDR_CONTROL);
  assign write_gains    = write_enable && (access_addr == ADDR_GAINS);
  assign write_quadrant = write_enable && (access_addr == ADDR_QUADRANT);
  assign write_capture  = write_enable && (access_addr == ADDR_CAPTURE) && !capture_busy;

  // A CAPTURE write while a capture runs changes nothing.
  assign capture_start = write_capture && access_wdata[8];

  svr_clock_gate control_gate (
      .clk         (clk),
      .enable      (write_control),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
  );

  svr_clock_gate gains_gate (
      .clk         (clk),
      .enable      (write_gains),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (gains_clk)
  );

  svr_clock_gate quadrant_gate (
      .clk         (clk),
      .enable      (write_quadrant),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (quadrant_clk)
  );

  svr_clock_gate capture_gate (
      .clk         (clk),
      .enable      (write_capture),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
  );

  // CONTROL
  always_ff @(posedge control_clk) begin
    if (reset) begin
      track_enable    <= 1'b1;
      phase_enable    <= 1'b1;
      history_enable  <= 1'b1;
      decision_enable <= 1'b0;
    end else begin
      track_enable    <= access_wdata[0];
      phase_enable    <= access_wdata[1];
      history_enable  <= access_wdata[2];
      decision_enable <= access_wdata[3];
    end
  end

  // GAINS
  always_ff @(posedge gains_clk) begin
    if (reset) begin
      tracker_gain <= 4'd7;
      mean_shift   <= 3'd6;
      phase_gain   <= 3'd3;
      flip_shift   <= 2'd3;
    end else begin
      tracker_gain <= access_wdata[3:0];
      mean_shift   <= access_wdata[6:4];
      phase_gain   <= access_wdata[10:8];
      flip_shift   <= access_wdata[13:12];
    end
  end

  // QUADRANT
  always_ff @(posedge quadrant_clk) begin
    if (reset) begin
      quadrant_west <= 2'd0;
      quadrant_east <= 2'd0;
    end else begin
      quadrant_west <= access_wdata[1:0];
      quadrant_east <= access_wdata[3:2];
    end
  end

  // CAPTURE
  always_ff @(posedge capture_clk) begin
    if (reset) begin
      capture_lane      <= 4'd0;
      capture_sync_mark <= 1'b0;
    end else begin
      capture_lane      <= access_wdata[3:0];
      capture_sync_mark <= access_wdata[4];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] coef_word [9];

  // Coefficients, sign-extended
  for (genvar entry = 0; entry < 9; entry++) begin : g_coef
    assign coef_word[entry] = 32'(signed'(bus_matrix[12 * entry +: 12]));
  end

  always_comb begin
    register_data = '0;
    case (access_addr)
      ADDR_ID: begin
        register_data = {16'h5356, 8'h00, LANE_COUNT};
      end
      ADDR_CONTROL: begin
        register_data[3:0] = {decision_enable, history_enable, phase_enable, track_enable};
      end
      ADDR_GAINS: begin
        register_data[3:0]   = tracker_gain;
        register_data[6:4]   = mean_shift;
        register_data[10:8]  = phase_gain;
        register_data[13:12] = flip_shift;
      end
      ADDR_QUADRANT: begin
        register_data[3:0] = {quadrant_east, quadrant_west};
      end
      ADDR_CAPTURE: begin
        register_data[3:0]   = capture_lane;
        register_data[4]     = capture_sync_mark;
        register_data[17:16] = {capture_done, capture_busy};
      end
      ADDR_STATUS: begin
        register_data[0]     = settled;
        register_data[15:8]  = flip_count;
        register_data[23:16] = history_pointer;
      end
      ADDR_RECIPROCAL: begin
        register_data[11:0] = bus_reciprocal;
      end
      ADDR_MEANS: begin
        register_data[9:0]   = bus_pm;
        register_data[25:16] = bus_qm;
      end
      ADDR_COEF + 16'd0: register_data = coef_word[0];
      ADDR_COEF + 16'd1: register_data = coef_word[1];
      ADDR_COEF + 16'd2: register_data = coef_word[2];
      ADDR_COEF + 16'd3: register_data = coef_word[3];
      ADDR_COEF + 16'd4: register_data = coef_word[4];
      ADDR_COEF + 16'd5: register_data = coef_word[5];
      ADDR_COEF + 16'd6: register_data = coef_word[6];
      ADDR_COEF + 16'd7: register_data = coef_word[7];
      ADDR_COEF + 16'd8: register_data = coef_word[8];
      default: begin
        register_data = '0;
      end
    endcase
  end

endmodule
