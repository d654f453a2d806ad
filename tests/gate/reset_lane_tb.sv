// ============================================================================
// reset_lane_tb.sv  Four-state reset simulation of the lane tile netlist
// ============================================================================

`timescale 1ns/1ps

module reset_lane_tb;

  // The block's shortest core reset (4 cycles at rst_core_n) holds the top's
  // reset register, which drives this pin, low for 6 cycles.
  localparam int RESET_CYCLES  = 6;
  localparam int SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES  = 100;
  localparam real PERIOD       = 1.0;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         scan_en = 1'b0;
  logic         word_valid;
  logic         word_mark;
  logic [150:0] coef_in;
  logic [117:0] sum_in;
  logic [10:0]  phase_from_inner;
  logic [10:0]  phase_from_outer;
  logic [31:0]  rx_stokes = 'x;
  logic [3:0]   scan_in = '0;
  logic [150:0] coef_out;
  logic [117:0] sum_out;
  logic [10:0]  phase_to_inner;
  logic [10:0]  phase_to_outer;
  logic [15:0]  dec_data;
  logic [3:0]   scan_out;

  svr_lane dut (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .scan_en          (scan_en),
      .word_mark        (word_mark),
      .word_valid       (word_valid),
      .coef_in          (coef_in),
      .coef_out         (coef_out),
      .dec_data         (dec_data),
      .phase_from_inner (phase_from_inner),
      .phase_from_outer (phase_from_outer),
      .phase_to_inner   (phase_to_inner),
      .phase_to_outer   (phase_to_outer),
      .rx_stokes        (rx_stokes),
      .scan_in          (scan_in),
      .scan_out         (scan_out),
      .sum_in           (sum_in),
      .sum_out          (sum_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Icarus 13 reports any concatenation as unknown in $isunknown, so a
  // reduction XOR decides instead.
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  int failures = 0;
  int unknown_gated = 0;

  task automatic check_known(input string name, input logic value);
    if (unknown(value)) begin
      unknown_gated++;
      if (unknown_gated <= 20) $display("FAIL  %s is %b after reset", name, value);
    end
  endtask

  `include "resets.vh"

  // Control fields of the tile's outputs
  function automatic logic [31:0] control_outputs();
    return {phase_to_inner[10], phase_to_outer[10], sum_out[117:116], sum_out[3:0], coef_out[150:140]};
  endfunction

  int unknown_cycles = 0;
  int first_unknown  = -1;

  task automatic watch_outputs(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (unknown(control_outputs())) begin
        unknown_cycles++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("      cycle %0d: phase valid %b %b, sum_out mark/valid %b, n %b, coef_out[150:140] %b", cycle,
                   phase_to_inner[10], phase_to_outer[10], sum_out[117:116], sum_out[3:0], coef_out[150:140]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Neighbours and the controller are in reset too, so their control fields
  // are known from the cycle after the top's reset register asserts. Data
  // fields stay unknown.
  localparam logic [107:0] IDENTITY = {12'd1024, 12'd0, 12'd0, 12'd0, 12'd1024, 12'd0, 12'd0, 12'd0, 12'd1024};

  initial begin
    rst_core_n       = 1'bx;
    word_valid       = 1'bx;
    word_mark        = 1'bx;
    coef_in          = 'x;
    sum_in           = 'x;
    phase_from_inner = 'x;
    phase_from_outer = 'x;

    repeat (2) @(posedge clk_core);
    #(PERIOD * 0.1);
    rst_core_n = 1'b0;

    @(posedge clk_core);
    #(PERIOD * 0.1);
    word_valid       = 1'b0;
    word_mark        = 1'b0;
    coef_in          = {1'b0, 4'd0, 2'd0, 1'b1, 3'd3, 10'd0, 10'd0, 12'd256, IDENTITY};
    sum_in           = {2'b00, 32'bx, 80'bx, 4'd0};
    phase_from_inner = {1'b0, 10'bx};
    phase_from_outer = {1'b0, 10'bx};

    repeat (RESET_CYCLES - 1) @(posedge clk_core);
    #(PERIOD * 0.1);
    rst_core_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    watch_outputs(CHECK_CYCLES);

    // Results
    if (unknown_cycles == 0) begin
      $display("PASS  tile control outputs known in all %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FAIL  tile control outputs unknown in %0d of %0d cycles after reset, first at cycle %0d",
               unknown_cycles, CHECK_CYCLES, first_unknown);
      failures++;
    end
    check_gated_resets();
    if (unknown_gated == 0) begin
      $display("PASS  every reset flop behind a clock gate is known after reset");
    end else begin
      $display("FAIL  %0d reset flops behind clock gates unknown after reset", unknown_gated);
      failures++;
    end
    $display("INFO  scan_out %b and dec_data %h in func mode are data, not checked", scan_out, dec_data);

    if (failures == 0) begin
      $display("GATE SIM PASS");
      $finish;
    end
    $display("GATE SIM FAIL");
    $fatal(1, "reset simulation failed");
  end

endmodule
