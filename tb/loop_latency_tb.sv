// ============================================================================
// loop_latency_tb.sv  Tracking loop latency of lane 0 by a stepped sample
// ============================================================================

`timescale 1ns / 1ps

module loop_latency_tb #(
    parameter int LANES = 16
);

  // ==========================================================================
  // Two copies of the design, one of them stepped
  // ==========================================================================

  logic                  clk_core   = 1'b0;
  logic                  clk_reg    = 1'b0;
  logic                  rst_core_n = 1'b1;
  logic                  rst_reg_n  = 1'b1;
  logic [32*LANES-1:0]   rx_stokes  = '0;
  logic [32*LANES-1:0]   rx_stepped = '0;
  logic                  rx_valid   = 1'b0;
  logic [16*LANES-1:0]   dec_reference;
  logic [16*LANES-1:0]   dec_stepped;
  logic [1:0]            dec_valid;
  logic [1:0]            dec_mark;
  logic [1:0]            reg_ack;
  logic [31:0]           reg_rdata [2];
  logic [10:0]           scan_out [2];

  moosomin_svr #(.LANES(LANES)) reference (
      .clk_core   (clk_core),
      .clk_reg    (clk_reg),
      .rst_core_n (rst_core_n),
      .rst_reg_n  (rst_reg_n),
      .rx_stokes  (rx_stokes),
      .rx_valid   (rx_valid),
      .rx_mark    (1'b0),
      .dec_data   (dec_reference),
      .dec_valid  (dec_valid[0]),
      .dec_mark   (dec_mark[0]),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (16'h0),
      .reg_wdata  (32'h0),
      .reg_ack    (reg_ack[0]),
      .reg_rdata  (reg_rdata[0]),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (11'h0),
      .scan_out   (scan_out[0])
  );

  moosomin_svr #(.LANES(LANES)) stepped (
      .clk_core   (clk_core),
      .clk_reg    (clk_reg),
      .rst_core_n (rst_core_n),
      .rst_reg_n  (rst_reg_n),
      .rx_stokes  (rx_stepped),
      .rx_valid   (rx_valid),
      .rx_mark    (1'b0),
      .dec_data   (dec_stepped),
      .dec_valid  (dec_valid[1]),
      .dec_mark   (dec_mark[1]),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (16'h0),
      .reg_wdata  (32'h0),
      .reg_ack    (reg_ack[1]),
      .reg_rdata  (reg_rdata[1]),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (11'h0),
      .scan_out   (scan_out[1])
  );

  // Lane 0 multiplier copy of M and the L3 row sums of both copies
  wire [107:0]      matrix_reference = reference.g_lane[0].u_lane.matrix;
  wire [107:0]      matrix_stepped   = stepped.g_lane[0].u_lane.matrix;
  wire signed [9:0] u2_reference     = reference.g_lane[0].u_lane.u2;
  wire signed [9:0] u2_stepped       = stepped.g_lane[0].u_lane.u2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #1.0;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  initial begin
    #2.3;
    forever begin
      clk_reg = 1'b1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  function automatic int core_cycle();
    return int'($floor($realtime)) - 1;
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // A pure carrier on every lane (S0 = S1 = 50) keeps p constant, so the
  // tracker sees no gradient and M stays at the identity. One word of lane 0
  // with S0 = 150 and S2 = 100 gives g2 = 156 and a steering step far above
  // one coefficient LSB.
  localparam logic [31:0] CARRIER_WORD = {8'd0, 8'd0, 8'd50, 8'd50};
  localparam logic [31:0] STEP_WORD    = {8'd0, 8'd100, 8'd50, 8'd150};
  localparam int          STEP_CYCLE   = 1600;
  localparam int          LIMIT        = 32;

  int errors        = 0;
  int matrix_edge   = -1;
  int product_edge  = -1;
  int latency       = -1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) rx_stokes[32*lane+:32] = CARRIER_WORD;
    rx_stepped = rx_stokes;
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #10.0;
    rst_core_n = 1'b1;
    #11.0;
    rst_reg_n = 1'b1;
    rx_valid  = 1'b1;

    // Settle past SETTLED, then step lane 0 of one copy for one cycle
    while (core_cycle() < STEP_CYCLE) @(posedge clk_core);
    #0.1;
    if (matrix_stepped !== matrix_reference || dec_stepped !== dec_reference) begin
      $display("ERROR the two copies differ before the step");
      errors++;
    end
    rx_stepped[31:0] = STEP_WORD;
    @(posedge clk_core);
    #0.1;
    rx_stepped[31:0] = CARRIER_WORD;

    // First edge after which the multiplier copy of lane 0 differs, and the
    // first after which its row sums differ once the stepped word has left
    // L3. L2 registers the first product with the new coefficients one edge
    // after the copy, and L3 rounds it one edge later.
    while (core_cycle() < STEP_CYCLE + 3 * LIMIT) begin
      @(posedge clk_core);
      #0.5;
      if (matrix_edge < 0 && matrix_stepped !== matrix_reference) matrix_edge = core_cycle();
      if (product_edge < 0 && core_cycle() > STEP_CYCLE + 4 && u2_stepped !== u2_reference) product_edge = core_cycle();
    end
    if (matrix_edge < 0) begin
      $display("ERROR lane 0 coefficients never changed after the step");
      errors++;
    end else begin
      latency = matrix_edge + 1 - STEP_CYCLE;
    end
    if (product_edge != matrix_edge + 2) begin
      $display("ERROR lane 0 u2 first differs after edge %0d, expected %0d from the coefficients", product_edge, matrix_edge + 2);
      errors++;
    end

    $display("loop latency at LANES = %0d: sample at the pins in cycle %0d, coefficients of lane 0 after edge %0d, first product at edge %0d",
             LANES, STEP_CYCLE, matrix_edge, matrix_edge + 1);
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency > LIMIT) begin
      $display("ERROR loop latency %0d is over %0d cycles", latency, LIMIT);
      errors++;
    end
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

  initial begin
    #10000.0;
    $display("ERROR watchdog expired");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
