// ============================================================================
// moosomin_svr.sv  Stokes-vector receiver block with lanes and controller
// ============================================================================

module moosomin_svr #(
    parameter int LANES = 16
) (
    input  logic                  clk_core,
    input  logic                  clk_reg,
    input  logic                  rst_core_n,
    input  logic                  rst_reg_n,

    // Samples and decisions
    input  logic [32*LANES-1:0]   rx_stokes,
    input  logic                  rx_valid,
    input  logic                  rx_mark,
    output logic [16*LANES-1:0]   dec_data,
    output logic                  dec_valid,
    output logic                  dec_mark,

    // Register port
    input  logic                  reg_req,
    input  logic                  reg_we,
    input  logic [15:0]           reg_addr,
    input  logic [31:0]           reg_wdata,
    output logic                  reg_ack,
    output logic [31:0]           reg_rdata,

    // Test
    input  logic                  scan_en,
    input  logic                  test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [10:0]           scan_out
);

  localparam int HALF = LANES / 2;

  // ==========================================================================
  // Resets and time base
  // ==========================================================================

  logic       core_reset_n;
  logic       core_reset;
  logic       reg_reset;
  logic [9:0] cycle;
  logic       settled;
  logic       word_hold;
  logic       sum_flush;

  svr_resets resets (
      .clk_core     (clk_core),
      .clk_reg      (clk_reg),
      .rst_core_n   (rst_core_n),
      .rst_reg_n    (rst_reg_n),
      .test_mode    (test_mode),
      .core_reset_n (core_reset_n),
      .core_reset   (core_reset),
      .reg_reset    (reg_reset)
  );

  svr_timebase timebase (
      .clk       (clk_core),
      .reset     (core_reset),
      .cycle     (cycle),
      .settled   (settled),
      .word_hold (word_hold),
      .sum_flush (sum_flush)
  );

  // ==========================================================================
  // Broadcast registers at the centre
  // ==========================================================================

  logic word_valid;
  logic word_mark;
  logic decision_enable;

  svr_broadcast broadcast (
      .clk             (clk_core),
      .reset           (core_reset),
      .word_hold       (word_hold),
      .decision_enable (decision_enable),
      .rx_valid        (rx_valid),
      .rx_mark         (rx_mark),
      .word_valid      (word_valid),
      .word_mark       (word_mark),
      .dec_valid       (dec_valid),
      .dec_mark        (dec_mark)
  );

  // ==========================================================================
  // Lane tiles
  // ==========================================================================

  logic [117:0] lane_sum [LANES];
  logic [150:0] lane_coef [LANES];
  logic [10:0]  lane_phase_outer [LANES];
  logic [10:0]  lane_phase_inner [LANES];
  logic [3:0]   lane_scan [LANES];
  logic [150:0] coef_west;
  logic [150:0] coef_east;

  // Western tiles count up towards the centre, eastern tiles count outwards.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [117:0] sum_in;
    logic [150:0] coef_in;
    logic [10:0]  phase_from_outer;
    logic [10:0]  phase_from_inner;
    logic [3:0]   scan_chain_in;

    if (lane < HALF) begin : g_west
      if (lane == 0) begin : g_outer
        assign sum_in           = '0;
        assign phase_from_outer = '0;
        assign scan_chain_in    = scan_in[3:0];
      end else begin : g_next
        assign sum_in           = lane_sum[lane - 1];
        assign phase_from_outer = lane_phase_inner[lane - 1];
        assign scan_chain_in    = lane_scan[lane - 1];
      end
      if (lane == HALF - 1) begin : g_inner
        assign coef_in          = coef_west;
        assign phase_from_inner = '0;
      end else begin : g_next_inner
        assign coef_in          = lane_coef[lane + 1];
        assign phase_from_inner = lane_phase_outer[lane + 1];
      end
    end else begin : g_east
      if (lane == LANES - 1) begin : g_outer
        assign sum_in           = '0;
        assign phase_from_outer = '0;
        assign scan_chain_in    = scan_in[7:4];
      end else begin : g_next
        assign sum_in           = lane_sum[lane + 1];
        assign phase_from_outer = lane_phase_inner[lane + 1];
        assign scan_chain_in    = lane_scan[lane + 1];
      end
      if (lane == HALF) begin : g_inner
        assign coef_in          = coef_east;
        assign phase_from_inner = '0;
      end else begin : g_next_inner
        assign coef_in          = lane_coef[lane - 1];
        assign phase_from_inner = lane_phase_outer[lane - 1];
      end
    end

    svr_lane u_lane (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_n),
        .word_valid       (word_valid),
        .word_mark        (word_mark),
        .scan_en          (scan_en),
        .rx_stokes        (rx_stokes[32 * lane +: 32]),
        .dec_data         (dec_data[16 * lane +: 16]),
        .sum_in           (sum_in),
        .coef_out         (lane_coef[lane]),
        .phase_from_outer (phase_from_outer),
        .phase_to_outer   (lane_phase_outer[lane]),
        .scan_in          (scan_chain_in),
        .sum_out          (lane_sum[lane]),
        .coef_in          (coef_in),
        .phase_from_inner (phase_from_inner),
        .phase_to_inner   (lane_phase_inner[lane]),
        .scan_out         (lane_scan[lane])
    );
  end

  // Controller chains are stitched after synthesis.
  assign scan_out = {3'b000, lane_scan[HALF], lane_scan[HALF - 1]};

  // ==========================================================================
  // Register bridge
  // ==========================================================================

  logic        request;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;
  logic        write_enable;
  logic [31:0] register_data;
  logic        history_read;
  logic        history_granted;
  logic [31:0] history_data;
  logic        capture_read;
  logic        capture_granted;
  logic [31:0] capture_data;

  svr_bridge_reg bridge_reg (
      .clk          (clk_reg),
      .reset        (reg_reset),
      .scan_en      (scan_en),
      .reg_req      (reg_req),
      .reg_we       (reg_we),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack),
      .reg_rdata    (reg_rdata),
      .request      (request),
      .access_we    (access_we),
      .access_addr  (access_addr),
      .access_wdata (access_wdata),
      .acknowledge  (acknowledge),
      .core_rdata   (core_rdata),
      .core_reset_n (core_reset_n)
  );

  svr_bridge_core bridge_core (
      .clk             (clk_core),
      .reset           (core_reset),
      .request         (request),
      .access_we       (access_we),
      .access_page     (access_addr[15:10]),
      .acknowledge     (acknowledge),
      .core_rdata      (core_rdata),
      .write_enable    (write_enable),
      .register_data   (register_data),
      .history_read    (history_read),
      .history_granted (history_granted),
      .history_data    (history_data),
      .capture_read    (capture_read),
      .capture_granted (capture_granted),
      .capture_data    (capture_data)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic         track_enable;
  logic         phase_enable;
  logic         history_enable;
  logic [3:0]   tracker_gain;
  logic [2:0]   mean_shift;
  logic [2:0]   phase_gain;
  logic [1:0]   flip_shift;
  logic [1:0]   quadrant_west;
  logic [1:0]   quadrant_east;
  logic [3:0]   capture_lane;
  logic         capture_start;
  logic         capture_busy;
  logic         capture_done;
  logic [7:0]   flip_count;
  logic [7:0]   history_pointer;
  logic [107:0] bus_matrix;
  logic [11:0]  bus_reciprocal;
  logic [9:0]   bus_pm;
  logic [9:0]   bus_qm;

  svr_regfile #(
      .LANES (LANES)
  ) regfile (
      .clk               (clk_core),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .write_enable      (write_enable),
      .access_addr       (access_addr),
      .access_wdata      (access_wdata),
      .register_data     (register_data),
      .settled           (settled),
      .flip_count        (flip_count),
      .history_pointer   (history_pointer),
      .capture_busy      (capture_busy),
      .capture_done      (capture_done),
      .bus_matrix        (bus_matrix),
      .bus_reciprocal    (bus_reciprocal),
      .bus_pm            (bus_pm),
      .bus_qm            (bus_qm),
      .track_enable      (track_enable),
      .phase_enable      (phase_enable),
      .history_enable    (history_enable),
      .decision_enable   (decision_enable),
      .tracker_gain      (tracker_gain),
      .mean_shift        (mean_shift),
      .phase_gain        (phase_gain),
      .flip_shift        (flip_shift),
      .quadrant_west     (quadrant_west),
      .quadrant_east     (quadrant_east),
      .capture_lane      (capture_lane),
      .capture_start     (capture_start)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  logic        select_west;
  logic [3:0]  hop_west;
  logic        select_east;
  logic [3:0]  hop_east;
  logic [33:0] field_west;
  logic [33:0] field_east;

  svr_tracker tracker (
      .clk            (clk_core),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .sum_west       (lane_sum[HALF - 1]),
      .sum_east       (lane_sum[HALF]),
      .sum_flush      (sum_flush),
      .settled        (settled),
      .frame_cycle    (cycle[5:0]),
      .track_enable   (track_enable),
      .phase_enable   (phase_enable),
      .tracker_gain   (tracker_gain),
      .mean_shift     (mean_shift),
      .phase_gain     (phase_gain),
      .flip_shift     (flip_shift),
      .quadrant_west  (quadrant_west),
      .quadrant_east  (quadrant_east),
      .select_west    (select_west),
      .hop_west       (hop_west),
      .select_east    (select_east),
      .hop_east       (hop_east),
      .field_west     (field_west),
      .field_east     (field_east),
      .coef_west      (coef_west),
      .coef_east      (coef_east),
      .bus_matrix     (bus_matrix),
      .bus_reciprocal (bus_reciprocal),
      .bus_pm         (bus_pm),
      .bus_qm         (bus_qm),
      .flip_count     (flip_count)
  );

  // ==========================================================================
  // History and capture engines
  // ==========================================================================

  svr_history history (
      .clk            (clk_core),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .history_enable (history_enable),
      .cycle          (cycle),
      .bus_matrix     (bus_matrix),
      .bus_reciprocal (bus_reciprocal),
      .pointer        (history_pointer),
      .read_request   (history_read),
      .read_addr      (access_addr[9:0]),
      .read_granted   (history_granted),
      .read_data      (history_data)
  );

  svr_capture #(
      .LANES (LANES)
  ) capture (
      .clk               (clk_core),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .capture_start     (capture_start),
      .start_sync_mark   (access_wdata[4]),
      .start_lane        (access_wdata[3:0]),
      .capture_lane      (capture_lane),
      .busy              (capture_busy),
      .done              (capture_done),
      .select_west       (select_west),
      .hop_west          (hop_west),
      .select_east       (select_east),
      .hop_east          (hop_east),
      .field_west        (field_west),
      .field_east        (field_east),
      .read_request      (capture_read),
      .read_addr         (access_addr[9:0]),
      .read_granted      (capture_granted),
      .read_data         (capture_data)
  );

endmodule
