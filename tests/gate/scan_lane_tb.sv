// ============================================================================
// scan_lane_tb.sv  Scan shift through every chain of the lane tile netlist
// ============================================================================

`timescale 1ns/1ps

module scan_lane_tb;

  localparam real PERIOD  = 10.0;
  localparam int  PATTERN = 96;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [150:0] coef_out;
  logic [117:0] sum_out;
  logic [10:0]  phase_to_inner;
  logic [10:0]  phase_to_outer;
  logic [15:0]  dec_data;

  // Functional inputs are held still during shift
  svr_lane dut (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .scan_en          (scan_en),
      .word_mark        (1'b0),
      .word_valid       (1'b0),
      .coef_in          (151'd0),
      .coef_out         (coef_out),
      .dec_data         (dec_data),
      .phase_from_inner (11'd0),
      .phase_from_outer (11'd0),
      .phase_to_inner   (phase_to_inner),
      .phase_to_outer   (phase_to_outer),
      .rx_stokes        (32'd0),
      .scan_in          (scan_in),
      .scan_out         (scan_out),
      .sum_in           (118'd0),
      .sum_out          (sum_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  `include "chains.vh"
  `include "shift.vh"

  initial begin
    load_chains();
    shift_all(PATTERN);
  end

endmodule
