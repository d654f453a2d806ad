// ============================================================================
// reset_top_tb.sv  Four-state reset simulation of the block netlist
// ============================================================================

`timescale 1ns/1ps

module reset_top_tb;

  // Minimum low times of both resets, with clocks running
  localparam real CORE_PERIOD  = 1.0;
  localparam real REG_PERIOD   = 5.0;
  localparam int  CORE_RESET   = 4;
  localparam int  REG_RESET    = 4;
  localparam int  CHECK_CYCLES = 200;

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDRESS_GAINS         = 16'h0002;
  localparam logic [15:0] ADDRESS_QUADRANT      = 16'h0003;
  localparam logic [15:0] ADDRESS_BRIDGE_STATUS = 16'h8000;

  // CONTROL after reset, DEC_EN (bit 3) clear
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0007;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_mark = 1'b0;
  logic [511:0] rx_stokes = 'x;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [10:0]  scan_in = '0;
  logic [255:0] dec_data;
  logic         dec_valid;
  logic         dec_mark;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [10:0]  scan_out;

  moosomin_svr dut (
      .clk_core   (clk_core),
      .clk_reg    (clk_reg),
      .dec_mark   (dec_mark),
      .dec_valid  (dec_valid),
      .reg_ack    (reg_ack),
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .rst_core_n (rst_core_n),
      .rst_reg_n  (rst_reg_n),
      .rx_mark    (rx_mark),
      .rx_valid   (rx_valid),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .dec_data   (dec_data),
      .reg_addr   (reg_addr),
      .reg_rdata  (reg_rdata),
      .reg_wdata  (reg_wdata),
      .rx_stokes  (rx_stokes),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // The clocks are asynchronous, so clk_reg starts off the core's edges
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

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

  task automatic report(input bit passed, input string text);
    $display("%s  %s", passed ? "PASS" : "FAIL", text);
    if (!passed) failures++;
  endtask

  task automatic check_known(input string name, input logic value);
    if (unknown(value)) begin
      unknown_gated++;
      if (unknown_gated <= 20) $display("FAIL  %s is %b after reset", name, value);
    end
  endtask

  `include "resets.vh"

  // Control outputs, sampled in every cycle of their own clock once watched
  bit watch_core = 0;
  bit watch_reg  = 0;
  int core_samples = 0;
  int core_unknown = 0;
  int reg_samples = 0;
  int reg_unknown = 0;

  always @(posedge clk_core) begin
    #(CORE_PERIOD * 0.4);
    if (watch_core) begin
      core_samples++;
      if (unknown({dec_valid, dec_mark})) begin
        if (core_unknown == 0) $display("      %0t: dec_valid %b dec_mark %b", $time, dec_valid, dec_mark);
        core_unknown++;
      end
    end
  end

  always @(posedge clk_reg) begin
    #(REG_PERIOD * 0.4);
    if (watch_reg) begin
      reg_samples++;
      if (unknown(reg_ack)) begin
        if (reg_unknown == 0) $display("      %0t: reg_ack %b", $time, reg_ack);
        reg_unknown++;
      end
    end
  end

  // One register read, with its data checked
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string name);
    int cycles;
    logic [31:0] data;

    @(posedge clk_reg);
    #0.5;
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = address;
    cycles   = 0;
    data     = 'x;
    while (cycles < 100) begin
      @(posedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        break;
      end
    end
    #0.5;
    reg_req  = 1'b0;
    reg_addr = 'x;
    if (cycles >= 100) begin
      report(0, $sformatf("read of %s not acknowledged within 100 clk_reg cycles", name));
    end else begin
      report(!unknown(data) && (data & mask) == (expected & mask),
             $sformatf("read of %s after %0d clk_reg cycles gives %h, expected %h under mask %h", name, cycles, data,
                       expected, mask));
    end
    @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        #(CORE_PERIOD * 0.1);
        rst_core_n = 1'b1;

        // Synchronizer, the top's register and the tile's register
        repeat (4) @(posedge clk_core);
        watch_core = 1;
      end
      begin
        repeat (REG_RESET) @(posedge clk_reg);
        #(REG_PERIOD * 0.1);
        rst_reg_n = 1'b1;
        repeat (2) @(posedge clk_reg);
        watch_reg = 1;
      end
    join

    // DEC_EN also gates dec_valid, which the reset clears as well, so its
    // own flop and the read of CONTROL show whether the reset reached it.
    report(!unknown(`DEC_EN_QN),
           $sformatf("DEC_EN flop known after reset, QN %b", `DEC_EN_QN));

    // An access in the first cycles after both resets
    read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_fffe, "BRIDGE_STATUS");
    read_register(ADDRESS_ID, 32'h5356_0010, 32'hffff_ffff, "ID");
    read_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hffff_ffff, "CONTROL, DEC_EN clear");
    read_register(ADDRESS_GAINS, 32'h0000_3367, 32'hffff_ffff, "GAINS");
    read_register(ADDRESS_QUADRANT, 32'h0000_0000, 32'hffff_ffff, "QUADRANT");
    while (core_samples < CHECK_CYCLES) @(posedge clk_core);

    // Results
    report(core_unknown == 0, $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles after reset",
                                        core_samples - core_unknown, core_samples));
    report(reg_unknown == 0, $sformatf("reg_ack known in %0d of %0d clk_reg cycles after reset",
                                       reg_samples - reg_unknown, reg_samples));
    check_gated_resets();
    report(unknown_gated == 0, "every reset flop behind a clock gate is known after reset");
    $display("INFO  scan_out %b in func mode is data, not checked", scan_out);
    $display("INFO  %0d of 256 dec_data bits unknown, data, not checked", $countbits(dec_data, 1'bx, 1'bz));

    if (failures == 0) begin
      $display("GATE SIM PASS");
      $finish;
    end
    $display("GATE SIM FAIL");
    $fatal(1, "reset simulation failed");
  end

endmodule
