// ============================================================================
// svr_read_reset_tb.sv  Register read with a core reset before reg_ack
// ============================================================================

`timescale 1ns / 1ps

module svr_read_reset_tb;

  import svr_tb_pkg::*;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                  clk_core   = 1'b0;
  logic                  clk_reg    = 1'b0;
  logic                  rst_core_n = 1'b1;
  logic                  rst_reg_n  = 1'b1;
  logic [32*LANES-1:0]   rx_stokes  = '0;
  logic                  rx_valid   = 1'b0;
  logic                  rx_mark    = 1'b0;
  logic [16*LANES-1:0]   dec_data;
  logic                  dec_valid;
  logic                  dec_mark;
  logic                  reg_req    = 1'b0;
  logic                  reg_we     = 1'b0;
  logic [15:0]           reg_addr   = '0;
  logic [31:0]           reg_wdata  = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  scan_en    = 1'b0;
  logic                  test_mode  = 1'b0;
  logic [10:0]           scan_in    = '0;
  logic [10:0]           scan_out;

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
      .reg_req    (reg_req),
      .reg_we     (reg_we),
      .reg_addr   (reg_addr),
      .reg_wdata  (reg_wdata),
      .reg_ack    (reg_ack),
      .reg_rdata  (reg_rdata),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real REG_PERIOD     = 5.0;
  localparam real REG_FIRST_EDGE = 2.3;
  localparam real REG_DRIVE      = 0.15;
  localparam real REG_SAMPLE     = 2.4;

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(REG_FIRST_EDGE);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // First edge strictly after a time, neither clock's edges meeting the other's
  function automatic realtime core_edge_after(input realtime time_ns);
    return period_ns * ($floor(time_ns / period_ns) + 1.0);
  endfunction

  function automatic realtime reg_edge_after(input realtime time_ns);
    return REG_FIRST_EDGE + REG_PERIOD * ($floor((time_ns - REG_FIRST_EDGE) / REG_PERIOD) + 1.0);
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  int error_count = 0;
  int check_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    $display("MISMATCH t = %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    check_count++;
    if (got !== expected) report_error($sformatf("%s read 0x%08h, expected 0x%08h", what, got, expected));
  endfunction

  initial begin
    #20000.0;
    $display("MISMATCH watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int TRANSFER_LIMIT = 40;
  localparam int IDLE_AFTER_ACK = 4;

  realtime request_time = 0.0;
  realtime ack_time     = 0.0;
  event    request_raised;

  // Request after a clk_reg edge, held until reg_ack has been high for one
  // cycle. The register side is idle again from the fourth edge after
  // reg_ack, so the next request is registered at the edge after it is raised.
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    int cycles;
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req      = 1'b1;
    reg_we       = write;
    reg_addr     = address;
    reg_wdata    = write ? data : 32'($urandom);
    request_time = $realtime;
    rdata        = 32'hDEAD_BEEF;
    -> request_raised;

    cycles = 0;
    forever begin
      @(posedge clk_reg);
      cycles++;
      ack_time = $realtime;
      #(REG_SAMPLE - REG_DRIVE);
      if (reg_ack === 1'b1 || cycles >= TRANSFER_LIMIT) break;
    end
    if (reg_ack === 1'b1) rdata = reg_rdata;
    else report_error($sformatf("no reg_ack within %0d clk_reg cycles for 0x%04h", TRANSFER_LIMIT, address));

    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = 32'($urandom);
    repeat (IDLE_AFTER_ACK - 1) @(posedge clk_reg);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_transfer(1'b0, address, 32'h0, data);
    expect_equal(what, data, expected);
  endtask

  // ==========================================================================
  // Read with a core reset after its acknowledge
  // ==========================================================================

  // The request is registered at R0, the first clk_reg edge after it rises.
  // The core side acknowledges at D, the third clk_core edge after R0, and
  // reg_ack rises at the third clk_reg edge after D.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int OFFSET_STEPS      = 22;
  localparam real OFFSET_FIRST     = 0.35;
  localparam real OFFSET_STEP      = 0.55;

  realtime reset_fall = 0.0;

  task automatic read_with_reset(input logic [15:0] address, input real offset, output logic [31:0] rdata,
                                 output realtime acknowledge_edge, output realtime expected_ack);
    realtime register_edge;
    logic [31:0] result;
    fork
      reg_transfer(1'b0, address, 32'h0, result);
      begin
        @(request_raised);
        register_edge    = reg_edge_after(request_time);
        acknowledge_edge = core_edge_after(register_edge) + 2.0 * period_ns;
        expected_ack     = reg_edge_after(acknowledge_edge) + 2.0 * REG_PERIOD;
        #(acknowledge_edge + offset - $realtime);
        reset_fall = $realtime;
        rst_core_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ns);
        rst_core_n = 1'b1;
      end
    join
    rdata = result;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int          seed;
    real         offset;
    logic [31:0] value;
    logic [31:0] data;
    realtime     acknowledge_edge;
    realtime     expected_ack;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Both resets from the start
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(REG_PERIOD * 4.0 + 1.0);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Plain read back
    reg_expect(ADDRESS_GAINS, RESET_GAINS, "GAINS after reset");
    reg_write(ADDRESS_GAINS, 32'h0000_0741);
    reg_expect(ADDRESS_GAINS, 32'h0000_0741, "GAINS after a write");

    // Core reset from just after D to just before reg_ack
    for (int step = 0; step < OFFSET_STEPS; step++) begin
      offset = OFFSET_FIRST + step * OFFSET_STEP;
      value  = (32'h0000_0741 + 32'(step)) & MASK_GAINS;
      reg_write(ADDRESS_GAINS, value);
      read_with_reset(ADDRESS_GAINS, offset, data, acknowledge_edge, expected_ack);

      check_count++;
      if (ack_time - expected_ack > 0.001 || expected_ack - ack_time > 0.001) begin
        report_error($sformatf("reg_ack at %0.2f ns, expected %0.2f ns from the core-side acknowledge at %0.2f ns",
                               ack_time, expected_ack, acknowledge_edge));
      end
      check_count++;
      if (reset_fall >= ack_time) begin
        report_error($sformatf("core reset %0.2f ns after the core-side acknowledge falls after reg_ack", offset));
      end
      expect_equal($sformatf("GAINS with a core reset %0.2f ns after the core-side acknowledge, %0.2f ns before reg_ack",
                             offset, ack_time - reset_fall), data, value);
      reg_expect(ADDRESS_GAINS, RESET_GAINS, "GAINS after the core reset");
    end
    $display("core reset from %0.2f to %0.2f ns after the core-side acknowledge, reg_ack %0.2f ns after it",
             OFFSET_FIRST, OFFSET_FIRST + (OFFSET_STEPS - 1) * OFFSET_STEP, expected_ack - acknowledge_edge);

    $display("SUMMARY read_reset: %0d checks, %0d mismatches", check_count, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
