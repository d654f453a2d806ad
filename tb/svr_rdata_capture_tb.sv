// ============================================================================
// svr_rdata_capture_tb.sv  Held read data and capture starts at the ports
// ============================================================================

`timescale 1ns / 1ps

module svr_rdata_capture_tb;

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
  localparam real REG_SAMPLE     = 2.25;

  real period_ns = 1.0;
  int  core_edge = 0;

  // clk_core edge n is at n periods, and cycle n runs from edge n to edge n+1.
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

  always @(posedge clk_core) core_edge++;

  function automatic realtime core_edge_time(input int edge_number);
    return edge_number * period_ns;
  endfunction

  // First edge strictly after a time, neither clock's edges meeting the other's
  function automatic int core_edge_after(input realtime time_ns);
    return int'($floor(time_ns / period_ns)) + 1;
  endfunction

  function automatic realtime reg_edge_after(input realtime time_ns);
    return REG_FIRST_EDGE + REG_PERIOD * ($floor((time_ns - REG_FIRST_EDGE) / REG_PERIOD) + 1.0);
  endfunction

  // Core-side update U of a request registered at the clk_reg edge R0
  function automatic int update_edge(input realtime register_edge);
    return core_edge_after(register_edge) + 2;
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam int PRINT_LIMIT = 60;

  int error_count   = 0;
  int check_count   = 0;
  int printed_count = 0;

  function automatic void report_error(input string text);
    error_count++;
    printed_count++;
    if (printed_count <= PRINT_LIMIT) $display("MISMATCH t = %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    check_count++;
    if (got !== expected) report_error($sformatf("%s read 0x%08h, expected 0x%08h", what, got, expected));
  endfunction

  // ==========================================================================
  // Stimulus words
  // ==========================================================================

  // Each word names its lane in S3 and its cycle in S0 to S2. Without traffic
  // the pins hold still and rx_valid is low.
  bit traffic = 1'b0;

  function automatic logic [31:0] lane_word(input int lane, input int cycle);
    return {8'(lane), 24'(cycle)};
  endfunction

  always @(negedge clk_core) begin
    rx_valid = traffic;
    if (traffic) begin
      for (int lane = 0; lane < LANES; lane++) rx_stokes[32 * lane +: 32] = lane_word(lane, core_edge);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int TRANSFER_LIMIT = 40;
  localparam int IDLE_AFTER_ACK = 4;

  realtime idle_edge     = 0.0;
  realtime ack_edge      = 0.0;
  realtime raise_after   = 0.0;

  // A request is raised after a clk_reg edge and registered at R0, the first
  // edge at which the register side is idle, from the fourth edge after the
  // last reg_ack. Without a planned R0 it is raised one edge after it drops,
  // so reg_req is low for one cycle between transfers.
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input realtime planned_edge, output logic [31:0] rdata);
    realtime raise_edge;
    int      cycles;

    if (planned_edge > 0.0) begin
      raise_edge = planned_edge - REG_PERIOD;
      if (raise_edge + REG_DRIVE < $realtime || raise_edge < raise_after || planned_edge < idle_edge) begin
        report_error($sformatf("request for 0x%04h cannot be registered at %0.2f ns", address, planned_edge));
      end
    end else begin
      raise_edge = reg_edge_after($realtime - REG_DRIVE - 0.001);
      raise_edge = (raise_after > raise_edge) ? raise_after : raise_edge;
    end
    if (raise_edge + REG_DRIVE > $realtime) #(raise_edge + REG_DRIVE - $realtime);

    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'($urandom);
    rdata     = 32'hDEAD_BEEF;

    cycles = 0;
    forever begin
      @(posedge clk_reg);
      cycles++;
      ack_edge = $realtime;
      #(REG_SAMPLE);
      if (reg_ack === 1'b1 || cycles >= TRANSFER_LIMIT) break;
    end
    if (reg_ack === 1'b1) rdata = reg_rdata;
    else report_error($sformatf("no reg_ack within %0d clk_reg cycles for 0x%04h", TRANSFER_LIMIT, address));

    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req     = 1'b0;
    reg_we      = 1'($urandom);
    reg_addr    = 16'($urandom);
    reg_wdata   = 32'($urandom);
    idle_edge   = ack_edge + IDLE_AFTER_ACK * REG_PERIOD;
    raise_after = ack_edge + 2.0 * REG_PERIOD;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_transfer(1'b1, address, data, 0.0, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_transfer(1'b0, address, 32'h0, 0.0, data);
    expect_equal(what, data, expected);
  endtask

  // ==========================================================================
  // Read data monitor
  // ==========================================================================

  // From the first read on, reg_rdata must show the last read's data at every
  // clk_reg edge but a read's reg_ack. An edge inside the register reset loads
  // the core side's last read data, which a BRIDGE_STATUS read leaves alone.
  // A mismatch is printed when it first shows, and counted at every edge.
  bit          monitor_on     = 1'b0;
  int          monitor_checks = 0;
  int          monitor_errors = 0;
  logic [31:0] last_read      = '0;
  logic [31:0] last_core_read = '0;
  logic [63:0] last_mismatch  = '0;

  always @(posedge clk_reg) begin
    bit in_reset;
    in_reset = !rst_reg_n;
    #(REG_SAMPLE);
    if (reg_ack === 1'b1 && reg_we === 1'b0) begin
      last_read = reg_rdata;
      if (reg_addr != ADDRESS_BRIDGE_STATUS) last_core_read = reg_rdata;
      monitor_on = 1'b1;
    end else if (monitor_on) begin
      if (in_reset) last_read = last_core_read;
      monitor_checks++;
      check_count++;
      if (reg_rdata !== last_read) begin
        monitor_errors++;
        if ({reg_rdata, last_read} !== last_mismatch) begin
          report_error($sformatf("reg_rdata 0x%08h, expected 0x%08h held from the last read%s%s", reg_rdata,
                                 last_read, in_reset ? " (register reset)" : "",
                                 reg_ack === 1'b1 ? $sformatf(" at the reg_ack of a write to 0x%04h", reg_addr) : ""));
        end else begin
          error_count++;
        end
      end
      last_mismatch = (reg_rdata !== last_read) ? {reg_rdata, last_read} : '0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES  = 5;

  task automatic start_up();
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(REG_PERIOD * REG_RESET_CYCLES + 1.0);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    idle_edge  = reg_edge_after($realtime) + 2.0 * REG_PERIOD;
    #(30.0 * period_ns);
  endtask

  // Register reset after a clk_reg edge with the port idle. The register
  // side is idle again from the third edge after rst_reg_n rises.
  task automatic register_reset();
    @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
    idle_edge = reg_edge_after($realtime) + 2.0 * REG_PERIOD;
  endtask

  // ==========================================================================
  // Read data through writes and resets
  // ==========================================================================

  localparam logic [15:0] WRITE_ADDRESSES [9] = '{
      ADDRESS_CONTROL, ADDRESS_GAINS, ADDRESS_CAPTURE, ADDRESS_STATUS, ADDRESS_RECIPROCAL, 16'h0042,
      ADDRESS_HISTORY + 16'd5, ADDRESS_CAPTURE_DATA + 16'd7, ADDRESS_BRIDGE_STATUS};
  localparam logic [31:0] WRITE_VALUES [9] = '{
      32'h0000_000B, 32'h0000_0741, 32'h0000_0013, 32'hFFFF_FFFF, 32'h0000_0FFF, 32'h1234_5678,
      32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001};

  task automatic test_rdata();
    logic [31:0] data;

    // A read, then a write with reg_req low for one cycle in between
    reg_expect(ADDRESS_ID, RESET_ID, "ID");
    reg_write(ADDRESS_QUADRANT, 32'h0000_0005);
    repeat (6) @(posedge clk_reg);
    expect_equal("reg_rdata after a QUADRANT write", reg_rdata, RESET_ID);
    register_reset();
    repeat (2) @(posedge clk_reg);
    expect_equal("reg_rdata after a register reset", reg_rdata, RESET_ID);

    // A read of ID before a write to every kind of address, then writes in a row
    foreach (WRITE_ADDRESSES[index]) begin
      reg_expect(ADDRESS_ID, RESET_ID, "ID");
      reg_write(WRITE_ADDRESSES[index], WRITE_VALUES[index]);
    end
    foreach (WRITE_ADDRESSES[index]) reg_write(WRITE_ADDRESSES[index], WRITE_VALUES[index]);
    reg_expect(ADDRESS_QUADRANT, 32'h0000_0005, "QUADRANT after its write");
    reg_expect(ADDRESS_CONTROL, 32'h0000_000B, "CONTROL after its write");
    reg_write(ADDRESS_CONTROL, 32'h0000_0007);
    reg_write(ADDRESS_BRIDGE_STATUS, 32'h0000_0000);
    reg_expect(ADDRESS_GAINS, 32'h0000_0741, "GAINS after its write");
    reg_expect(ADDRESS_CAPTURE, 32'h0000_0013, "CAPTURE after its write");

    // A BRIDGE_STATUS read leaves the core side's data, which a register reset loads.
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0000_0000, "BRIDGE_STATUS with the core running");
    reg_write(ADDRESS_QUADRANT, 32'h0000_000A);
    reg_write(ADDRESS_GAINS, 32'h0000_3367);
    register_reset();
    repeat (2) @(posedge clk_reg);
    expect_equal("reg_rdata after a register reset that follows a BRIDGE_STATUS read", reg_rdata,
                 32'h0000_0013);

    // A core reset leaves the core side's read data.
    reg_expect(ADDRESS_QUADRANT, 32'h0000_000A, "QUADRANT after its write");
    @(posedge clk_core);
    #(0.4 * period_ns);
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns);
    rst_core_n = 1'b1;
    #(40.0 * period_ns);
    reg_write(ADDRESS_GAINS, 32'h0000_0555);
    register_reset();
    repeat (2) @(posedge clk_reg);
    expect_equal("reg_rdata after a core reset and a register reset", reg_rdata, 32'h0000_000A);
    reg_expect(ADDRESS_QUADRANT, RESET_QUADRANT, "QUADRANT after the core reset");
    reg_expect(ADDRESS_GAINS, 32'h0000_0555, "GAINS after a write");

    // A BRIDGE_STATUS read held through a register reset: no edge in the reset
    // loads the status bit, and the read completes after the reset with the
    // status register's reset value, since the core reset state has not yet
    // passed its synchronizer.
    reg_expect(ADDRESS_ID, RESET_ID, "ID");
    fork
      reg_transfer(1'b0, ADDRESS_BRIDGE_STATUS, 32'h0, 0.0, data);
      begin
        @(posedge reg_req);
        #0.5;
        rst_reg_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #0.7;
        rst_reg_n = 1'b1;
      end
    join
    expect_equal("BRIDGE_STATUS held through a register reset", data, 32'h0000_0001);
    reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0000_0000, "BRIDGE_STATUS after the register reset");
    register_reset();
    repeat (2) @(posedge clk_reg);
    expect_equal("reg_rdata after a register reset that follows the held BRIDGE_STATUS read", reg_rdata,
                 RESET_ID);
    reg_write(ADDRESS_CAPTURE_DATA, 32'h0000_0000);
    repeat (4) @(posedge clk_reg);

    check_count++;
    if (monitor_checks < 200) report_error($sformatf("only %0d reg_rdata edges checked", monitor_checks));
    $display("reg_rdata checked at %0d clk_reg edges, %0d mismatches", monitor_checks, monitor_errors);
  endtask

  // ==========================================================================
  // Captures
  // ==========================================================================

  localparam int HALF          = LANES / 2;
  localparam int CAPTURE_WORDS = 1024;

  // Hops from the controller to a lane's tile
  function automatic int hop_count(input int lane);
    return (lane < HALF) ? HALF - 1 - lane : lane - HALF;
  endfunction

  // With a valid word every cycle, a capture started at U takes its first
  // word at edge U+5+2h, the lane's word of cycle U+h, and its last word at
  // edge E = U+2h+1028, which clears BUSY.
  function automatic int capture_end_edge(input int update, input int lane);
    return update + 2 * hop_count(lane) + 4 + CAPTURE_WORDS;
  endfunction

  // The first clk_reg edge R0 at or after a time whose update U is at or after an edge
  task automatic plan_update(input int earliest_update, input realtime earliest_edge, output int update,
                             output realtime planned_edge);
    planned_edge = reg_edge_after(earliest_edge - 0.001);
    while (update_edge(planned_edge) < earliest_update) planned_edge += REG_PERIOD;
    update = update_edge(planned_edge);
  endtask

  // CAPTURE write registered at R0. reg_ack must rise at the third clk_reg
  // edge after the update edge.
  task automatic capture_write(input logic [31:0] value, input realtime planned_edge, input int update);
    logic [31:0] unused;
    realtime     expected_ack;
    reg_transfer(1'b1, ADDRESS_CAPTURE, value, planned_edge, unused);
    expected_ack = reg_edge_after(core_edge_time(update)) + 2.0 * REG_PERIOD;
    check_count++;
    if (ack_edge - expected_ack > 0.001 || expected_ack - ack_edge > 0.001) begin
      report_error($sformatf("reg_ack of CAPTURE 0x%08h at %0.2f ns, expected %0.2f ns from U = edge %0d",
                             value, ack_edge, expected_ack, update));
    end
  endtask

  task automatic wait_core_edge(input int edge_number);
    if (core_edge_time(edge_number) > $realtime) #(core_edge_time(edge_number) - $realtime);
  endtask

  // Every stored word must be the lane's word of cycle first_cycle + w.
  task automatic check_capture(input int lane, input int first_cycle, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    int          wrong;
    reg_expect(ADDRESS_CAPTURE, CAPTURE_DONE | 32'(lane), {what, ": CAPTURE after the capture"});
    wrong = 0;
    for (int word = 0; word < CAPTURE_WORDS; word++) begin
      reg_transfer(1'b0, ADDRESS_CAPTURE_DATA + 16'(word), 32'h0, 0.0, data);
      expected = lane_word(lane, first_cycle + word);
      check_count++;
      if (data !== expected) begin
        wrong++;
        if (wrong <= 12) begin
          report_error($sformatf("%s: word %0d is lane %0d's word of cycle %0d, expected lane %0d's of cycle %0d",
                                 what, word, data[31:24], data[23:0], lane, first_cycle + word));
        end
      end
    end
    if (wrong > 0) report_error($sformatf("%s: %0d of %0d words wrong", what, wrong, CAPTURE_WORDS));
    $display("%s: lane %0d, words from cycle %0d, %0d wrong", what, lane, first_cycle, wrong);
  endtask

  // A capture of one lane, then a START of the next that takes effect at the
  // first update edge at least `gap` edges after the first capture ends.
  task automatic capture_pair(input int first_lane, input int next_lane, input int gap);
    int      first_update;
    int      next_update;
    int      first_end;
    realtime planned_edge;
    string   what;

    traffic = 1'b1;
    plan_update(core_edge + 20, $realtime + REG_PERIOD, first_update, planned_edge);
    capture_write(CAPTURE_START | 32'(first_lane), planned_edge, first_update);
    first_end = capture_end_edge(first_update, first_lane);
    plan_update(first_end + gap, $realtime + REG_PERIOD, next_update, planned_edge);
    capture_write(CAPTURE_START | 32'(next_lane), planned_edge, next_update);
    wait_core_edge(capture_end_edge(next_update, next_lane) + 4);
    traffic = 1'b0;

    what = $sformatf("lane %0d at E+%0d after lane %0d", next_lane, next_update - first_end, first_lane);
    check_capture(next_lane, next_update + hop_count(next_lane), what);
  endtask

  task automatic test_capture_end();
    reg_expect(ADDRESS_CAPTURE, RESET_CAPTURE, "CAPTURE after reset");
    capture_pair(0, 2, 8);
    capture_pair(12, 9, 1);
    capture_pair(4, 11, 1);
  endtask

  // A capture stopped by a core reset at its minimum length, with a CAPTURE
  // write whose request is registered inside the reset. The write takes
  // effect at edge c+4 with rst_core_n high from cycle c, and the first word
  // that the block takes after the reset is the one of cycle c+19.
  task automatic capture_after_reset(input int first_lane, input int next_lane, output int next_first);
    int      first_update;
    int      waiting_update;
    int      fall_cycle;
    int      release_cycle;
    realtime planned_edge;
    string   what;

    traffic = 1'b1;
    plan_update(core_edge + 20, $realtime + REG_PERIOD, first_update, planned_edge);
    capture_write(CAPTURE_START | 32'(first_lane), planned_edge, first_update);
    plan_update(first_update + 300, $realtime + REG_PERIOD, waiting_update, planned_edge);
    fall_cycle    = waiting_update - 4;
    release_cycle = fall_cycle + CORE_RESET_CYCLES;
    fork
      capture_write(CAPTURE_START | 32'(next_lane), planned_edge, release_cycle + 4);
      begin
        wait_core_edge(fall_cycle);
        #(0.4 * period_ns);
        rst_core_n = 1'b0;
        wait_core_edge(release_cycle);
        #(0.4 * period_ns);
        rst_core_n = 1'b1;
      end
    join
    wait_core_edge(release_cycle + 19 + 2 * hop_count(next_lane) + 6 + CAPTURE_WORDS + 4);
    traffic = 1'b0;

    what       = $sformatf("lane %0d started in a core reset that stopped lane %0d", next_lane, first_lane);
    next_first = release_cycle + 19;
    check_capture(next_lane, next_first, what);
  endtask

  // A capture stopped by a core reset whose R takes effect at the edge that
  // takes word `last_word`. That word is written only if it completes a
  // pair, and the RAM keeps the previous capture's words from there on.
  task automatic capture_stopped(input int lane, input int last_word, input int kept_lane, input int kept_first);
    int      update;
    int      fall_cycle;
    realtime planned_edge;
    string   what;

    traffic = 1'b1;
    plan_update(core_edge + 20, $realtime + REG_PERIOD, update, planned_edge);
    capture_write(CAPTURE_START | 32'(lane), planned_edge, update);
    fall_cycle = update + 3 + 2 * hop_count(lane) + last_word;
    wait_core_edge(fall_cycle);
    #(0.4 * period_ns);
    rst_core_n = 1'b0;
    wait_core_edge(fall_cycle + CORE_RESET_CYCLES);
    #(0.4 * period_ns);
    rst_core_n = 1'b1;
    wait_core_edge(fall_cycle + 40);
    traffic = 1'b0;

    what = $sformatf("lane %0d stopped at word %0d", lane, last_word);
    reg_expect(ADDRESS_CAPTURE, RESET_CAPTURE, {what, ": CAPTURE"});
    reg_expect(ADDRESS_CAPTURE_DATA + 16'(last_word - 1), lane_word(lane, update + hop_count(lane) + last_word - 1),
               {what, ": the word before"});
    reg_expect(ADDRESS_CAPTURE_DATA + 16'(last_word),
               (last_word % 2 == 1) ? lane_word(lane, update + hop_count(lane) + last_word)
                                    : lane_word(kept_lane, kept_first + last_word), {what, ": the last word"});
    reg_expect(ADDRESS_CAPTURE_DATA + 16'(last_word + 1), lane_word(kept_lane, kept_first + last_word + 1),
               {what, ": the word after"});
  endtask

  task automatic test_capture_reset();
    int kept_first;
    reg_expect(ADDRESS_CAPTURE, RESET_CAPTURE, "CAPTURE after reset");
    capture_after_reset(15, 9, kept_first);
    capture_after_reset(0, 6, kept_first);
    capture_stopped(12, 101, 6, kept_first);
    capture_stopped(3, 300, 6, kept_first);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #400000.0;
    $display("MISMATCH watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string name;
    int    seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", name)) name = "rdata";
    start_up();
    case (name)
      "rdata":         test_rdata();
      "capture_end":   test_capture_end();
      "capture_reset": test_capture_reset();
      default:         report_error($sformatf("unknown test %s", name));
    endcase

    $display("SUMMARY %s: %0d checks, %0d mismatches", name, check_count, error_count);
    if (error_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
