// ============================================================================
// scan_top_tb.sv  Scan shift through every chain of the block netlist
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  localparam real PERIOD  = 10.0;
  localparam int  PATTERN = 96;

  logic         clk_core = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;
  logic [255:0] dec_data;
  logic         dec_valid;
  logic         dec_mark;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Both clocks shift at 100 MHz in phase. The resets are held inactive and
  // the functional inputs still.
  moosomin_svr dut (
      .clk_core   (clk_core),
      .clk_reg    (clk_core),
      .dec_mark   (dec_mark),
      .dec_valid  (dec_valid),
      .reg_ack    (reg_ack),
      .reg_req    (1'b0),
      .reg_we     (1'b0),
      .rst_core_n (1'b1),
      .rst_reg_n  (1'b1),
      .rx_mark    (1'b0),
      .rx_valid   (1'b0),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .dec_data   (dec_data),
      .reg_addr   (16'd0),
      .reg_rdata  (reg_rdata),
      .reg_wdata  (32'd0),
      .rx_stokes  (512'd0),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  `include "chains.vh"
  `include "shift.vh"

  initial begin
    load_chains();
    shift_all(PATTERN);
  end

endmodule
