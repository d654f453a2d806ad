// ============================================================================
// svr_lane_tb.sv  Lane tile testbench, directed and model-compared
// ============================================================================

`timescale 1ns / 1ps

module svr_lane_tb;

  localparam int LINE  = 624;
  localparam int LINES = 65536;

  // ==========================================================================
  // Tile under test
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         word_valid;
  logic         word_mark;
  logic         scan_en;
  logic [31:0]  rx_stokes;
  logic [15:0]  dec_data;
  logic [117:0] sum_in;
  logic [150:0] coef_out;
  logic [10:0]  phase_from_outer;
  logic [10:0]  phase_to_outer;
  logic [3:0]   scan_in;
  logic [117:0] sum_out;
  logic [150:0] coef_in;
  logic [10:0]  phase_from_inner;
  logic [10:0]  phase_to_inner;
  logic [3:0]   scan_out;

  svr_lane dut (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .word_valid       (word_valid),
      .word_mark        (word_mark),
      .scan_en          (scan_en),
      .rx_stokes        (rx_stokes),
      .dec_data         (dec_data),
      .sum_in           (sum_in),
      .coef_out         (coef_out),
      .phase_from_outer (phase_from_outer),
      .phase_to_outer   (phase_to_outer),
      .scan_in          (scan_in),
      .sum_out          (sum_out),
      .coef_in          (coef_in),
      .phase_from_inner (phase_from_inner),
      .phase_to_inner   (phase_to_inner),
      .scan_out         (scan_out)
  );

  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [150:0] seen, input logic [150:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s: seen %h, expected %h", what, seen, wanted);
      end
    end
  endtask

  // Inputs change half a cycle after an edge, outputs are read just after one.
  task automatic next_edge();
    @(posedge clk_core);
    #(period_ns / 10.0);
  endtask

  task automatic drive_quiet();
    rst_core_n       = 1'b1;
    word_valid       = 1'b0;
    word_mark        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    rx_stokes        = '0;
    sum_in           = '0;
    phase_from_outer = '0;
    phase_from_inner = '0;
  endtask

  // ==========================================================================
  // Coefficient bus and words
  // ==========================================================================

  function automatic logic [150:0] bus(input logic [107:0] m, input logic [11:0] r, input logic [2:0] gain,
                                       input logic enable, input logic [3:0] hop, input logic select);
    logic [150:0] value;
    value          = '0;
    value[107:0]   = m;
    value[119:108] = r;
    value[142:140] = gain;
    value[143]     = enable;
    value[149:146] = hop;
    value[150]     = select;
    return value;
  endfunction

  function automatic logic [31:0] word(input int s0, input int s1, input int s2, input int s3);
    return {8'(s3), 8'(s2), 8'(s1), 8'(s0)};
  endfunction

  // m33 first, down to m11
  localparam logic [107:0] IDENTITY    = {12'd1024, 12'd0, 12'd0, 12'd0, 12'd1024, 12'd0, 12'd0, 12'd0, 12'd1024};
  localparam logic [107:0] PERMUTATION = {12'd0, 12'd0, 12'd1024, 12'd1024, 12'd0, 12'd0, 12'd0, 12'd1024, 12'd0};

  task automatic reset_tile();
    drive_quiet();
    rst_core_n = 1'b0;
    repeat (4) next_edge();
    rst_core_n = 1'b1;
    repeat (12) next_edge();
  endtask

  // One word through the pipeline under a constant bus: its decision after 8 edges
  task automatic decide(input logic [150:0] setting, input logic [31:0] sample, output logic [15:0] decision);
    coef_in = setting;
    repeat (10) next_edge();
    rx_stokes = sample;
    next_edge();
    rx_stokes = '0;
    repeat (7) next_edge();
    decision = dec_data;
  endtask

  // ==========================================================================
  // Directed checks with hand-computed results
  // ==========================================================================

  task automatic directed();
    logic [15:0]  decision;
    logic [150:0] setting;

    drive_quiet();
    coef_in = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b0);
    reset_tile();

    // Rotation: identity and a permutation, r = 256, theta = 0
    // S = (100, 10, 20, -30): u = (20, 40, -60), field (40, 60), soft (3, 4)
    decide(bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b0), word(100, 10, 20, -30), decision);
    expect_equal("identity decision", 151'(decision), 151'(16'h103f));

    // u = (2*S2, 2*S3, 2*S1) = (40, -60, 20): field (-60, -20), levels -1 and -1, soft (-4, -1)
    decide(bus(PERMUTATION, 12'd256, 3'd3, 1'b0, 4'd0, 1'b0), word(100, 10, 20, -30), decision);
    expect_equal("permutation decision", 151'(decision), 151'(16'hffc5));

    // Field scaling: r = 512 doubles the field to (80, 120), soft (5, 8)
    decide(bus(IDENTITY, 12'd512, 3'd3, 1'b0, 4'd0, 1'b0), word(100, 10, 20, -30), decision);
    expect_equal("field scaling", 151'(decision), 151'(16'h205f));

    // Field clamp: r = 4095 with S2 = 127, S3 = -128 gives (4063, 4095), clamped to 511; soft clamps to 31
    decide(bus(IDENTITY, 12'd4095, 3'd3, 1'b0, 4'd0, 1'b0), word(0, 0, 127, -128), decision);
    expect_equal("field clamp", 151'(decision), 151'(16'h7dfa));

    // Slicer edge: zI = 128 is level +3 (10), zI = 127 is level +1 (11), soft 8 both
    decide(bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b0), word(0, 0, 64, 0), decision);
    expect_equal("slicer at 128", 151'(decision), 151'(16'h008e));
    decide(bus(IDENTITY, 12'd128, 3'd3, 1'b0, 4'd0, 1'b0), word(0, 0, 127, 0), decision);
    expect_equal("slicer at 127", 151'(decision), 151'(16'h008f));

    // zI = -128 is level -1 (01), soft -8; zI = -129 is level -3 (00), soft -8
    decide(bus(IDENTITY, 12'd128, 3'd3, 1'b0, 4'd0, 1'b0), word(0, 0, -128, 0), decision);
    expect_equal("slicer at -128", 151'(decision), 151'(16'h038d));
    decide(bus(IDENTITY, 12'd129, 3'd3, 1'b0, 4'd0, 1'b0), word(0, 0, -128, 0), decision);
    expect_equal("slicer at -129", 151'(decision), 151'(16'h038c));

    partial_sums();
    selector();
    theta_update();
  endtask

  // S = (200, 100, 10, -10), Pm = Qm = 0: u = (200, 20, -20), p = 600, dp = 600, dq = 200,
  // g2 = round(12000 / 256) = 47, g3 = round(-12000 / 256) = -47, d = 400
  task automatic partial_sums();
    logic [117:0] incoming;
    logic [117:0] expected;

    coef_in  = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b0);
    incoming = {2'b00, 32'h0, 16'h8000, 16'h7fff, 16'h8000, 16'h7fff, 16'hffff, 4'd15};
    sum_in   = incoming;
    repeat (10) next_edge();
    expect_equal("sums pass without a word", 151'(sum_out), 151'(incoming));

    rx_stokes = word(200, 100, 10, -10);
    next_edge();
    rx_stokes  = '0;
    word_valid = 1'b1;
    next_edge();
    word_valid = 1'b0;
    repeat (4) next_edge();
    expected = {2'b00, 32'h0, 16'h8000 + 16'd400, 16'h7fff - 16'd47, 16'h8000 + 16'd47, 16'h7fff + 16'd600,
                16'hffff + 16'd200, 4'd0};
    expect_equal("sums with a share and wrap", 151'(sum_out), 151'(expected));
    next_edge();
    expect_equal("sums after the share", 151'(sum_out), 151'(incoming));
    sum_in = '0;
  endtask

  // The hop count drops by one on the way out; hop 0 selects the tile and ends the selector.
  task automatic selector();
    logic [150:0] setting;
    logic [31:0]  sample;

    setting = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd5, 1'b1);
    coef_in = setting;
    next_edge();
    expect_equal("selector hop 5", coef_out, {1'b1, 4'd4, setting[145:0]});

    setting = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b1);
    coef_in = setting;
    next_edge();
    expect_equal("selector hop 0", coef_out, {1'b0, 4'd15, setting[145:0]});

    setting = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd1, 1'b0);
    coef_in = setting;
    next_edge();
    expect_equal("invalid selector", coef_out, {1'b0, 4'd0, setting[145:0]});

    // Selected: the capture field carries the L1 word with its valid and mark bits
    coef_in = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b1);
    sum_in  = {2'b11, 32'hdead_beef, 84'd0};
    repeat (4) next_edge();
    sample    = 32'h1234_5678;
    rx_stokes = sample;
    next_edge();
    rx_stokes  = '0;
    word_valid = 1'b1;
    word_mark  = 1'b1;
    next_edge();
    word_valid = 1'b0;
    word_mark  = 1'b0;
    next_edge();
    expect_equal("capture of the L1 word", 151'(sum_out[117:84]), 151'({2'b11, sample}));
    next_edge();
    expect_equal("capture of an empty word", 151'(sum_out[117:84]), 151'({2'b00, 32'h0}));

    // Not selected: the capture field passes on
    coef_in = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd2, 1'b1);
    repeat (3) next_edge();
    expect_equal("capture passed on", 151'(sum_out[117:84]), 151'({2'b11, 32'hdead_beef}));
    sum_in = '0;
  endtask

  // Own term: field (64, 32) at theta = 0 gives x = -32, e = round(-32 * 326 / 256) = -41, phase 983.
  // With the inner term 990 as reference and the outer term 1000, the aligned differences are
  // -41, -34 and -24, so a = round(-99 * 85 / 256) = -33 and theta = -33 * 2^4 mod 2^18,
  // whose bits 17:8 read 1021.
  task automatic theta_update();
    logic [15:0] decision;

    coef_in = bus(IDENTITY, 12'd256, 3'd3, 1'b1, 4'd0, 1'b0);
    reset_tile();
    phase_from_outer = {1'b1, 10'd1000};
    phase_from_inner = {1'b1, 10'd990};
    rx_stokes        = word(100, 0, 32, -16);
    next_edge();
    rx_stokes  = '0;
    word_valid = 1'b1;
    next_edge();
    word_valid = 1'b0;
    repeat (6) next_edge();
    expect_equal("decision of the phase word", 151'(dec_data), 151'(16'h084f));
    next_edge();
    expect_equal("phase term", 151'(phase_to_outer), 151'({1'b1, 10'd983}));
    expect_equal("phase term inward", 151'(phase_to_inner), 151'({1'b1, 10'd983}));
    repeat (8) next_edge();
    expect_equal("phase term after the update", 151'(phase_to_outer), 151'({1'b0, 10'd1021}));
    expect_equal("decision of an empty word", 151'(dec_data), 151'(16'h000f));

    // Phase loop disabled: theta holds
    coef_in = bus(IDENTITY, 12'd256, 3'd3, 1'b0, 4'd0, 1'b0);
    repeat (4) next_edge();
    word_valid = 1'b1;
    repeat (20) next_edge();
    word_valid = 1'b0;
    repeat (10) next_edge();
    expect_equal("theta holds", 151'(phase_to_outer), 151'({1'b0, 10'd1021}));

    // Reset clears theta and the valid bits
    reset_tile();
    expect_equal("theta after reset", 151'(phase_to_outer), 151'(0));
    phase_from_outer = '0;
    phase_from_inner = '0;
  endtask

  // ==========================================================================
  // Model-compared vectors
  // ==========================================================================

  logic [LINE-1:0] vectors [LINES];

  task automatic compared();
    string path;
    int    count;

    path = "build/lane/lane_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    for (int k = 0; k < LINES; k++) begin
      vectors[k] = '0;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < LINES && vectors[count][623] === 1'b1) begin
      count++;
    end
    if (count == 0) begin
      $display("BENCH FAIL no vectors in %s", path);
      $finish;
    end

    drive_quiet();
    @(negedge clk_core);
    for (int c = 0; c < count; c++) begin
      logic [LINE-1:0] line;
      line = vectors[c];
      {rst_core_n, word_valid, word_mark, rx_stokes, sum_in, coef_in, phase_from_outer, phase_from_inner}
          = line[621:296];
      next_edge();
      if (line[622]) begin
        expect_equal($sformatf("line %0d dec_data", c), 151'(dec_data), 151'(line[295:280]));
        expect_equal($sformatf("line %0d sum_out", c), 151'(sum_out), 151'(line[279:162]));
        expect_equal($sformatf("line %0d coef_out", c), coef_out, line[161:11]);
        expect_equal($sformatf("line %0d phase_to_outer", c), 151'(phase_to_outer), 151'(line[10:0]));
        expect_equal($sformatf("line %0d phase_to_inner", c), 151'(phase_to_inner), 151'(line[10:0]));
        expect_equal($sformatf("line %0d scan_out", c), 151'(scan_out), 151'(0));
      end
      @(negedge clk_core);
    end
    $display("compared %0d lines", count);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    string test;

    test = "directed";
    void'($value$plusargs("test=%s", test));
    drive_quiet();
    coef_in = '0;
    if (test == "directed") begin
      directed();
    end else if (test == "vectors") begin
      compared();
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    $display("%0d checks, %0d failures", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
