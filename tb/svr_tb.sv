// ============================================================================
// svr_tb.sv  Self-checking top-level testbench of moosomin_svr
// ============================================================================

`timescale 1ns / 1ps

module svr_tb;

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

  // clk_core rises at period_ns * (c + 1) for edge c, clk_reg at 2.3 + 5 j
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

  // The cycle in progress, taken between edges only
  function automatic int core_cycle();
    return int'($floor($realtime / period_ns)) - 1;
  endfunction

  function automatic int reg_cycle();
    return int'($floor(($realtime - REG_FIRST_EDGE) / REG_PERIOD));
  endfunction

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(period_ns * 0.1);
  endtask

  task automatic wait_until_cycle(input int cycle);
    while (core_cycle() < cycle) @(posedge clk_core);
    #(period_ns * 0.1);
  endtask

  // Edge times, and the first edge after a time
  function automatic realtime core_edge_time(input int edge_index);
    return period_ns * (edge_index + 1);
  endfunction

  function automatic realtime reg_edge_time(input int edge_index);
    return REG_FIRST_EDGE + REG_PERIOD * edge_index;
  endfunction

  function automatic int core_edge_after(input realtime time_ns);
    return int'($floor(time_ns / period_ns));
  endfunction

  function automatic int reg_edge_after(input realtime time_ns);
    return int'($floor((time_ns - REG_FIRST_EDGE) / REG_PERIOD)) + 1;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam int REPORT_LIMIT = 24;

  int    error_count     = 0;
  int    check_count     = 0;
  int    reference_count = 0;
  int    marker_count    = 0;
  string run_name        = "";

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d (t = %0.3f ns): %s", core_cycle(), $realtime, text);
    end
    if (error_count == REPORT_LIMIT) $display("MISMATCH further mismatches are counted, not printed");
  endfunction

  function automatic void progress(input string text);
    $display("cycle %0d: %s", core_cycle(), text);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    check_count++;
    if (got !== expected) report_error($sformatf("%s read 0x%08h, expected 0x%08h", what, got, expected));
  endfunction

  // A run that compared less than it should fails as well
  task automatic finish_run(input int minimum_checks, input int minimum_references);
    if (check_count < minimum_checks) begin
      report_error($sformatf("only %0d checks made, at least %0d expected", check_count, minimum_checks));
    end
    if (reference_count < minimum_references) begin
      report_error($sformatf("only %0d decision words compared, at least %0d expected", reference_count, minimum_references));
    end
    $display("SUMMARY %s: %0d checks, %0d decision words, %0d marker cycles, %0d mismatches",
             run_name, check_count, reference_count, marker_count, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_ns = 400000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("MISMATCH watchdog expired at %0.1f ns in %s", $realtime, run_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int CORE_TRANSFER_LIMIT   = 12;
  localparam int BRIDGE_TRANSFER_LIMIT = 2;

  int      reg_latency      = 0;
  int      reg_ack_cycle    = -1000;
  logic    reg_acknowledged = 1'b0;
  realtime reg_request_time = 0.0;
  realtime reg_ack_time     = 0.0;
  int      reg_request_core = 0;
  int      reg_ack_core     = 0;
  logic    reg_port_busy    = 1'b0;
  event    request_raised;

  // Bridge latency at the ports. The register side registers a request at
  // the first clk_reg edge at which it is idle, which is from the fourth edge
  // after the reg_ack of a core transfer and from the third after rst_reg_n
  // rises. The core side updates the register at the third clk_core edge
  // after that edge, and reg_ack rises at the third clk_reg edge after the
  // update.
  localparam int IDLE_AFTER_ACK   = 4;
  localparam int IDLE_AFTER_RESET = 3;
  localparam int UPDATE_EDGES     = 3;
  localparam int ACK_EDGES        = 3;

  int   reg_request_edge = 0;
  int   reg_release_edge = -1000;
  int   core_ack_cycle   = -1000;
  int   control_update   = -1000;
  logic control_predict  = 1'b1;

  always @(posedge rst_reg_n) reg_release_edge = reg_edge_after($realtime) + IDLE_AFTER_RESET - 1;

  // DEC_EN as the bench expects it, by the clk_core edge that changes it
  int   enable_edge  [$];
  logic enable_value [$];

  function automatic void add_enable_event(input int edge_index, input logic value);
    enable_edge.push_back(edge_index);
    enable_value.push_back(value);
  endfunction

  // The flags lead reg_ack by more than two clk_reg periods less one clk_core
  // period, and by at most three less one.
  function automatic void check_control_timing(input int update, input string what);
    int  expected_ack;
    real lead;
    expected_ack = reg_edge_after(core_edge_time(update)) + ACK_EDGES - 1;
    lead         = reg_edge_time(reg_ack_cycle) - core_edge_time(update + 1);
    check_count++;
    if (reg_ack_cycle != expected_ack) begin
      report_error($sformatf("%s: reg_ack at clk_reg edge %0d, expected %0d from the core-side update at clk_core edge %0d",
                             what, reg_ack_cycle, expected_ack, update));
    end
    if (lead <= 2.0 * REG_PERIOD - period_ns || lead > 3.0 * REG_PERIOD - period_ns) begin
      report_error($sformatf("%s: flags change %0.2f ns before reg_ack, outside the bound", what, lead));
    end
  endfunction

  // One transfer: request after a clk_reg edge, hold until reg_ack has been
  // high for one cycle, then leave reg_req low for at least one cycle.
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, input int limit, input logic timed);
    int cycles;
    logic predicted;
    wait (!reg_port_busy);
    reg_port_busy = 1'b1;
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req          = 1'b1;
    reg_we           = write;
    reg_addr         = address;
    reg_wdata        = write ? data : 32'($urandom);
    reg_request_time = $realtime;
    reg_request_core = core_cycle();
    reg_acknowledged = 1'b0;
    -> request_raised;
    rdata            = 32'hDEAD_BEEF;

    // Core-side update of a CONTROL write, from the bench's own clock edges
    reg_request_edge = reg_edge_after($realtime);
    if (reg_request_edge < core_ack_cycle + IDLE_AFTER_ACK) reg_request_edge = core_ack_cycle + IDLE_AFTER_ACK;
    if (reg_request_edge < reg_release_edge) reg_request_edge = reg_release_edge;
    predicted = write && address == ADDRESS_CONTROL && control_predict && rst_core_n === 1'b1 && rst_reg_n === 1'b1;
    if (predicted) begin
      control_update = core_edge_after(reg_edge_time(reg_request_edge)) + UPDATE_EDGES - 1;
      add_enable_event(control_update, data[3]);
    end

    cycles           = 0;
    forever begin
      @(posedge clk_reg);
      cycles++;
      #(REG_SAMPLE - REG_DRIVE);
      if (reg_ack === 1'b1) break;
      if (cycles >= limit) break;
    end
    reg_latency = cycles;
    if (reg_ack === 1'b1) begin
      reg_acknowledged = 1'b1;
      reg_ack_cycle    = reg_cycle();
      reg_ack_time     = $realtime;
      reg_ack_core     = core_cycle();
      rdata            = reg_rdata;
      if (address != ADDRESS_BRIDGE_STATUS) core_ack_cycle = reg_ack_cycle;
    end else begin
      report_error($sformatf("no reg_ack within %0d clk_reg cycles for %s of 0x%04h",
                             limit, write ? string'("write") : string'("read"), address));
    end
    if (reg_acknowledged && timed) begin
      check_count++;
      if (address == ADDRESS_BRIDGE_STATUS && cycles > BRIDGE_TRANSFER_LIMIT) begin
        report_error($sformatf("BRIDGE_STATUS acknowledged after %0d clk_reg cycles", cycles));
      end
      if (address != ADDRESS_BRIDGE_STATUS && cycles > CORE_TRANSFER_LIMIT) begin
        report_error($sformatf("transfer to 0x%04h took %0d clk_reg cycles", address, cycles));
      end
    end
    if (reg_acknowledged && predicted) check_control_timing(control_update, $sformatf("CONTROL write 0x%08h", data));
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req       = 1'b0;
    reg_we        = 1'($urandom);
    reg_addr      = 16'($urandom);
    reg_wdata     = 32'($urandom);
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, unused, CORE_TRANSFER_LIMIT + 8, 1'b1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_transfer(1'b0, address, 32'h0, data, CORE_TRANSFER_LIMIT + 8, 1'b1);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal($sformatf("%s (0x%04h)", what, address), data, expected);
  endtask

  // Acknowledge monitor: one cycle long, only for a waiting transfer, never
  // in a cycle that follows a clk_reg edge with rst_reg_n low
  logic reg_ack_previous   = 1'b0;
  logic reg_reset_at_edge  = 1'b0;
  logic reg_monitor_active = 1'b0;

  always @(posedge clk_reg) begin
    reg_reset_at_edge = !rst_reg_n;
    #(REG_SAMPLE + 0.1);
    if (reg_monitor_active) begin
      if (reg_ack === 1'b1 && reg_ack_previous === 1'b1) report_error("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && reg_reset_at_edge) report_error("reg_ack high while rst_reg_n is low");
      if (reg_ack === 1'b1 && reg_ack_cycle != reg_cycle()) report_error("reg_ack without a waiting transfer");
    end
    reg_ack_previous = reg_ack;
  end

  // ==========================================================================
  // Core stimulus
  // ==========================================================================

  typedef enum int {
    DRIVE_IDLE,
    DRIVE_RANDOM,
    DRIVE_SIMPLE,
    DRIVE_CONSTELLATION,
    DRIVE_CONSTANT
  } drive_t;

  localparam int LOG_SIZE = 8192;

  drive_t       drive_mode      = DRIVE_IDLE;
  int           valid_percent   = 0;
  int           mark_percent    = 0;
  int           quiet_mark_from = -1;
  int           quiet_mark_to   = -1;
  logic [31:0]  constant_word   = '0;
  logic         reference_on    = 1'b0;
  logic [3:0]   allow_west      = 4'b0001;
  logic [3:0]   allow_east      = 4'b0001;
  logic         driver_active   = 1'b0;
  logic [1:0]   forced [int];

  logic [32*LANES-1:0] log_word      [LOG_SIZE];
  logic                log_valid     [LOG_SIZE];
  logic                log_mark      [LOG_SIZE];
  logic                log_reference [LOG_SIZE];
  logic [3:0]          log_west      [LOG_SIZE];
  logic [3:0]          log_east      [LOG_SIZE];
  logic                port_valid    [LOG_SIZE];

  // Capture lane record
  int          tap_lane        = -1;
  int          tap_cycle [$];
  logic [31:0] tap_word  [$];
  logic        tap_mark  [$];

  function automatic int log_index(input int cycle);
    return cycle & (LOG_SIZE - 1);
  endfunction

  always @(posedge clk_core) begin
    int cycle;
    logic [32*LANES-1:0] word;
    logic valid;
    logic mark;
    #(period_ns * 0.1);
    if (driver_active) begin
      cycle = core_cycle();
      for (int lane = 0; lane < LANES; lane++) begin
        case (drive_mode)
          DRIVE_SIMPLE:        word[32*lane+:32] = word_simple(word_tag(cycle, lane));
          DRIVE_CONSTELLATION: word[32*lane+:32] = word_constellation();
          DRIVE_CONSTANT:      word[32*lane+:32] = constant_word;
          default:             word[32*lane+:32] = 32'($urandom);
        endcase
      end
      valid = (drive_mode != DRIVE_IDLE) && ($urandom_range(0, 99) < valid_percent);
      mark  = ($urandom_range(0, 99) < mark_percent);
      if (cycle >= quiet_mark_from && cycle <= quiet_mark_to) mark = 1'b0;
      if (forced.exists(cycle)) begin
        valid = forced[cycle][1];
        mark  = forced[cycle][0];
      end

      // Invalid words are any bits, since they add nothing to the tracker
      if (!valid && drive_mode != DRIVE_CONSTANT) begin
        for (int lane = 0; lane < LANES; lane++) word[32*lane+:32] = 32'($urandom);
      end

      rx_stokes = word;
      rx_valid  = valid;
      rx_mark   = mark;
      log_word[log_index(cycle)]      = word;
      log_valid[log_index(cycle)]     = valid;
      log_mark[log_index(cycle)]      = mark;
      log_reference[log_index(cycle)] = reference_on;
      log_west[log_index(cycle)]      = allow_west;
      log_east[log_index(cycle)]      = allow_east;
      if (tap_lane >= 0 && valid) begin
        tap_cycle.push_back(cycle);
        tap_word.push_back(word[32*tap_lane+:32]);
        tap_mark.push_back(mark);
      end
    end
  end

  // Widen the allowed quadrants of words already driven, for a write whose
  // landing cycle is only known to lie after the request
  task automatic allow_quadrant_since(input int first_cycle, input logic [3:0] west, input logic [3:0] east);
    for (int cycle = first_cycle; cycle <= core_cycle(); cycle++) begin
      log_west[log_index(cycle)] |= west;
      log_east[log_index(cycle)] |= east;
    end
    allow_west |= west;
    allow_east |= east;
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================

  // The word driven in cycle c leaves after edge c + 8. A core reset that
  // falls in cycle f and rises in cycle r gives dec_valid free from cycle f
  // to f + 3, low after that, and rx_valid counts again from the word driven
  // in cycle r + 19.
  localparam int LATENCY        = 8;
  localparam int RESET_SETTLE   = 3;
  localparam int FIRST_ACCEPTED = 19;

  // The flags of the word driven in cycle c are loaded at edge c + 8 from
  // DEC_EN as it stands after edge c + 7.
  function automatic logic decision_enable_for(input int word_cycle);
    logic value;
    int   latest;
    value  = 1'b0;
    latest = -1000000;
    foreach (enable_edge[index]) begin
      if (enable_edge[index] <= word_cycle + LATENCY - 1 && enable_edge[index] >= latest) begin
        latest = enable_edge[index];
        value  = enable_value[index];
      end
    end
    return value;
  endfunction

  int   edge_count      = -1;
  int   fall_cycle      = -1;
  int   rise_cycle      = -1000;
  logic reset_at_edge   = 1'b1;
  logic checker_active  = 1'b0;
  int   check_from      = 0;

  always @(posedge clk_core) begin
    logic low;
    edge_count++;
    low = !rst_core_n;
    if (low && !reset_at_edge) begin
      fall_cycle = edge_count - 1;
      add_enable_event(fall_cycle + 2, 1'b0);
    end
    if (!low && reset_at_edge) rise_cycle = edge_count - 1;
    reset_at_edge = low;
  end

  always @(posedge clk_core) begin
    int observed;
    int cycle;
    logic known;
    logic expected_valid;
    logic expected_mark;
    logic mark_known;
    logic [15:0] got;
    logic [15:0] expected;
    logic [3:0] allow;
    logic match_found;
    #(period_ns * 0.5);
    observed = core_cycle();
    cycle    = observed - LATENCY;
    port_valid[log_index(observed)] = dec_valid;
    if (checker_active && cycle >= check_from) begin
      known      = 1'b1;
      mark_known = 1'b1;
      if (observed >= fall_cycle && observed <= fall_cycle + RESET_SETTLE) begin
        known      = 1'b0;
        mark_known = 1'b0;
      end else if (reset_at_edge || rise_cycle < fall_cycle || cycle < rise_cycle + FIRST_ACCEPTED) begin
        expected_valid = 1'b0;
        mark_known     = 1'b0;
      end else begin
        expected_valid = log_valid[log_index(cycle)] & decision_enable_for(cycle);
        expected_mark  = log_mark[log_index(cycle)] & decision_enable_for(cycle);
      end

      if (known) begin
        marker_count++;
        if (dec_valid !== expected_valid) begin
          report_error($sformatf("dec_valid %b, expected %b for the word of cycle %0d", dec_valid, expected_valid, cycle));
        end
        if (mark_known && dec_mark !== expected_mark) begin
          report_error($sformatf("dec_mark %b, expected %b for the word of cycle %0d", dec_mark, expected_mark, cycle));
        end
      end

      if (log_reference[log_index(cycle)]) begin
        reference_count++;
        for (int lane = 0; lane < LANES; lane++) begin
          allow   = (lane < LANES / 2) ? log_west[log_index(cycle)] : log_east[log_index(cycle)];
          got     = dec_data[16*lane+:16];
          match_found = 1'b0;
          for (int quadrant = 0; quadrant < 4; quadrant++) begin
            if (allow[quadrant] && got === decision_reference(log_word[log_index(cycle)][32*lane+:32], 2'(quadrant))) begin
              match_found = 1'b1;
            end
          end
          if (!match_found) begin
            for (int quadrant = 0; quadrant < 4; quadrant++) begin
              if (allow[quadrant]) expected = decision_reference(log_word[log_index(cycle)][32*lane+:32], 2'(quadrant));
            end
            report_error($sformatf("lane %0d dec_data 0x%04h (hard %h soft I %0d soft Q %0d), expected 0x%04h (hard %h soft I %0d soft Q %0d) for the word 0x%08h of cycle %0d, quadrants %b",
                                   lane, got, got[3:0], $signed(got[9:4]), $signed(got[15:10]),
                                   expected, expected[3:0], $signed(expected[9:4]), $signed(expected[15:10]),
                                   log_word[log_index(cycle)][32*lane+:32], cycle, allow));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam real CORE_RESET_NS = 4.0;
  localparam real REG_RESET_NS  = 20.0;

  int reset_fall = 0;

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // Both resets low from the start; rst_core_n rises in cycle 9
  task automatic directed_start();
    reg_monitor_active = 1'b1;
    driver_active      = 1'b1;
    checker_active     = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    #0.1;
    rst_reg_n = 1'b0;
    #10.25;
    rst_core_n = 1'b1;
    #10.75;
    rst_reg_n = 1'b1;
  endtask

  // Wait for the reference state after a core reset: M = I, r = 256, theta
  // = 0 and quadrant 0 reach every tile within twelve cycles of the fall.
  task automatic reference_after_reset(input int fall_cycle_of_reset);
    wait_until_cycle(fall_cycle_of_reset + 12);
    allow_west   = 4'b0001;
    allow_east   = 4'b0001;
    reference_on = 1'b1;
  endtask

  // ==========================================================================
  // Register map checks
  // ==========================================================================

  task automatic check_reset_values(input string when);
    reg_expect(ADDRESS_ID,         RESET_ID,         {when, " ID"});
    reg_expect(ADDRESS_CONTROL,    RESET_CONTROL,    {when, " CONTROL"});
    reg_expect(ADDRESS_GAINS,      RESET_GAINS,      {when, " GAINS"});
    reg_expect(ADDRESS_QUADRANT,   RESET_QUADRANT,   {when, " QUADRANT"});
    reg_expect(ADDRESS_CAPTURE,    RESET_CAPTURE,    {when, " CAPTURE"});
    reg_expect(ADDRESS_STATUS,     RESET_STATUS,     {when, " STATUS"});
    for (int index = 0; index < 9; index++) begin
      reg_expect(ADDRESS_COEF + 16'(index), coef_reset(index), $sformatf("%s COEF_%0d%0d", when, index / 3 + 1, index % 3 + 1));
    end
    reg_expect(ADDRESS_RECIPROCAL, RESET_RECIPROCAL, {when, " RECIPROCAL"});
    reg_expect(ADDRESS_MEANS,      RESET_MEANS,      {when, " MEANS"});
  endtask

  logic [15:0] unlisted_addresses [$] = '{
      16'h0006, 16'h0007, 16'h0008, 16'h000F, 16'h001B, 16'h001F, 16'h0021, 16'h0041,
      16'h0081, 16'h0101, 16'h0202, 16'h0403, 16'h0804, 16'h0FFF, 16'h1401, 16'h1FFF,
      16'h2401, 16'h3004, 16'h4001, 16'h4002, 16'h4003, 16'h4004, 16'h7FFF, 16'h8001,
      16'h8002, 16'h8003, 16'h8004, 16'h9000, 16'hC001, 16'hFFFF};

  logic [31:0] control_value  = RESET_CONTROL;
  logic [31:0] gains_value    = RESET_GAINS;
  logic [31:0] quadrant_value = RESET_QUADRANT;
  logic [31:0] capture_value  = RESET_CAPTURE;

  task automatic check_configuration(input string when);
    reg_expect(ADDRESS_CONTROL,  control_value,  {when, " CONTROL"});
    reg_expect(ADDRESS_GAINS,    gains_value,    {when, " GAINS"});
    reg_expect(ADDRESS_QUADRANT, quadrant_value, {when, " QUADRANT"});
    reg_expect(ADDRESS_CAPTURE,  capture_value,  {when, " CAPTURE"});
  endtask

  // A QUADRANT write turns the decisions of each half, so both offsets are
  // allowed from the request until 40 cycles after the acknowledge.
  task automatic write_quadrant(input logic [3:0] value);
    logic [3:0] west;
    logic [3:0] east;
    int request;
    west    = 4'(1 << value[1:0]);
    east    = 4'(1 << value[3:2]);
    request = core_cycle();
    allow_quadrant_since(request - 2, west, east);
    reg_write(ADDRESS_QUADRANT, {28'h0, value});
    quadrant_value = {28'h0, value};
    wait_core_cycles(40);
    allow_west = west;
    allow_east = east;
  endtask

  task automatic write_control(input logic [31:0] value);
    reg_write(ADDRESS_CONTROL, value);
    control_value = value & MASK_CONTROL;
  endtask

  // ==========================================================================
  // Decision flags at the ports
  // ==========================================================================

  function automatic int flags_seen(input int first_observed, input int last_observed);
    int count;
    count = 0;
    for (int observed = first_observed; observed <= last_observed; observed++) begin
      if (port_valid[log_index(observed)] === 1'b1) count++;
    end
    return count;
  endfunction

  function automatic int words_driven(input int first_observed, input int last_observed);
    int count;
    count = 0;
    for (int observed = first_observed; observed <= last_observed; observed++) begin
      if (log_valid[log_index(observed - LATENCY)]) count++;
    end
    return count;
  endfunction

  // With every word valid, a write whose core-side update is edge U changes
  // the flags from cycle U + 1, the word driven in cycle U - 7.
  task automatic check_flag_switch(input int update, input logic set);
    wait_until_cycle(update + 2);
    check_count++;
    if (port_valid[log_index(update)] !== !set || port_valid[log_index(update + 1)] !== set) begin
      report_error($sformatf("DEC_EN %0d with its update at edge %0d: dec_valid %b in cycle %0d and %b in cycle %0d",
                             set, update, port_valid[log_index(update)], update,
                             port_valid[log_index(update + 1)], update + 1));
    end else begin
      progress($sformatf("DEC_EN %0d from edge %0d, %s flagged word driven in cycle %0d", set, update,
                         set ? string'("first") : string'("last"), set ? update + 1 - LATENCY : update - LATENCY));
    end
  endtask

  task automatic check_no_flags(input int first_observed, input string what);
    int flagged;
    int words;
    flagged = flags_seen(first_observed, core_cycle() - 1);
    words   = words_driven(first_observed, core_cycle() - 1);
    check_count++;
    if (flagged != 0 || words == 0) begin
      report_error($sformatf("%s: %0d flagged cycles at the ports for %0d valid words", what, flagged, words));
    end
  endtask

  task automatic check_some_flags(input int first_observed, input string what);
    int flagged;
    flagged = flags_seen(first_observed, core_cycle() - 1);
    check_count++;
    if (flagged == 0) report_error($sformatf("%s: no flagged word at the ports", what));
  endtask

  // ==========================================================================
  // Test: register map, decisions and block markers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] word_before;
    logic [31:0] pattern;
    int pointer_before;
    int write_cycle;
    int first_lap;
    int entry;
    int written_entries [$];

    run_name     = "registers";
    drive_mode   = DRIVE_CONSTELLATION;
    valid_percent = 80;
    mark_percent = 5;
    fork
      directed_start();
      reference_after_reset(-1);
    join
    wait_core_cycles(30);

    // Reset values
    progress("Reset values");
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS with the core running");
    check_reset_values("after reset");
    wait_until_cycle(rise_cycle + 900);
    reg_read(ADDRESS_STATUS, data);
    expect_equal("STATUS SETTLED before 1,024 cycles", {31'h0, data[0]}, 32'h0);
    foreach (unlisted_addresses[index]) begin
      reg_expect(unlisted_addresses[index], 32'h0, "unlisted address");
    end

    // Decision flags follow DEC_EN in traffic
    progress("Decision flags follow DEC_EN in traffic");
    valid_percent = 100;
    mark_percent  = 20;
    for (int round = 0; round < 8; round++) begin
      wait_core_cycles($urandom_range(10, 40));
      write_control(RESET_CONTROL | ((round % 2 == 0) ? CONTROL_DECISION : 32'h0));
      reg_expect(ADDRESS_CONTROL, control_value, "CONTROL after a DEC_EN write");
      check_flag_switch(control_update, round % 2 == 0);
    end
    valid_percent = 80;
    mark_percent  = 5;

    // Read and write registers
    progress("Read and write registers");
    for (int round = 0; round < 6; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : 32'($urandom);
      write_control(pattern);
      reg_expect(ADDRESS_CONTROL, control_value, "CONTROL after a write");
      reg_write(ADDRESS_GAINS, pattern);
      gains_value = pattern & MASK_GAINS;
      reg_expect(ADDRESS_GAINS, gains_value, "GAINS after a write");
      write_quadrant(pattern[3:0]);
      reg_expect(ADDRESS_QUADRANT, quadrant_value, "QUADRANT after a write");
      reg_write(ADDRESS_CAPTURE, pattern & ~CAPTURE_START);
      capture_value = pattern & MASK_CAPTURE;
      reg_expect(ADDRESS_CAPTURE, capture_value, "CAPTURE after a write without START");
    end

    // Read-only registers ignore writes
    progress("Read-only registers ignore writes");
    reg_read(ADDRESS_HISTORY + 16'h321, word_before);
    reg_write(ADDRESS_HISTORY + 16'h321, ~word_before);
    reg_expect(ADDRESS_HISTORY + 16'h321, word_before, "HISTORY word after a write");
    reg_read(ADDRESS_CAPTURE_DATA + 16'd9, word_before);
    reg_write(ADDRESS_CAPTURE_DATA + 16'd9, ~word_before);
    reg_expect(ADDRESS_CAPTURE_DATA + 16'd9, word_before, "CAPTURE_DATA word after a write");
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_ID, RESET_ID, "ID after a write");
    reg_read(ADDRESS_STATUS, word_before);
    reg_write(ADDRESS_STATUS, ~word_before);
    reg_read(ADDRESS_STATUS, data);
    expect_equal("STATUS after a write, pointer aside", data & 32'hFF00_FFFF, word_before & 32'hFF00_FFFF);
    for (int index = 0; index < 9; index++) begin
      reg_write(ADDRESS_COEF + 16'(index), 32'h0000_0555);
      reg_expect(ADDRESS_COEF + 16'(index), coef_reset(index), $sformatf("COEF_%0d%0d after a write", index / 3 + 1, index % 3 + 1));
    end
    reg_write(ADDRESS_RECIPROCAL, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_RECIPROCAL, RESET_RECIPROCAL, "RECIPROCAL after a write");
    reg_write(ADDRESS_MEANS, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_MEANS, RESET_MEANS, "MEANS after a write");
    reg_write(ADDRESS_BRIDGE_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after a write");
    check_configuration("after writes to read-only registers");

    // Unlisted addresses ignore writes, including aliases of the RW registers
    progress("Unlisted addresses ignore writes, including aliases of the RW registers");
    write_control(32'h2);
    reg_write(ADDRESS_GAINS, 32'h1245);
    gains_value = 32'h1245;
    write_quadrant(4'h6);
    reg_write(ADDRESS_CAPTURE, 32'h1A);
    capture_value = 32'h1A;
    foreach (unlisted_addresses[index]) begin
      reg_write(unlisted_addresses[index], (index % 2 == 0) ? 32'hFFFF_FFFF : 32'h0);
    end
    foreach (unlisted_addresses[index]) begin
      reg_write(unlisted_addresses[index], (index % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF);
    end
    check_configuration("after writes to unlisted addresses");
    foreach (unlisted_addresses[index]) begin
      reg_expect(unlisted_addresses[index], 32'h0, "unlisted address after writes");
    end

    // Decisions over the full input range, phase and tracking loops off
    progress("Decisions over the full input range, phase and tracking loops off");
    write_control(CONTROL_HISTORY | CONTROL_DECISION);
    wait_core_cycles(40);
    drive_mode    = DRIVE_SIMPLE;
    valid_percent = 60;
    for (int round = 0; round < 6; round++) begin
      write_quadrant(4'($urandom));
      wait_core_cycles(150);
    end
    write_quadrant(4'h0);
    valid_percent = 100;
    wait_core_cycles(200);
    valid_percent = 0;
    wait_core_cycles(100);
    valid_percent = 90;

    // SETTLED, and the history pointer moves at a counter wrap only with HISTORY_EN
    progress("SETTLED, and the history pointer moves at a counter wrap only with HISTORY_EN");
    wait_until_cycle(1100);
    reg_read(ADDRESS_STATUS, data);
    expect_equal("STATUS SETTLED and FLIP_COUNT", data & 32'h0000_FFFF, 32'h1);
    first_lap = (core_cycle() + 200 - rise_cycle - 3) / 1024 + 1;
    for (int lap = first_lap; lap < first_lap + 3; lap++) begin
      write_cycle = rise_cycle + 3 + 1024 * lap;
      if (lap == first_lap + 1) write_control(32'h0);
      wait_until_cycle(write_cycle - 90);
      reg_read(ADDRESS_STATUS, data);
      pointer_before = int'(data[23:16]);
      check_count++;
      if (reg_ack_core > write_cycle - 8) report_error("history pointer read too late");
      wait_until_cycle(write_cycle + 24);
      reg_read(ADDRESS_STATUS, data);
      expect_equal($sformatf("history pointer after counter wrap %0d", lap), {24'h0, data[23:16]},
                   32'((pointer_before + ((lap == first_lap + 1) ? 0 : 1)) % 256));
      if (lap != first_lap + 1) written_entries.push_back(pointer_before);
      if (lap == first_lap + 1) write_control(CONTROL_HISTORY | CONTROL_DECISION);
    end

    // History entries hold {stamp, r, M} at the identity
    foreach (written_entries[index]) begin
      entry = written_entries[index];
      reg_expect(ADDRESS_HISTORY + 16'(4 * entry + 0), 32'h0000_0400, $sformatf("HISTORY entry %0d word 0", entry));
      reg_expect(ADDRESS_HISTORY + 16'(4 * entry + 1), 32'h0400_0000, $sformatf("HISTORY entry %0d word 1", entry));
      reg_expect(ADDRESS_HISTORY + 16'(4 * entry + 2), 32'h0000_0000, $sformatf("HISTORY entry %0d word 2", entry));
      reg_expect(ADDRESS_HISTORY + 16'(4 * entry + 3), 32'h0010_0400, $sformatf("HISTORY entry %0d word 3", entry));
    end
    for (int index = 0; index < 9; index++) begin
      reg_expect(ADDRESS_COEF + 16'(index), coef_reset(index), $sformatf("COEF_%0d%0d with tracking off", index / 3 + 1, index % 3 + 1));
    end

    // Means of a constant word: Pm = 2 S0 + 2 S1, Qm = 2 S0 - 2 S1
    progress("Means of a constant word: Pm = 2 S0 + 2 S1, Qm = 2 S0 - 2 S1");
    reference_on  = 1'b0;
    drive_mode    = DRIVE_CONSTANT;
    constant_word = {8'd40, 8'd20, 8'd20, 8'd100};
    valid_percent = 100;
    wait_core_cycles(1500);
    reg_expect(ADDRESS_MEANS, {6'h0, 10'd160, 6'h0, 10'd240}, "MEANS of a constant word");
    check_reciprocal(240 * 160);
    wait_core_cycles(20);
    finish_run(400, 8000);
  endtask

  // ==========================================================================
  // Carrier reciprocal
  // ==========================================================================

  // Newton iteration of the controller, taken to its settled value. A few
  // products end in a cycle of three values instead, which returns -1.
  function automatic int reciprocal_settled(input longint product, input int start);
    int k;
    longint mantissa;
    longint y;
    longint y_before;
    longint t;
    longint v;
    longint r;
    k = 0;
    while ((product >> (2 * (k + 1))) != 0) k++;
    mantissa = (product << 14) >> (2 * k);
    y = start;
    y_before = -1;
    for (int frame = 0; frame < 64; frame++) begin
      y_before = y;
      for (int step = 0; step < 2; step++) begin
        t = (y * y + (1 << 14)) >>> 15;
        v = 3 * (1 << 15) - ((mantissa * t + (1 << 13)) >>> 14);
        y = (y * v + (1 << 15)) >>> 16;
        if (y < 0) y = 0;
        if (y > 65535) y = 65535;
      end
    end
    if (y != y_before) return -1;
    r = (51811 * y + (longint'(1) << (14 + k))) >>> (15 + k);
    if (r > 4095) r = 4095;
    if (r < 0) r = 0;
    return int'(r);
  endfunction

  task automatic check_reciprocal(input longint product);
    logic [31:0] data;
    int expected;
    expected = reciprocal_settled(product, 1 << 14);
    if (expected < 0) report_error($sformatf("the reciprocal of Pm*Qm = %0d never settles, choose another word", product));
    reg_read(ADDRESS_RECIPROCAL, data);
    expect_equal($sformatf("RECIPROCAL for Pm*Qm = %0d", product), data, 32'(expected));
  endtask

  // ==========================================================================
  // Test: register bridge under resets
  // ==========================================================================

  localparam int SWEEP_STEPS = 42;
  localparam real SWEEP_STEP = 0.7;

  // Transfer under a core reset of minimum length that falls offset ns after
  // reg_req rises
  task automatic transfer_with_core_reset(input logic write, input logic [15:0] address, input logic [31:0] data,
                                          output logic [31:0] rdata, input real offset, output real ack_after);
    logic [31:0] result;
    fork
      reg_transfer(write, address, data, result, 40, 1'b0);
      begin
        @(request_raised);
        #(offset);
        core_reset_pulse(CORE_RESET_NS);
      end
    join
    rdata     = result;
    ack_after = reg_ack_time - reg_request_time;
  endtask

  // Over a sweep the outcome switches once, from issued again to
  // acknowledged before, and a reset after reg_ack always counts as after.
  task automatic check_sweep(input string what, input logic late [SWEEP_STEPS], input real ack_after [SWEEP_STEPS]);
    int switches;
    string pattern;
    check_count++;
    switches = 0;
    pattern  = "";
    for (int step = 0; step < SWEEP_STEPS; step++) pattern = {pattern, late[step] ? "A" : "R"};
    $display("%s sweep, reset from 0 ns in %0.1f ns steps (R issued again, A acknowledged before): %s, reg_ack after %0.1f ns",
             what, SWEEP_STEP, pattern, ack_after[SWEEP_STEPS - 1]);
    for (int step = 1; step < SWEEP_STEPS; step++) begin
      if (late[step] != late[step - 1]) switches++;
    end
    if (late[0]) report_error($sformatf("%s: the reset at the request already counts as after the acknowledge", what));
    if (switches > 1 || (switches == 1 && late[0])) report_error($sformatf("%s: outcome switches %0d times over the sweep", what, switches));
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (!late[step] && step * SWEEP_STEP > ack_after[step]) begin
        report_error($sformatf("%s: reset %0.1f ns after the request, after reg_ack at %0.1f ns, still counts as before", what, step * SWEEP_STEP, ack_after[step]));
      end
    end
  endtask

  task automatic test_bridge();
    logic [31:0] data;
    logic [31:0] history_word;
    logic [31:0] value_before;
    logic [31:0] value_new;
    logic late [SWEEP_STEPS];
    real  ack_after [SWEEP_STEPS];
    real  offset;
    logic written;
    string pattern;

    run_name      = "bridge";
    drive_mode    = DRIVE_IDLE;
    valid_percent = 0;
    mark_percent  = 3;
    directed_start();
    wait_core_cycles(2);

    // The first history entry holds the identity after 1,024 cycles
    wait_until_cycle(1100);
    history_word = 32'h0010_0400;
    reg_expect(ADDRESS_HISTORY + 16'd3, history_word, "HISTORY entry 0 word 3");

    // History read under a core reset at every offset
    progress("History read under a core reset at every offset");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reg_expect(ADDRESS_ID, RESET_ID, "ID before the history read");
      transfer_with_core_reset(1'b0, ADDRESS_HISTORY + 16'd3, 32'h0, data, step * SWEEP_STEP, ack_after[step]);
      expect_equal($sformatf("HISTORY word with a core reset %0.1f ns after the request", step * SWEEP_STEP), data, history_word);
    end

    // GAINS write under a core reset: cleared if acknowledged before, else issued again
    progress("GAINS write under a core reset: cleared if acknowledged before, else issued again");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      value_before = 32'h0000_1122 + 32'(step);
      value_new    = 32'h0000_2051 + 32'(step);
      reg_write(ADDRESS_GAINS, value_before);
      reg_expect(ADDRESS_GAINS, value_before, "GAINS before the reset");
      transfer_with_core_reset(1'b1, ADDRESS_GAINS, value_new, data, step * SWEEP_STEP, ack_after[step]);
      reg_read(ADDRESS_GAINS, data);
      check_count++;
      if (data !== value_new && data !== RESET_GAINS) begin
        report_error($sformatf("GAINS 0x%08h after a write and a core reset %0.1f ns after the request, expected 0x%08h or 0x%08h",
                               data, step * SWEEP_STEP, value_new, RESET_GAINS));
      end
      late[step] = (data === RESET_GAINS);
      reg_expect(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after the reset");
    end
    check_sweep("GAINS write", late, ack_after);

    // GAINS read under a core reset: old value if acknowledged before, else the reset value
    progress("GAINS read under a core reset: old value if acknowledged before, else the reset value");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      value_before = 32'h0000_0741 + 32'(step);
      reg_write(ADDRESS_GAINS, value_before);
      transfer_with_core_reset(1'b0, ADDRESS_GAINS, 32'h0, data, step * SWEEP_STEP, ack_after[step]);
      check_count++;
      if (data !== value_before && data !== RESET_GAINS) begin
        report_error($sformatf("GAINS read 0x%08h with a core reset %0.1f ns after the request, expected 0x%08h or 0x%08h",
                               data, step * SWEEP_STEP, value_before, RESET_GAINS));
      end
      late[step] = (data === value_before);
    end
    check_sweep("GAINS read", late, ack_after);

    // CAPTURE start under a core reset: runs only if issued again after it
    progress("CAPTURE start under a core reset: runs only if issued again after it");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      reg_read(ADDRESS_CAPTURE, data);
      if (data[16]) begin
        core_reset_pulse(CORE_RESET_NS);
        reg_expect(ADDRESS_CAPTURE, RESET_CAPTURE, "CAPTURE after a reset during a capture");
      end
      transfer_with_core_reset(1'b1, ADDRESS_CAPTURE, CAPTURE_START | 32'h3, data, step * SWEEP_STEP, ack_after[step]);
      reg_read(ADDRESS_CAPTURE, data);
      check_count++;
      if (data !== (CAPTURE_BUSY | 32'h3) && data !== RESET_CAPTURE) begin
        report_error($sformatf("CAPTURE 0x%08h after a start and a core reset %0.1f ns after the request, expected 0x%08h or 0x%08h",
                               data, step * SWEEP_STEP, CAPTURE_BUSY | 32'h3, RESET_CAPTURE));
      end
      late[step] = (data === RESET_CAPTURE);
    end
    check_sweep("CAPTURE start", late, ack_after);
    core_reset_pulse(CORE_RESET_NS);

    // Access in the first clk_reg cycle after a core reset ends
    progress("Access in the first clk_reg cycle after a core reset ends");
    for (int step = 0; step < 16; step++) begin
      @(posedge clk_reg);
      #(0.35 + step * SWEEP_STEP);
      core_reset_pulse(CORE_RESET_NS);
      if (step % 2 == 0) begin
        reg_expect(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL in the first cycle after a core reset");
      end else begin
        value_new = 32'h0000_0110 + 32'(step);
        reg_write(ADDRESS_GAINS, value_new);
        reg_expect(ADDRESS_GAINS, value_new, "GAINS written in the first cycle after a core reset");
      end
    end

    // Long core reset: BRIDGE_STATUS shows it and core transfers wait
    progress("Long core reset: BRIDGE_STATUS shows it and core transfers wait");
    fork
      core_reset_pulse(80.0);
      begin
        #20.0;
        reg_expect(ADDRESS_BRIDGE_STATUS, 32'h1, "BRIDGE_STATUS in a core reset");
        reg_transfer(1'b1, ADDRESS_GAINS, 32'h0000_2233, data, 40, 1'b0);
        check_count++;
        if (rst_core_n !== 1'b1) report_error("core transfer acknowledged while rst_core_n is low");
      end
    join
    reg_expect(ADDRESS_GAINS, 32'h0000_2233, "GAINS written during a core reset");
    wait_core_cycles(20);
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after the core reset");

    // DEC_EN write pending across a core reset of minimum length, which falls
    // from 3.0 ns before to 1.4 ns after the clk_reg edge that registers the
    // request. The write is issued again and lands at the first edge after R
    // releases, edge c + 4 with rst_core_n high from cycle c.
    progress("DEC_EN write pending across a core reset of minimum length");
    drive_mode    = DRIVE_RANDOM;
    valid_percent = 100;
    for (int step = 0; step < 6; step++) begin
      write_control(RESET_CONTROL | CONTROL_DECISION);
      wait_core_cycles(40);
      control_predict = 1'b0;
      fork
        reg_transfer(1'b1, ADDRESS_CONTROL, RESET_CONTROL | CONTROL_DECISION, data, 40, 1'b0);
        begin
          @(request_raised);
          #(REG_PERIOD - REG_DRIVE - 3.0 + step * 0.88);
          core_reset_pulse(CORE_RESET_NS);
          @(posedge clk_core);
          #(period_ns * 0.1);
          add_enable_event(rise_cycle + 4, 1'b1);
        end
      join
      control_predict = 1'b1;
      check_count++;
      if (reg_ack_core <= rise_cycle) report_error("DEC_EN write acknowledged before the core reset ended");
      check_control_timing(rise_cycle + 4, "DEC_EN write pending across a core reset");
      wait_until_cycle(rise_cycle + FIRST_ACCEPTED + LATENCY + 40);
      check_count++;
      if (port_valid[log_index(rise_cycle + FIRST_ACCEPTED + LATENCY - 1)] !== 1'b0 ||
          flags_seen(rise_cycle + FIRST_ACCEPTED + LATENCY, rise_cycle + FIRST_ACCEPTED + LATENCY + 39) != 40) begin
        report_error("the first words taken after a core reset with a DEC_EN write pending are not all flagged");
      end
      reg_expect(ADDRESS_CONTROL, RESET_CONTROL | CONTROL_DECISION, "CONTROL after a write pending across a core reset");
    end
    drive_mode    = DRIVE_IDLE;
    valid_percent = 0;
    core_reset_pulse(CORE_RESET_NS);
    reg_expect(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after a core reset");

    // Register reset release, and reg_rdata across a register reset
    progress("Register reset release, and reg_rdata across a register reset");
    check_register_reset_release();

    // Register reset alone in the middle of a transfer
    progress("Register reset alone in the middle of a transfer");
    written = 1'b0;
    pattern = "";
    for (int step = 0; step < SWEEP_STEPS + 6; step++) begin
      value_before = 32'h0000_0300 + 32'(step);
      value_new    = 32'h0000_1400 + 32'(step);
      reg_write(ADDRESS_GAINS, value_before);
      register_reset_during_transfer(step % 2 == 0, value_new, step * SWEEP_STEP);
      if (step % 2 == 0) begin
        reg_read(ADDRESS_GAINS, data);
        check_count++;
        if (data !== value_before && data !== value_new) begin
          report_error($sformatf("GAINS 0x%08h after a register reset %0.1f ns into its write, expected 0x%08h or 0x%08h",
                                 data, step * SWEEP_STEP, value_before, value_new));
        end else if (data === value_before && (step == 0 ? 1'b0 : written)) begin
          report_error($sformatf("GAINS write dropped by a register reset %0.1f ns into it, though one at an earlier offset was done", step * SWEEP_STEP));
        end else if (data === value_new && step == 0) begin
          report_error("GAINS write done though the register reset fell with its request");
        end
        written = (data === value_new);
        pattern = {pattern, written ? "W" : "D"};
      end else begin
        reg_expect(ADDRESS_ID, RESET_ID, "ID read first after a register reset");
      end
      reg_expect(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after a register reset");
    end
    $display("GAINS write under a register reset, from 0 ns in %0.1f ns steps (D dropped, W written): %s", 2 * SWEEP_STEP, pattern);

    // Both resets during a write
    progress("Both resets during a write");
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      value_before = 32'h0000_0600 + 32'(step);
      value_new    = 32'h0000_1700 + 32'(step);
      reg_write(ADDRESS_GAINS, value_before);
      offset = (step % 2 == 0) ? 0.0 : 7.3;
      fork
        register_reset_during_transfer(1'b1, value_new, step * SWEEP_STEP);
        begin
          @(request_raised);
          #(step * SWEEP_STEP + offset);
          core_reset_pulse(CORE_RESET_NS);
        end
      join
      reg_read(ADDRESS_GAINS, data);
      check_count++;
      if (data !== value_new && data !== RESET_GAINS) begin
        report_error($sformatf("GAINS 0x%08h after both resets %0.1f ns into its write, expected 0x%08h or 0x%08h",
                               data, step * SWEEP_STEP, value_new, RESET_GAINS));
      end
      reg_expect(ADDRESS_QUADRANT, RESET_QUADRANT, "QUADRANT after both resets");
    end
    finish_run(300, 0);
  endtask

  // reg_rdata as seen between transfers, sampled like a read's data
  task automatic expect_idle_rdata(input logic [31:0] expected, input string what);
    @(posedge clk_reg);
    #(REG_SAMPLE);
    check_count++;
    if (reg_ack !== 1'b0) report_error($sformatf("reg_ack high with no transfer %s", what));
    if (reg_rdata !== expected) report_error($sformatf("reg_rdata 0x%08h %s, expected 0x%08h", reg_rdata, what, expected));
  endtask

  // reg_rdata changes only with reg_ack, except that a register reset opens
  // its clock gate and loads the core side's read data, which holds the last
  // core access. The register reset releases at the second clk_reg edge after
  // rst_reg_n rises and the register side acts from the third, so a
  // BRIDGE_STATUS request held through the reset is acknowledged there. The
  // core-reset synchronizer restarts with the port, so that read shows the
  // core in reset.
  task automatic check_register_reset_release();
    int   release_cycle;
    int   ack_cycle;
    logic [31:0] data;

    reg_expect(ADDRESS_ID, RESET_ID, "ID before a register reset");
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS before a register reset");
    expect_idle_rdata(32'h0, "after a BRIDGE_STATUS read");

    // Reset with the port idle
    wait (!reg_port_busy);
    reg_port_busy = 1'b1;
    @(posedge clk_reg);
    #(REG_DRIVE);
    rst_reg_n = 1'b0;
    #(REG_RESET_NS);
    rst_reg_n = 1'b1;
    repeat (3) expect_idle_rdata(RESET_ID, "after a register reset, ID last read by the core side");

    // Request held through a second reset
    @(posedge clk_reg);
    #(REG_DRIVE);
    rst_reg_n = 1'b0;
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = ADDRESS_BRIDGE_STATUS;
    repeat (4) @(posedge clk_reg);
    #(REG_PERIOD / 2.0);
    rst_reg_n     = 1'b1;
    release_cycle = reg_cycle() + 1;
    ack_cycle     = -1;
    data          = 32'hDEAD_BEEF;
    while (ack_cycle < 0 && reg_cycle() < release_cycle + 6) begin
      @(posedge clk_reg);
      #(REG_SAMPLE);
      if (reg_ack === 1'b1) begin
        ack_cycle     = reg_cycle();
        reg_ack_cycle = ack_cycle;
        data          = reg_rdata;
      end
    end
    check_count++;
    if (ack_cycle != release_cycle + 2) begin
      report_error($sformatf("BRIDGE_STATUS held through a register reset acknowledged at clk_reg edge %0d after rst_reg_n rose, expected 3",
                             ack_cycle - release_cycle + 1));
    end
    expect_equal("BRIDGE_STATUS first after a register reset", data, 32'h1);
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req       = 1'b0;
    reg_port_busy = 1'b0;
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS second after a register reset");
  endtask

  // The requester is reset with the port: reg_req falls when rst_reg_n does,
  // and the next transfer starts in the first cycle after the reset. A
  // transfer acknowledged before the reset ends as usual.
  task automatic register_reset_during_transfer(input logic write, input logic [31:0] value, input real offset);
    realtime deadline;
    realtime sample;
    logic    completed;
    wait (!reg_port_busy);
    reg_port_busy = 1'b1;
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = write ? ADDRESS_GAINS : ADDRESS_HISTORY + 16'd3;
    reg_wdata = value;
    -> request_raised;
    deadline  = $realtime + offset;
    completed = 1'b0;
    while ($realtime < deadline - 0.001 && !completed) begin
      sample = REG_FIRST_EDGE + REG_PERIOD * (reg_cycle() + 1) + REG_SAMPLE;
      if (sample < deadline - 0.001) begin
        #(sample - $realtime);
        if (reg_ack === 1'b1) begin
          completed     = 1'b1;
          reg_ack_cycle = reg_cycle();
        end
      end else begin
        #(deadline - $realtime);
      end
    end
    if (completed) begin
      @(posedge clk_reg);
      #(REG_DRIVE);
      reg_req = 1'b0;
    end else begin
      if (reg_ack === 1'b1) reg_ack_cycle = reg_cycle();
      rst_reg_n = 1'b0;
      reg_req   = 1'b0;
      #(REG_RESET_NS);
      rst_reg_n = 1'b1;
    end
    reg_port_busy = 1'b0;
  endtask

  // ==========================================================================
  // Test: SRAM collisions and capture
  // ==========================================================================

  logic [31:0] capture_expected [1024];
  logic [31:0] capture_previous [1024];

  // Index of the first stored word in the tap record
  function automatic int tap_find(input logic [31:0] word, input int first_cycle, input int last_cycle);
    for (int index = 0; index < tap_word.size(); index++) begin
      if (tap_cycle[index] >= first_cycle && tap_cycle[index] <= last_cycle && tap_word[index] == word) return index;
    end
    return -1;
  endfunction

  task automatic wait_capture_done(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      wait_core_cycles(100);
      reg_read(ADDRESS_CAPTURE, data);
      polls++;
    end while (data[16] === 1'b1 && polls < 40);
    check_count++;
    if (data[17:16] !== 2'b10) report_error($sformatf("%s: CAPTURE 0x%08h, expected DONE without BUSY", what, data));
  endtask

  task automatic test_memories();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int first;
    int start_request;
    int start_ack;
    int lane;
    int mark_cycle;
    int write_cycle;
    int reads;
    int read_position [$];
    int read_request [$];
    int read_ack [$];
    logic [31:0] read_value [$];
    int late_count;
    int early_count;
    int target;
    logic late [$];
    int distance [$];
    int nearest_old;
    int farthest_new;
    int first_lap;

    run_name      = "memories";
    drive_mode    = DRIVE_CONSTELLATION;
    valid_percent = 85;
    mark_percent  = 2;
    fork
      directed_start();
      reference_after_reset(-1);
    join
    wait_core_cycles(2);
    write_control(CONTROL_HISTORY | CONTROL_DECISION);
    wait_core_cycles(40);
    drive_mode = DRIVE_SIMPLE;

    // Capture of one lane without SYNC_MARK, read back at every 8th word
    progress("Capture of one lane without SYNC_MARK, read back at every 8th word");
    lane     = 13;
    tap_lane = lane;
    reg_write(ADDRESS_CAPTURE, CAPTURE_START | 32'(lane));
    start_request = reg_request_core;
    start_ack     = reg_ack_core;
    reg_expect(ADDRESS_CAPTURE, CAPTURE_BUSY | 32'(lane), "CAPTURE while busy");
    wait_capture_done("capture of lane 13");
    tap_lane = -1;
    reg_read(ADDRESS_CAPTURE_DATA, data);
    first = tap_find(data, start_request, start_ack + 30);
    check_count++;
    if (first < 0 || first + 1024 > tap_word.size()) begin
      report_error($sformatf("capture word 0 0x%08h is no valid word of lane %0d driven from cycle %0d to %0d",
                             data, lane, start_request, start_ack + 30));
      first = 0;
    end
    for (int word = 0; word < 1024; word++) begin
      capture_expected[word] = (first + word < tap_word.size()) ? tap_word[first + word] : 32'h0;
    end
    for (int word = 0; word < 1024; word += 8) begin
      reg_expect(ADDRESS_CAPTURE_DATA + 16'(word), capture_expected[word], $sformatf("CAPTURE_DATA word %0d of lane %0d", word, lane));
    end
    capture_previous = capture_expected;
    tap_word.delete();
    tap_cycle.delete();
    tap_mark.delete();

    // Capture with SYNC_MARK, read during the capture, restart ignored, read back in full
    progress("Capture with SYNC_MARK, read during the capture, restart ignored, read back in full");
    lane            = 6;
    tap_lane        = lane;
    quiet_mark_from = core_cycle();
    quiet_mark_to   = core_cycle() + 100000;
    wait_core_cycles(10);
    reg_write(ADDRESS_CAPTURE, CAPTURE_START | CAPTURE_SYNC_MARK | 32'(lane));
    start_ack  = reg_ack_core;
    mark_cycle = core_cycle() + 40;
    forced[mark_cycle - 20] = 2'b01;
    forced[mark_cycle]      = 2'b11;
    wait_until_cycle(mark_cycle + 1);
    quiet_mark_to = -1;
    reads = 0;
    while (core_cycle() < mark_cycle + 1150) begin
      target = (core_cycle() - mark_cycle) * valid_percent / 100 + $urandom_range(0, 400) - 200;
      if (target < 0) target = 0;
      if (target > 1023) target = 1023;
      reg_read(ADDRESS_CAPTURE_DATA + 16'(target), data);
      read_position.push_back(target);
      read_request.push_back(reg_request_core);
      read_ack.push_back(reg_ack_core);
      read_value.push_back(data);
      reads++;
      if (reads == 10) begin
        reg_write(ADDRESS_CAPTURE, CAPTURE_START | 32'h2);
        reg_read(ADDRESS_CAPTURE, data);
        expect_equal("CAPTURE after a start while busy, DONE aside", data & ~CAPTURE_DONE,
                     CAPTURE_BUSY | CAPTURE_SYNC_MARK | 32'(lane));
      end
    end
    wait_capture_done("capture of lane 6 with SYNC_MARK");
    tap_lane = -1;
    first = tap_find(log_word[log_index(mark_cycle)][32*lane+:32], mark_cycle, mark_cycle);
    check_count++;
    if (first < 0 || first + 1024 > tap_word.size()) begin
      report_error("the marked word is missing from the tap record");
      first = 0;
    end
    for (int word = 0; word < 1024; word++) begin
      capture_expected[word] = (first + word < tap_word.size()) ? tap_word[first + word] : 32'h0;
    end

    // A read during the capture returns the old word before the new one can
    // have been written and the new word once it surely has. The reads fall
    // up to 200 words behind and ahead of the word being stored.
    foreach (read_position[index]) begin
      new_word = capture_expected[read_position[index]];
      old_word = capture_previous[read_position[index]];
      write_cycle = tap_cycle[first + read_position[index]];
      check_count++;
      if (read_value[index] !== new_word && read_value[index] !== old_word) begin
        report_error($sformatf("CAPTURE_DATA word %0d read during the capture 0x%08h, expected 0x%08h (old) or 0x%08h (new)",
                               read_position[index], read_value[index], old_word, new_word));
      end else if (write_cycle + 40 < read_request[index] && read_value[index] !== new_word) begin
        report_error($sformatf("CAPTURE_DATA word %0d of cycle %0d still old in a read requested in cycle %0d",
                               read_position[index], write_cycle, read_request[index]));
      end
    end
    for (int word = 0; word < 1024; word += 1) begin
      reg_expect(ADDRESS_CAPTURE_DATA + 16'(word), capture_expected[word], $sformatf("CAPTURE_DATA word %0d of lane %0d", word, lane));
    end

    // Every other lane, read back at every 32nd word
    progress("Captures of the other lanes");
    for (lane = 0; lane < LANES; lane++) begin
      if (lane == 6 || lane == 13) continue;
      tap_word.delete();
      tap_cycle.delete();
      tap_mark.delete();
      tap_lane = lane;
      reg_write(ADDRESS_CAPTURE, CAPTURE_START | 32'(lane));
      start_request = reg_request_core;
      start_ack     = reg_ack_core;
      wait_capture_done($sformatf("capture of lane %0d", lane));
      tap_lane = -1;
      reg_read(ADDRESS_CAPTURE_DATA, data);
      first = tap_find(data, start_request, start_ack + 30);
      check_count++;
      if (first < 0 || first + 1024 > tap_word.size()) begin
        report_error($sformatf("capture word 0 0x%08h is no valid word of lane %0d driven from cycle %0d to %0d",
                               data, lane, start_request, start_ack + 30));
        first = 0;
      end
      for (int word = 31; word < 1024; word += 32) begin
        reg_expect(ADDRESS_CAPTURE_DATA + 16'(word), (first + word < tap_word.size()) ? tap_word[first + word] : 32'h0,
                   $sformatf("CAPTURE_DATA word %0d of lane %0d", word, lane));
      end
    end

    // History reads while the engine writes: the read of the entry being
    // written returns the old word before the write and the new one after.
    reference_on = 1'b0;
    core_reset_pulse(CORE_RESET_NS);
    drive_mode    = DRIVE_CONSTANT;
    constant_word = {8'd40, 8'd20, 8'hF6, 8'd120};
    valid_percent = 100;
    write_control(CONTROL_HISTORY | CONTROL_DECISION);
    wait_core_cycles(900);
    reg_expect(ADDRESS_MEANS, {6'h0, 10'd260, 6'h0, 10'd220}, "MEANS of a constant word");
    check_reciprocal(220 * 260);
    reg_read(ADDRESS_RECIPROCAL, data);
    new_word = {8'h00, data[11:0], 12'h400};
    first_lap = (core_cycle() + 300 - rise_cycle - 3) / 1024 + 1;
    for (int lap = first_lap; lap < first_lap + 15; lap++) begin
      write_cycle = rise_cycle + 3 + 1024 * lap;
      target      = 2 + (lap - first_lap);
      wait_until_cycle(write_cycle - 200);
      reg_expect(ADDRESS_HISTORY + 16'(4 * (lap - 1) + 3), 32'h0010_0400, $sformatf("HISTORY entry %0d before its write", lap - 1));
      reg_expect(ADDRESS_ID, RESET_ID, "ID before the colliding history read");
      while (core_cycle() + 5 < write_cycle - target) @(posedge clk_reg);
      reg_read(ADDRESS_HISTORY + 16'(4 * (lap - 1) + 3), data);
      distance.push_back(write_cycle - reg_request_core);
      check_count++;
      if (data !== 32'h0010_0400 && data !== new_word) begin
        report_error($sformatf("HISTORY entry %0d read during its write 0x%08h, expected 0x%08h (old) or 0x%08h (new)",
                               lap - 1, data, 32'h0010_0400, new_word));
      end
      late.push_back(data === new_word);
      reg_expect(ADDRESS_HISTORY + 16'(4 * (lap - 1) + 3), new_word, $sformatf("HISTORY entry %0d after its write", lap - 1));
      if (lap > first_lap) begin
        reg_expect(ADDRESS_HISTORY + 16'(4 * (lap - 2) + 3), new_word, $sformatf("HISTORY entry %0d after the next write", lap - 2));
      end
    end

    // Reads requested closer to the write return the new word, earlier ones the old
    early_count = 0;
    late_count  = 0;
    nearest_old = 1000;
    farthest_new = -1000;
    foreach (distance[index]) begin
      if (late[index]) begin
        late_count++;
        if (distance[index] > farthest_new) farthest_new = distance[index];
      end else begin
        early_count++;
        if (distance[index] < nearest_old) nearest_old = distance[index];
      end
    end
    check_count++;
    if (early_count == 0 || late_count == 0) begin
      report_error($sformatf("history collision sweep saw %0d old and %0d new words, so it missed the write", early_count, late_count));
    end
    if (farthest_new > nearest_old + 1) begin
      report_error($sformatf("history collision sweep: new word %0d cycles before the write, old word %0d cycles before", farthest_new, nearest_old));
    end
    $display("history collision sweep: new words up to %0d cycles before the write, old words from %0d", farthest_new, nearest_old);
    finish_run(2500, 20000);
  endtask

  // ==========================================================================
  // Test: resets from a random state
  // ==========================================================================

  task automatic randomize_state(input int length, input logic [31:0] control);
    reference_on  = 1'b0;
    drive_mode    = DRIVE_RANDOM;
    valid_percent = $urandom_range(50, 100);
    mark_percent  = $urandom_range(0, 10);
    write_control(control);
    reg_write(ADDRESS_GAINS, 32'($urandom));
    reg_write(ADDRESS_QUADRANT, 32'($urandom));
    reg_write(ADDRESS_CAPTURE, CAPTURE_START | 32'($urandom_range(0, 15)));
    wait_core_cycles(length);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] gains;
    logic [31:0] quadrant;
    logic [31:0] capture;
    real offset;
    int  register_reset_cycle;

    run_name = "resets";
    drive_mode    = DRIVE_CONSTELLATION;
    valid_percent = 100;
    fork
      directed_start();
      reference_after_reset(-1);
    join

    for (int round = 0; round < 12; round++) begin
      // DEC_EN is 1 before every reset but those of both domains
      randomize_state((round % 4 == 1) ? 300 : 1100 + $urandom_range(0, 300),
                      (round % 4 == 2) ? 32'($urandom) : 32'($urandom) | CONTROL_DECISION);
      reg_read(ADDRESS_CONTROL, control);
      reg_read(ADDRESS_GAINS, gains);
      reg_read(ADDRESS_QUADRANT, quadrant);
      reg_read(ADDRESS_CAPTURE, capture);
      @(posedge clk_core);
      #(period_ns * $urandom_range(15, 85) / 100.0);
      offset = $urandom_range(0, 9999) / 1000.0;
      if (round % 4 == 3) begin
        valid_percent = 0;
        wait_core_cycles(40);
        #(period_ns * $urandom_range(15, 85) / 100.0);
      end
      case (round % 4)

        // Core reset alone, in traffic or in a gap of rx_valid
        0, 3: begin
          reset_fall = core_cycle();
          drive_mode    = DRIVE_CONSTELLATION;
          valid_percent = 100;
          fork
            core_reset_pulse(CORE_RESET_NS);
            reference_after_reset(reset_fall);
            begin
              wait (rst_core_n === 1'b1);
              check_reset_values("after a core reset");
            end
          join
        end

        // Register reset alone, the core keeps its configuration
        1: begin
          register_reset_cycle = core_cycle();
          rst_reg_n = 1'b0;
          #(REG_RESET_NS);
          rst_reg_n = 1'b1;
          reg_expect(ADDRESS_CONTROL, control, "CONTROL after a register reset");
          reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after a register reset");
          reg_expect(ADDRESS_GAINS, gains, "GAINS after a register reset");
          reg_expect(ADDRESS_QUADRANT, quadrant, "QUADRANT after a register reset");
          reg_read(ADDRESS_CAPTURE, data);
          expect_equal("CAPTURE LANE after a register reset", data & MASK_CAPTURE, capture & MASK_CAPTURE);
          check_some_flags(register_reset_cycle, "register reset alone with DEC_EN set");
        end

        // Both resets, the core reset anywhere in the register reset
        default: begin
          drive_mode    = DRIVE_CONSTELLATION;
          valid_percent = 100;
          fork
            begin
              rst_reg_n = 1'b0;
              #(REG_RESET_NS);
              rst_reg_n = 1'b1;
            end
            begin
              #(offset);
              reset_fall = core_cycle();
              core_reset_pulse(CORE_RESET_NS);
            end
            begin
              @(negedge rst_core_n);
              reference_after_reset(reset_fall);
            end
            begin
              #(REG_RESET_NS);
              check_reset_values("after both resets");
            end
          join
        end
      endcase
      wait_core_cycles(300);

      // The core reset cleared DEC_EN, and no word leaves flagged until it is written again
      if (round % 4 == 0 || round % 4 == 3) begin
        check_no_flags(rise_cycle + FIRST_ACCEPTED + LATENCY, "traffic after a core reset");
      end
    end
    finish_run(300, 3000);
  endtask

  // ==========================================================================
  // Model-compared case
  // ==========================================================================

  localparam int CASE_LINES = 65536;
  localparam int REG_LINES  = 4096;

  logic [514:0] case_stimulus [CASE_LINES];
  logic [258:0] case_expected [CASE_LINES];
  logic [101:0] case_transfers [REG_LINES];
  logic         case_transfers_done = 1'b0;

  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    lines = 0;
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() > 1) lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic run_transfers(input int count);
    logic [31:0] data;
    logic [19:0] start;
    for (int index = 0; index < count; index++) begin
      start = case_transfers[index][101:82];
      while (core_cycle() < int'(start) || rst_reg_n !== 1'b1) @(posedge clk_core);
      reg_transfer(case_transfers[index][81], case_transfers[index][80:65], case_transfers[index][64:33],
                   data, 40, 1'b0);
      if (case_transfers[index][32]) begin
        expect_equal($sformatf("reg.hex line %0d, address 0x%04h", index, case_transfers[index][80:65]),
                     data, case_transfers[index][31:0]);
      end
    end
    case_transfers_done = 1'b1;
  endtask

  task automatic compare_case_line(input int line);
    logic [258:0] expected;
    logic [15:0]  got;
    logic [15:0]  want;
    expected = case_expected[line];
    if (expected[258]) begin
      check_count++;
      if (dec_valid !== expected[257]) report_error($sformatf("line %0d dec_valid %b, expected %b", line, dec_valid, expected[257]));
      if (dec_mark !== expected[256]) report_error($sformatf("line %0d dec_mark %b, expected %b", line, dec_mark, expected[256]));
      for (int lane = 0; lane < LANES; lane++) begin
        got  = dec_data[16*lane+:16];
        want = expected[16*lane+:16];
        if (got !== want) begin
          report_error($sformatf("line %0d lane %0d dec_data 0x%04h (hard %h soft I %0d soft Q %0d), expected 0x%04h (hard %h soft I %0d soft Q %0d)",
                                 line, lane, got, got[3:0], $signed(got[9:4]), $signed(got[15:10]),
                                 want, want[3:0], $signed(want[9:4]), $signed(want[15:10])));
        end
      end
    end
  endtask

  // A write lands in the model at the edge that starts cycle start + 20
  localparam int WRITE_LANDING = 20;

  string case_root = "tests/cases";

  task automatic run_case(input string name, input int cycles);
    string folder;
    logic  enabled;
    int    lines;
    int    transfers;
    int    window_start;
    int    window_length;
    int    best_start;
    int    best_length;
    int    decisions;
    int    accepted_from;
    logic  steady;

    run_name = {"case ", name};
    folder   = {case_root, "/", name, "/"};

    lines = count_lines({folder, "stim.hex"});
    if (lines != cycles) begin
      report_error($sformatf("%sstim.hex holds %0d lines, +cycles says %0d", folder, lines, cycles));
      finish_run(1, 0);
      return;
    end
    lines = count_lines({folder, "expect.hex"});
    if (lines != cycles) begin
      report_error($sformatf("%sexpect.hex holds %0d lines, +cycles says %0d", folder, lines, cycles));
      finish_run(1, 0);
      return;
    end
    transfers = count_lines({folder, "reg.hex"});
    if (transfers < 1 || transfers > REG_LINES || cycles > CASE_LINES) begin
      report_error($sformatf("%sreg.hex holds %0d lines, or the case is too long", folder, transfers));
      finish_run(1, 0);
      return;
    end
    $readmemh({folder, "stim.hex"}, case_stimulus, 0, cycles - 1);
    $readmemh({folder, "expect.hex"}, case_expected, 0, cycles - 1);
    $readmemh({folder, "reg.hex"}, case_transfers, 0, transfers - 1);
    if (case_transfers[transfers - 1] != '0) begin
      report_error("reg.hex does not end with a line of zeros");
      finish_run(1, 0);
      return;
    end

    // Longest run of accepted valid words with DEC_EN set, for the throughput figure
    best_start    = 0;
    best_length   = 0;
    window_start  = 0;
    accepted_from = FIRST_ACCEPTED;
    enabled       = 1'b0;
    for (int line = 0; line < cycles - LATENCY; line++) begin
      if (line > 0 && case_stimulus[line][514] && !case_stimulus[line - 1][514]) accepted_from = line + FIRST_ACCEPTED;
      for (int index = 0; index < transfers - 1; index++) begin
        if (case_transfers[index][81] && case_transfers[index][80:65] == ADDRESS_CONTROL &&
            int'(case_transfers[index][101:82]) + WRITE_LANDING == line) begin
          enabled = case_transfers[index][36];
        end
      end
      if (!case_stimulus[line][514]) enabled = 1'b0;
      steady = case_stimulus[line][514] && case_stimulus[line][513] && line >= accepted_from && enabled;
      if (!steady) window_start = line + 1;
      else if (line - window_start + 1 > best_length) begin
        best_start  = window_start;
        best_length = line - window_start + 1;
      end
    end

    reg_monitor_active = 1'b1;
    fork
      begin
        #0.2;
        rst_reg_n = 1'b0;
        #21.0;
        rst_reg_n = 1'b1;
      end
      run_transfers(transfers - 1);
      begin
        #(period_ns * 0.1);
        {rst_core_n, rx_valid, rx_mark, rx_stokes} = case_stimulus[0];
        decisions = 0;
        for (int line = 0; line < cycles; line++) begin
          @(posedge clk_core);
          #(period_ns * 0.1);
          {rst_core_n, rx_valid, rx_mark, rx_stokes} = case_stimulus[line];
          #(period_ns * 0.4);
          if (line > 0) begin
            compare_case_line(line - 1);
            if (line - LATENCY >= best_start && line - LATENCY < best_start + best_length && dec_valid === 1'b1) decisions++;
          end
        end
        @(posedge clk_core);
        #(period_ns * 0.5);
        compare_case_line(cycles - 1);
        if (!case_transfers_done) report_error("reg.hex transfers had not finished by the last cycle");
        if (best_length >= 1000) begin
          $display("FIGURE lane_symbols_per_cycle %0.4f", real'(decisions) / real'(best_length));
          $display("steady window from line %0d, %0d cycles, %0d decisions per lane", best_start, best_length, decisions);
        end
        finish_run(cycles / 4, 0);
      end
    join
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string test;
    string name;
    int    cycles;
    int    seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("case=%s", name)) begin
      if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
      if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = real'(cycles + 4000) * period_ns;
      run_case(name, cycles);
    end else if ($value$plusargs("test=%s", test)) begin
      case (test)
        "registers": test_registers();
        "bridge":    test_bridge();
        "memories":  test_memories();
        "resets":    test_resets();
        default: begin
          $display("MISMATCH unknown test %s", test);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end else begin
      $display("MISMATCH no +case or +test given");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
