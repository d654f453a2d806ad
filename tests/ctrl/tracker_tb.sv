// ============================================================================
// tracker_tb.sv  Controller trace against the reference model
// ============================================================================

`timescale 1ns / 1ps

module tracker_tb;

  localparam int LANES  = 16;
  localparam int CYCLES = 3600;

  logic                clk_core   = 1'b0;
  logic                clk_reg    = 1'b0;
  logic                rst_core_n = 1'b0;
  logic                rst_reg_n  = 1'b0;
  logic [32*LANES-1:0] rx_stokes  = '0;
  logic                rx_valid   = 1'b0;
  logic                rx_mark    = 1'b0;
  logic [16*LANES-1:0] dec_data;
  logic                dec_valid;
  logic                dec_mark;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic [10:0]         scan_out;

  moosomin_svr dut (
      .clk_core   (clk_core),
      .clk_reg    (clk_reg),
      .rst_core_n (rst_core_n),
      .rst_reg_n  (rst_reg_n),
      .rx_stokes  (rx_stokes),
      .rx_valid   (rx_valid),
      .rx_mark    (rx_mark),
      .dec_data   (dec_data),
      .dec_valid  (dec_valid),
      .dec_mark   (dec_mark),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .reg_addr   (16'h0000),
      .reg_wdata  (32'h0000_0000),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (11'h000),
      .scan_out   (scan_out)
  );

  always #0.5 clk_core = !clk_core;
  always #2.5 clk_reg  = !clk_reg;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [514:0] stimulus [CYCLES];
  logic [541:0] trace [CYCLES];
  int           errors  = 0;
  int           checks  = 0;
  int           quiet   = 0;

  // A bus field that the model zeroes when the selector is off
  function automatic logic [150:0] bus_seen(input logic [150:0] bus);
    logic [150:0] seen;
    seen = bus;
    if (!bus[150]) begin
      seen[149:146] = '0;
    end
    return seen;
  endfunction

  task automatic compare(input int line);
    logic [541:0] expected;
    logic [541:0] actual;
    expected = trace[line];
    actual   = {dec_mark, dec_valid, dut.word_mark, dut.word_valid,
                dut.lane_sum[LANES / 2], dut.lane_sum[LANES / 2 - 1],
                bus_seen(dut.coef_east), bus_seen(dut.coef_west)};
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 12) begin
        $display("MISMATCH line %0d", line);
        if (actual[150:0] !== expected[150:0]) begin
          $display("  west bus  %h\n  expected  %h", actual[150:0], expected[150:0]);
        end
        if (actual[301:151] !== expected[301:151]) begin
          $display("  east bus  %h\n  expected  %h", actual[301:151], expected[301:151]);
        end
        if (actual[419:302] !== expected[419:302]) begin
          $display("  west sum  %h\n  expected  %h", actual[419:302], expected[419:302]);
        end
        if (actual[537:420] !== expected[537:420]) begin
          $display("  east sum  %h\n  expected  %h", actual[537:420], expected[537:420]);
        end
        if (actual[541:538] !== expected[541:538]) begin
          $display("  markers   %b expected %b", actual[541:538], expected[541:538]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $readmemh("tests/cases/ctrl_tracker/stim.hex", stimulus);
    $readmemh("tests/cases/ctrl_tracker/trace.hex", trace);
    #3.2;
    rst_reg_n = 1'b1;
    for (int line = 0; line < CYCLES; line++) begin
      @(negedge clk_core);
      if (line > 0) begin
        if (!stimulus[line - 1][514]) begin
          quiet = 24;
        end else if (quiet > 0) begin
          quiet--;
        end else begin
          compare(line - 1);
        end
      end
      {rst_core_n, rx_valid, rx_mark, rx_stokes} = stimulus[line];
    end
    @(negedge clk_core);
    compare(CYCLES - 1);
    $display("tracker trace: %0d lines compared, %0d mismatches", checks, errors);
    if (errors == 0 && checks > CYCLES - 100) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
