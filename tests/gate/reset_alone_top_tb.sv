// ============================================================================
// reset_alone_top_tb.sv  One reset alone in traffic, block netlist
// ============================================================================

`timescale 1ns/1ps

module reset_alone_top_tb;

  // Minimum low times of both resets
  localparam real CORE_PERIOD  = 1.0;
  localparam real REG_PERIOD   = 5.0;
  localparam int  CORE_RESET   = 4;
  localparam int  REG_RESET    = 4;
  localparam int  CHECK_CYCLES = 200;

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDRESS_GAINS         = 16'h0002;
  localparam logic [15:0] ADDRESS_QUADRANT      = 16'h0003;
  localparam logic [15:0] ADDRESS_HISTORY       = 16'h1000;
  localparam logic [15:0] ADDRESS_BRIDGE_STATUS = 16'h8000;

  // Values written before the reset, and the reset value of GAINS
  localparam logic [31:0] GAINS_WRITTEN  = 32'h0000_2245;
  localparam logic [31:0] GAINS_RESET    = 32'h0000_3367;
  localparam logic [31:0] QUADRANT_NEW   = 32'h0000_0009;
  localparam logic [31:0] CONTROL_RESET  = 32'h0000_0007;
  localparam logic [31:0] CONTROL_DEC_EN = 32'h0000_000F;

  // First history entry from reset: m11 in word 0, {r, m33} in word 3
  localparam logic [31:0] HISTORY_WORD_0 = 32'h0000_0400;
  localparam logic [31:0] HISTORY_WORD_3 = 32'h0010_0400;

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
  bit list_gated = 0;

  task automatic report(input bit passed, input string text);
    $display("%s  %s", passed ? "PASS" : "FAIL", text);
    if (!passed) failures++;
  endtask

  task automatic check_known(input string name, input logic value);
    if (unknown(value)) begin
      unknown_gated++;
      if (list_gated && unknown_gated <= 20) $display("      %s is %b", name, value);
    end
  endtask

  `include "resets.vh"

  task automatic count_gated_unknown(input bit listed, output int count);
    unknown_gated = 0;
    list_gated    = listed;
    check_gated_resets();
    count = unknown_gated;
  endtask

  // Control outputs, sampled in every cycle of their own clock while watched
  bit watch_core = 0;
  bit watch_reg  = 0;
  int core_samples = 0;
  int core_unknown = 0;
  int core_valid = 0;
  int reg_samples = 0;
  int reg_unknown = 0;
  int reg_acks = 0;

  always @(posedge clk_core) begin
    #(CORE_PERIOD * 0.4);
    if (watch_core) begin
      core_samples++;
      if (dec_valid === 1'b1) core_valid++;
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
      if (reg_ack === 1'b1) reg_acks++;
      if (unknown(reg_ack)) begin
        if (reg_unknown == 0) $display("      %0t: reg_ack %b", $time, reg_ack);
        reg_unknown++;
      end
    end
  end

  task automatic clear_core_watch();
    core_samples = 0;
    core_unknown = 0;
    core_valid   = 0;
  endtask

  task automatic clear_reg_watch();
    reg_samples = 0;
    reg_unknown = 0;
    reg_acks    = 0;
  endtask

  // One transfer, starting 0.5 ns after the next clk_reg edge
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] data, output int cycles);
    @(posedge clk_reg);
    #0.5;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? wdata : 'x;
    cycles    = 0;
    data      = 'x;
    while (cycles < 100) begin
      @(posedge clk_reg);
      cycles++;
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        break;
      end
    end
    #0.5;
    reg_req = 1'b0;
    @(posedge clk_reg);
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string name);
    logic [31:0] data;
    int cycles;

    transfer(1'b0, address, 'x, data, cycles);
    if (cycles >= 100) begin
      report(0, $sformatf("read of %s not acknowledged within 100 clk_reg cycles", name));
    end else begin
      report(!unknown(data) && (data & mask) == (expected & mask),
             $sformatf("read of %s after %0d clk_reg cycles gives %h, expected %h under mask %h", name, cycles, data,
                       expected, mask));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    int cycles;

    transfer(1'b1, address, value, data, cycles);
    report(cycles < 100, $sformatf("write of %s acknowledged after %0d clk_reg cycles", name, cycles));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets at their minimum from power-up, as the full reset run
  task automatic full_reset();
    fork
      begin
        repeat (CORE_RESET) @(posedge clk_core);
        #(CORE_PERIOD * 0.1);
        rst_core_n = 1'b1;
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
    report(core_unknown == 0 && reg_unknown == 0, "control outputs known after the full reset");
  endtask

  // rst_core_n low for the given clk_core cycles in traffic. rx_valid and
  // rx_mark stay unknown until cycle c+18 after the reset ends in cycle c,
  // because the block takes the first word in cycle c+19.
  task automatic core_alone(input int cycles);
    int gated_before;
    int gated_after;
    logic [31:0] held;

    full_reset();
    write_register(ADDRESS_GAINS, GAINS_WRITTEN, "GAINS");
    read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS");

    // DEC_EN is set here, because it gates dec_valid and dec_mark and the
    // core reset must be seen to clear it.
    write_register(ADDRESS_CONTROL, CONTROL_DEC_EN, "CONTROL with DEC_EN");
    read_register(ADDRESS_CONTROL, CONTROL_DEC_EN, 32'hffff_ffff, "CONTROL with DEC_EN");

    // First history entry, written 1,024 cycles after R releases
    repeat (1100) @(posedge clk_core);
    read_register(ADDRESS_HISTORY, HISTORY_WORD_0, 32'hffff_ffff, "HISTORY word 0");
    read_register(ADDRESS_HISTORY + 16'd3, HISTORY_WORD_3, 32'hffff_ffff, "HISTORY word 3");
    held = reg_rdata;

    // Unknown traffic
    clear_core_watch();
    @(posedge clk_core);
    #(CORE_PERIOD * 0.1);
    rx_valid = 1'bx;
    rx_mark  = 1'bx;
    repeat (64) @(posedge clk_core);
    count_gated_unknown(0, gated_before);
    report(core_unknown > 0,
           $sformatf("dec_valid and dec_mark unknown in %0d of %0d clk_core cycles of unknown traffic", core_unknown,
                     core_samples));
    report(gated_before > 0, $sformatf("%0d reset flops behind clock gates unknown before the core reset",
                                       gated_before));

    // Core reset alone
    watch_core = 0;
    @(posedge clk_core);
    #(CORE_PERIOD * 0.1);
    rst_core_n = 1'b0;
    clear_core_watch();
    clear_reg_watch();
    fork
      begin
        repeat (2) @(posedge clk_core);
        watch_core = 1;
      end
      begin
        repeat (cycles) @(posedge clk_core);
        #(CORE_PERIOD * 0.1);
        rst_core_n = 1'b1;
      end
    join
    $display("INFO  rst_core_n low for %0d clk_core cycles", cycles);
    report(reg_rdata === held, $sformatf("reg_rdata holds %h through the core reset", held));

    // An access in the first clk_reg cycle after the reset ends
    fork
      read_register(ADDRESS_GAINS, GAINS_RESET, 32'hffff_ffff, "GAINS in the first cycle after the core reset");
      begin
        repeat (8) @(posedge clk_core);
        count_gated_unknown(1, gated_after);
        report(gated_after == 0, "every reset flop behind a clock gate is known after the core reset");
        repeat (10) @(posedge clk_core);
        #(CORE_PERIOD * 0.1);
        rx_valid = 1'b1;
        rx_mark  = 1'b0;
      end
    join
    report(reg_acks == 1, $sformatf("one reg_ack in %0d clk_reg cycles from the core reset to the read",
                                    reg_samples));
    report(reg_unknown == 0, "reg_ack known through the core reset");

    read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_ffff, "BRIDGE_STATUS after the core reset");
    read_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hffff_ffff, "CONTROL after the core reset, DEC_EN clear");
    report(!unknown(`DEC_EN_QN),
           $sformatf("DEC_EN flop known after the core reset, QN %b", `DEC_EN_QN));
    read_register(ADDRESS_HISTORY, HISTORY_WORD_0, 32'hffff_ffff, "HISTORY word 0, kept through the core reset");
    while (core_samples < CHECK_CYCLES) @(posedge clk_core);
    report(core_unknown == 0, $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles from the reset",
                                        core_samples - core_unknown, core_samples));

    // Flags in traffic again
    write_register(ADDRESS_CONTROL, CONTROL_DEC_EN, "CONTROL with DEC_EN after the core reset");
    clear_core_watch();
    while (core_samples < CHECK_CYCLES) @(posedge clk_core);
    report(core_unknown == 0 && core_valid > 0,
           $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles with DEC_EN set, dec_valid high in %0d",
                     core_samples - core_unknown, core_samples, core_valid));
  endtask

  // rst_reg_n low for the given clk_reg cycles, first during a write and then
  // after unknown requests. The core runs on throughout.
  task automatic reg_alone(input int cycles);
    full_reset();
    @(posedge clk_core);
    #(CORE_PERIOD * 0.1);
    rx_valid = 1'b1;
    write_register(ADDRESS_GAINS, GAINS_WRITTEN, "GAINS");
    read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS");
    write_register(ADDRESS_CONTROL, CONTROL_DEC_EN, "CONTROL with DEC_EN");
    read_register(ADDRESS_CONTROL, CONTROL_DEC_EN, 32'hffff_ffff, "CONTROL with DEC_EN");

    // Register reset once the write's request has risen, and the host drops it
    clear_reg_watch();
    @(posedge clk_reg);
    #0.5;
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = ADDRESS_QUADRANT;
    reg_wdata = QUADRANT_NEW;
    @(posedge clk_reg);
    #0.5;
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(REG_PERIOD * 0.1);
    rst_reg_n = 1'b1;
    $display("INFO  rst_reg_n low for %0d clk_reg cycles in a write of QUADRANT", cycles);
    read_register(ADDRESS_QUADRANT, QUADRANT_NEW, 32'hffff_ffff,
                  "QUADRANT in the first cycle after the register reset, written by the dropped transfer");
    report(reg_acks == 1, $sformatf("one reg_ack in %0d clk_reg cycles from the register reset to the read",
                                    reg_samples));
    report(reg_unknown == 0, "reg_ack known through the register reset");
    read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS, kept through the register reset");

    // Unknown requests for the last address read, then the reset alone
    watch_reg = 0;
    clear_reg_watch();
    @(posedge clk_reg);
    #0.5;
    reg_req   = 1'bx;
    reg_we    = 1'b0;
    reg_addr  = ADDRESS_GAINS;
    watch_reg = 1;
    repeat (6) @(posedge clk_reg);
    report(reg_unknown > 0, $sformatf("reg_ack unknown in %0d of %0d clk_reg cycles of unknown requests",
                                      reg_unknown, reg_samples));
    watch_reg = 0;
    #0.5;
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    @(posedge clk_reg);
    clear_reg_watch();
    watch_reg = 1;
    repeat (cycles - 1) @(posedge clk_reg);
    #(REG_PERIOD * 0.1);
    rst_reg_n = 1'b1;
    $display("INFO  rst_reg_n low for %0d clk_reg cycles after unknown requests", cycles);
    read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_fffe,
                  "BRIDGE_STATUS in the first cycle after the register reset");
    report(reg_unknown == 0, $sformatf("reg_ack known in %0d of %0d clk_reg cycles from the register reset",
                                       reg_samples - reg_unknown, reg_samples));
    read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_ffff, "BRIDGE_STATUS, core running");
    read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS after the register reset");
    read_register(ADDRESS_ID, 32'h5356_0010, 32'hffff_ffff, "ID after the register reset");
    read_register(ADDRESS_CONTROL, CONTROL_DEC_EN, 32'hffff_ffff, "CONTROL, DEC_EN kept through the register reset");
    report(core_unknown == 0 && core_valid > 0,
           $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles of the run, dec_valid high in %0d",
                     core_samples - core_unknown, core_samples, core_valid));
  endtask

  initial begin
    string domain;
    int cycles;

    if (!$value$plusargs("reset=%s", domain)) domain = "core";
    if (domain == "core") begin
      if (!$value$plusargs("cycles=%d", cycles)) cycles = CORE_RESET;
      core_alone(cycles);
    end else if (domain == "reg") begin
      if (!$value$plusargs("cycles=%d", cycles)) cycles = REG_RESET;
      reg_alone(cycles);
    end else begin
      report(0, $sformatf("no reset named %s", domain));
    end
    $display("INFO  scan_out and dec_data in func mode are data, not checked");

    if (failures == 0) begin
      $display("GATE SIM PASS");
      $finish;
    end
    $display("GATE SIM FAIL");
    $fatal(1, "reset simulation failed");
  end

endmodule
