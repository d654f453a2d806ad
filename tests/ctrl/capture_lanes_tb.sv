// ============================================================================
// capture_lanes_tb.sv  Capture starts at every lane count
// ============================================================================

`timescale 1ns / 1ps

module capture_lanes_tb #(
    parameter int LANES = 16
);

  localparam int HALF          = LANES / 2;
  localparam int CAPTURE_WORDS = 1024;

  localparam logic [15:0] ADDRESS_CAPTURE      = 16'h0004;
  localparam logic [15:0] ADDRESS_CAPTURE_DATA = 16'h2000;
  localparam logic [31:0] CAPTURE_SYNC_MARK    = 32'h0000_0010;
  localparam logic [31:0] CAPTURE_START        = 32'h0000_0100;
  localparam logic [31:0] CAPTURE_BUSY         = 32'h0001_0000;
  localparam logic [31:0] CAPTURE_DONE         = 32'h0002_0000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                clk_core   = 1'b0;
  logic                clk_reg    = 1'b0;
  logic                rst_core_n = 1'b1;
  logic                rst_reg_n  = 1'b1;
  logic [32*LANES-1:0] rx_stokes  = '0;
  logic                rx_valid   = 1'b0;
  logic                rx_mark    = 1'b0;
  logic [16*LANES-1:0] dec_data;
  logic                dec_valid;
  logic                dec_mark;
  logic                reg_req    = 1'b0;
  logic                reg_we     = 1'b0;
  logic [15:0]         reg_addr   = '0;
  logic [31:0]         reg_wdata  = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic [10:0]         scan_out;

  moosomin_svr #(
      .LANES (LANES)
  ) dut (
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
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (11'h000),
      .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_core edge n is at n ns. clk_reg edges are 0.3 ns after a clk_core
  // edge, so the two never meet.
  localparam real CORE_PERIOD    = 1.0;
  localparam real REG_PERIOD     = 5.0;
  localparam real REG_FIRST_EDGE = 2.3;
  localparam real REG_DRIVE      = 0.15;
  localparam real REG_SAMPLE     = 2.25;

  int core_edge = 0;

  initial begin
    #(CORE_PERIOD);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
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

  function automatic realtime reg_edge_after(input realtime time_ns);
    return REG_FIRST_EDGE + REG_PERIOD * ($floor((time_ns - REG_FIRST_EDGE) / REG_PERIOD) + 1.0);
  endfunction

  // Core-side update U of a request registered at the clk_reg edge R0
  function automatic int update_edge(input realtime register_edge);
    return int'($floor(register_edge / CORE_PERIOD)) + 3;
  endfunction

  task automatic wait_core_edge(input int edge_number);
    if (edge_number * CORE_PERIOD > $realtime) #(edge_number * CORE_PERIOD - $realtime);
  endtask

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 40) $display("ERROR %s: 0x%08h, expected 0x%08h (t = %0.1f ns)", what, actual, expected, $realtime);
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("ERROR %s (t = %0.1f ns)", what, $realtime);
    end
  endtask

  // ==========================================================================
  // Stimulus words: lane in S3, cycle in S0 to S2
  // ==========================================================================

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
  // Engine probes
  // ==========================================================================

  // Edges that take a START, edges that write a capture RAM, and edges with
  // a selector on either bus, sampled in the cycle before the edge
  int start_edges [$];
  int ram_writes   = 0;
  int select_edges = 0;

  always @(negedge clk_core) begin
    if (dut.capture_start) start_edges.push_back(core_edge + 1);
    if (dut.capture.write) ram_writes++;
    if (dut.capture.select_west || dut.capture.select_east) select_edges++;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  localparam int TRANSFER_LIMIT = 40;

  realtime idle_edge   = 0.0;
  realtime raise_after = 0.0;

  // The request is raised after a clk_reg edge and registered at R0, the
  // first edge at which the register side is idle (the fourth after reg_ack).
  task automatic access(input logic we, input logic [15:0] address, input logic [31:0] data,
                        input realtime planned_edge, output logic [31:0] rdata);
    realtime raise_edge;
    realtime ack_edge;
    int      cycles;

    if (planned_edge > 0.0) begin
      raise_edge = planned_edge - REG_PERIOD;
      expect_true($sformatf("request for 0x%04h can be registered at %0.2f ns", address, planned_edge),
                  raise_edge + REG_DRIVE >= $realtime && raise_edge >= raise_after && planned_edge >= idle_edge);
    end else begin
      raise_edge = reg_edge_after($realtime - REG_DRIVE - 0.001);
      raise_edge = (raise_after > raise_edge) ? raise_after : raise_edge;
    end
    if (raise_edge + REG_DRIVE > $realtime) #(raise_edge + REG_DRIVE - $realtime);

    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge clk_reg);
      ack_edge = $realtime;
      cycles++;
      #(REG_SAMPLE);
    end while (reg_ack !== 1'b1 && cycles < TRANSFER_LIMIT);
    expect_true($sformatf("reg_ack for 0x%04h", address), reg_ack === 1'b1);
    rdata = reg_rdata;

    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_req     = 1'b0;
    idle_edge   = ack_edge + 4.0 * REG_PERIOD;
    raise_after = ack_edge + 2.0 * REG_PERIOD;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, 0.0, unused);
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'h0, 0.0, value);
    expect_equal(what, value, expected);
  endtask

  // ==========================================================================
  // Captures
  // ==========================================================================

  function automatic int hop_count(input int lane);
    return (lane < HALF) ? HALF - 1 - lane : lane - HALF;
  endfunction

  // With a valid word every cycle, a capture started at U takes its first
  // word, the lane's word of cycle U+h, at edge U+5+2h, and its last at edge
  // E = U+2h+1028, which clears BUSY.
  function automatic int capture_end_edge(input int update, input int lane);
    return update + 2 * hop_count(lane) + 4 + CAPTURE_WORDS;
  endfunction

  task automatic plan_update(input int earliest_update, output int update, output realtime planned_edge);
    planned_edge = reg_edge_after($realtime + REG_PERIOD);
    while (planned_edge < idle_edge || planned_edge - REG_PERIOD < raise_after) planned_edge += REG_PERIOD;
    while (update_edge(planned_edge) < earliest_update) planned_edge += REG_PERIOD;
    update = update_edge(planned_edge);
  endtask

  // A START registered at R0, which the engine must take at U
  task automatic start_capture(input logic [31:0] value, input realtime planned_edge, input int update);
    logic [31:0] unused;
    int          taken;
    taken = start_edges.size();
    access(1'b1, ADDRESS_CAPTURE, value, planned_edge, unused);
    expect_true($sformatf("CAPTURE 0x%08h taken at edge %0d", value, update),
                start_edges.size() == taken + 1 && start_edges[$] == update);
  endtask

  // Every stored word must be the lane's word of cycle first_cycle + w.
  task automatic check_words(input int lane, input int first_cycle, input string what);
    logic [31:0] value;
    int          wrong;
    wrong = 0;
    for (int word = 0; word < CAPTURE_WORDS; word++) begin
      access(1'b0, ADDRESS_CAPTURE_DATA + 16'(word), 32'h0, 0.0, value);
      checks++;
      if (value !== lane_word(lane, first_cycle + word)) begin
        wrong++;
        if (wrong <= 10) begin
          errors++;
          $display("ERROR %s: word %0d is lane %0d's word of cycle %0d, expected lane %0d's of cycle %0d",
                   what, word, value[31:24], value[23:0], lane, first_cycle + word);
        end
      end
    end
    expect_true($sformatf("%s: all %0d words (%0d wrong)", what, CAPTURE_WORDS, wrong), wrong == 0);
    $display("%s: lane %0d, words from cycle %0d, %0d wrong", what, lane, first_cycle, wrong);
  endtask

  // One capture to its end, checked word by word
  task automatic run_capture(input int lane, input string what);
    int      update;
    realtime planned_edge;
    traffic = 1'b1;
    plan_update(core_edge + 20, update, planned_edge);
    start_capture(CAPTURE_START | 32'(lane), planned_edge, update);
    wait_core_edge(capture_end_edge(update, lane) + 4);
    traffic = 1'b0;
    check_reg(ADDRESS_CAPTURE, CAPTURE_DONE | 32'(lane), {what, ": CAPTURE"});
    check_words(lane, update + hop_count(lane), what);
  endtask

  // A capture of one lane, then a START of the next at the first update edge
  // at least `gap` edges after the first one's end
  task automatic capture_pair(input int first_lane, input int next_lane, input int gap);
    int      first_update;
    int      first_end;
    int      next_update;
    realtime planned_edge;
    string   what;

    traffic = 1'b1;
    plan_update(core_edge + 20, first_update, planned_edge);
    start_capture(CAPTURE_START | 32'(first_lane), planned_edge, first_update);
    first_end = capture_end_edge(first_update, first_lane);
    plan_update(first_end + gap, next_update, planned_edge);
    start_capture(CAPTURE_START | 32'(next_lane), planned_edge, next_update);
    wait_core_edge(capture_end_edge(next_update, next_lane) + 4);
    traffic = 1'b0;

    what = $sformatf("LANES %0d, lane %0d at E+%0d after lane %0d", LANES, next_lane, next_update - first_end,
                     first_lane);
    check_reg(ADDRESS_CAPTURE, CAPTURE_DONE | 32'(next_lane), {what, ": CAPTURE"});
    check_words(next_lane, next_update + hop_count(next_lane), what);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Captures that start soon after the last one ends, in each half and
  // across. At 16 lanes the first pair starts at E+8.
  task automatic test_end();
    capture_pair(0, 2, (LANES == 16) ? 8 : 1);
    capture_pair(LANES - 1, HALF + 1, 1);
    capture_pair(HALF - 2, LANES - 3, 1);
  endtask

  // A START of a lane that the block lacks starts nothing. The write sets
  // LANE and SYNC_MARK, BUSY and DONE keep their values, no selector is
  // driven and no RAM word is written.
  task automatic absent_start(input int lane, input logic [31:0] sync_mark, input logic [31:0] done);
    int writes;
    int selects;
    string what;
    what    = $sformatf("LANES %0d, START of absent lane %0d", LANES, lane);
    writes  = ram_writes;
    selects = select_edges;
    traffic = 1'b1;
    write_reg(ADDRESS_CAPTURE, CAPTURE_START | sync_mark | 32'(lane));
    check_reg(ADDRESS_CAPTURE, done | sync_mark | 32'(lane), what);
    wait_core_edge(core_edge + 100);
    check_reg(ADDRESS_CAPTURE, done | sync_mark | 32'(lane), {what, ", 100 cycles later"});
    traffic = 1'b0;
    expect_true({what, ": no capture RAM write"}, ram_writes == writes);
    expect_true({what, ": no selector"}, select_edges == selects);
  endtask

  task automatic test_absent();
    expect_true($sformatf("LANES %0d has lanes that the LANE field can name but the block lacks", LANES),
                LANES < 16);
    for (int lane = LANES; lane < 16; lane++) begin
      absent_start(lane, (lane % 2 == 0) ? CAPTURE_SYNC_MARK : 32'h0, 32'h0);
    end
    run_capture(LANES - 1, $sformatf("LANES %0d, outermost east lane after absent lanes", LANES));
    for (int lane = LANES; lane < 16; lane++) begin
      absent_start(lane, (lane % 2 == 1) ? CAPTURE_SYNC_MARK : 32'h0, CAPTURE_DONE);
    end
    run_capture(0, $sformatf("LANES %0d, outermost west lane after absent lanes", LANES));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "end";

    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #26.0;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    idle_edge  = reg_edge_after($realtime) + 2.0 * REG_PERIOD;
    wait_core_edge(core_edge + 30);
    check_reg(ADDRESS_CAPTURE, 32'h0, "CAPTURE after reset");

    case (name)
      "end":    test_end();
      "absent": test_absent();
      default: begin
        errors++;
        $display("ERROR unknown test %s", name);
      end
    endcase
    $display("capture_lanes %s at LANES %0d: %0d checks, %0d errors", name, LANES, checks, errors);
    if (errors == 0 && checks > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #400us;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
