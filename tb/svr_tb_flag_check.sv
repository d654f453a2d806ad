// ============================================================================
// svr_tb_flag_check.sv  Testbench with DEC_EN write windows compared
// ============================================================================

`timescale 1ns / 1ps

module svr_tb_flag_check;

  import svr_tb_pkg::*;

  // ==========================================================================
  // Testbench and its ports
  // ==========================================================================

  svr_tb bench ();

  wire                clk_core  = bench.clk_core;
  wire                clk_reg   = bench.clk_reg;
  wire                rst_reg_n = bench.rst_reg_n;
  wire                reg_req   = bench.reg_req;
  wire                reg_we    = bench.reg_we;
  wire [15:0]         reg_addr  = bench.reg_addr;
  wire                reg_ack   = bench.reg_ack;
  wire                dec_valid = bench.dec_valid;
  wire                dec_mark  = bench.dec_mark;
  wire [16*LANES-1:0] dec_data  = bench.dec_data;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int CASE_LINES     = 65536;
  localparam int REG_LINES      = 4096;
  localparam int LATENCY        = 7;
  localparam int WRITE_LANDING  = 20;
  localparam int FIRST_ACCEPTED = 19;
  localparam int MODEL_MARGIN   = 8;

  logic [514:0] stimulus  [CASE_LINES];
  logic [258:0] expected  [CASE_LINES];
  logic [101:0] transfers [REG_LINES];

  logic         active      = 1'b0;
  int           cycles      = 0;
  int           window_count  = 0;
  int           windows_judged = 0;

  // ==========================================================================
  // Outputs by expect line
  // ==========================================================================

  // Expect line L is on the ports after clk_core edge L + 1.
  int          core_edges     = 0;
  realtime     first_core_edge = 0.0;
  realtime     core_period    = 0.0;
  int          last_line      = -1;
  logic        seen_valid [CASE_LINES];
  logic        seen_mark  [CASE_LINES];
  logic [16*LANES-1:0] seen_data [CASE_LINES];

  always @(posedge clk_core) begin
    int line;
    if (core_edges == 0) first_core_edge = $realtime;
    if (core_edges == 1) core_period = $realtime - first_core_edge;
    core_edges++;
    line = core_edges - 2;
    if (active && line >= 0 && line < cycles) begin
      #(core_period / 2.0);
      seen_valid[line] = dec_valid;
      seen_mark[line]  = dec_mark;
      seen_data[line]  = dec_data;
      last_line        = line;
    end
  end

  function automatic realtime core_edge_time(input int edge_index);
    return first_core_edge + core_period * edge_index;
  endfunction

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  // A request is registered at the first clk_reg edge R0 with reg_req high
  // and the register side idle, which is from the fourth edge after a core
  // transfer's reg_ack and from the third after rst_reg_n rises.
  int      reg_edges      = 0;
  realtime reg_edge_at    = 0.0;
  realtime reg_period     = 0.0;
  int      idle_from      = 0;
  logic    registered     = 1'b0;
  logic    held_we        = 1'b0;
  logic [15:0] held_addr  = '0;
  realtime held_request   = 0.0;

  realtime control_request [$];
  realtime control_ack     [$];

  always @(posedge rst_reg_n) begin
    if (reg_edges + 3 > idle_from) idle_from = reg_edges + 3;
  end

  always @(posedge clk_reg) begin
    if (reg_edges == 1) reg_period = $realtime - reg_edge_at;
    reg_edges++;
    reg_edge_at = $realtime;
    if (!rst_reg_n) begin
      registered = 1'b0;
    end else if (reg_req && !registered && reg_edges >= idle_from) begin
      registered   = 1'b1;
      held_we      = reg_we;
      held_addr    = reg_addr;
      held_request = $realtime;
    end

    // reg_ack as it stands after this edge
    if (registered && reg_period > 0.0) begin
      #(reg_period / 2.0);
      if (reg_ack === 1'b1 && rst_reg_n) begin
        registered = 1'b0;
        if (held_addr != ADDRESS_BRIDGE_STATUS) idle_from = reg_edges + 4;
        if (held_we && held_addr == ADDRESS_CONTROL) begin
          control_request.push_back(held_request);
          control_ack.push_back(reg_edge_at);
        end
      end
    end
  end

  // ==========================================================================
  // Flags with DEC_EN set, from the stimulus
  // ==========================================================================

  function automatic logic reset_low(input int line);
    return line >= 0 && !stimulus[line][514];
  endfunction

  // The word of stim line w is taken from line r + 19, r being the first
  // line of rst_core_n high after the last reset.
  function automatic logic word_taken(input int word);
    int rise;
    if (word < 0 || reset_low(word)) return 1'b0;
    rise = word;
    while (rise > 0 && !reset_low(rise - 1)) rise--;
    if (rise == 0) return 1'b1;
    return word >= rise + FIRST_ACCEPTED;
  endfunction

  function automatic logic flag_valid(input int line);
    return stimulus[line - LATENCY][513] && word_taken(line - LATENCY);
  endfunction

  function automatic logic flag_mark(input int line);
    return stimulus[line - LATENCY][512] && word_taken(line - LATENCY);
  endfunction

  // ==========================================================================
  // Window judgement
  // ==========================================================================

  function automatic int match_count(input int first, input int last, input int update,
                                     input logic enable_before, input logic enable_after);
    int count;
    logic enable;
    count = 0;
    for (int line = first; line <= last; line++) begin
      enable = (line >= update) ? enable_after : enable_before;
      if (seen_valid[line] === (flag_valid(line) & enable) && seen_mark[line] === (flag_mark(line) & enable)) count++;
    end
    return count;
  endfunction

  task automatic judge_window(input int index, input int start, input logic enable_before, input logic enable_after);
    int      first;
    int      last;
    int      update;
    int      specified;
    int      candidate;
    int      best;
    int      fit_first;
    int      fit_last;
    int      count;
    int      lines;
    logic    enable;
    logic    in_bound;
    logic    fits;
    real     lead;
    realtime request_edge;
    realtime ack_edge;
    logic [15:0] got;
    logic [15:0] want;
    string   what;

    first        = start;
    last         = start + WRITE_LANDING;
    lines        = last - first + 1;
    request_edge = control_request[index];
    ack_edge     = control_ack[index];
    what         = $sformatf("DEC_EN %0b write of line %0d", enable_after, start);

    for (int line = first - LATENCY - 1; line <= last; line++) begin
      if (reset_low(line)) begin
        bench.report_error($sformatf("%s: a core reset falls in its window, which this check does not judge", what));
        return;
      end
    end

    // Update edge from the flags, the one nearest the specified edge on a tie
    specified = int'($floor((request_edge - first_core_edge) / core_period)) + 3;
    update    = specified;
    best      = match_count(first, last, specified, enable_before, enable_after);
    for (int offset = 1; offset <= lines; offset++) begin
      for (int side = -1; side <= 1; side += 2) begin
        candidate = specified + side * offset;
        if (candidate >= first && candidate <= last + 1) begin
          count = match_count(first, last, candidate, enable_before, enable_after);
          if (count > best) begin
            best   = count;
            update = candidate;
          end
        end
      end
    end
    fits = (best == lines);

    // Every edge that the flags fit, wide where no word was taken before the write
    fit_first = last + 2;
    fit_last  = first - 1;
    for (candidate = first; candidate <= last + 1; candidate++) begin
      if (match_count(first, last, candidate, enable_before, enable_after) == lines) begin
        if (candidate < fit_first) fit_first = candidate;
        fit_last = candidate;
      end
    end

    // Against reg_ack and the specified count
    lead     = ack_edge - core_edge_time(update + 1);
    in_bound = lead > 2.0 * reg_period - core_period && lead <= 3.0 * reg_period - core_period;
    if (fits && !in_bound) begin
      bench.report_error($sformatf("%s: flags change at edge %0d, %0.2f ns before reg_ack, outside the bound",
                                    what, update + 1, lead));
    end
    if (fits && update != specified) begin
      bench.report_error($sformatf("%s: flags take the new value from line %0d, expected %0d from the request registered at %0.2f ns",
                                    what, update, specified, request_edge));
    end

    // Every line against the model at that edge
    for (int line = first; line <= last; line++) begin
      enable = (line >= update) ? enable_after : enable_before;
      if (seen_valid[line] !== (flag_valid(line) & enable)) begin
        bench.report_error($sformatf("line %0d dec_valid %b, expected %b with DEC_EN updated at edge %0d (%s)",
                                      line, seen_valid[line], flag_valid(line) & enable, update, what));
      end
      if (seen_mark[line] !== (flag_mark(line) & enable)) begin
        bench.report_error($sformatf("line %0d dec_mark %b, expected %b with DEC_EN updated at edge %0d (%s)",
                                      line, seen_mark[line], flag_mark(line) & enable, update, what));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        got  = seen_data[line][16*lane+:16];
        want = expected[line][16*lane+:16];
        if (got !== want) begin
          bench.report_error($sformatf("line %0d lane %0d dec_data 0x%04h, expected 0x%04h (%s)", line, lane, got, want, what));
        end
      end
    end

    // The flag rule above must agree with the model where the model is compared
    for (int line = first - MODEL_MARGIN; line <= last + MODEL_MARGIN; line++) begin
      if (line >= LATENCY && line < cycles && (line < first || line > last) && expected[line][258]) begin
        enable = (line > last) ? enable_after : enable_before;
        if (expected[line][257] !== (flag_valid(line) & enable) || expected[line][256] !== (flag_mark(line) & enable)) begin
          bench.report_error($sformatf("line %0d: the flags of expect.hex disagree with the window rule (%s)", line, what));
        end
      end
    end

    bench.progress($sformatf("%s: lines %0d to %0d compared, update at edge %0d (the flags fit %0d to %0d), flags %0.2f ns before reg_ack",
                              what, first, last, update, fit_first, fit_last, lead));
  endtask

  // ==========================================================================
  // Case run
  // ==========================================================================

  initial begin
    string name;
    string root;
    string folder;
    int    starts [$];
    logic  values [$];
    logic  enable;
    int    transfer_count;

    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    if ($value$plusargs("case=%s", name) && $value$plusargs("cycles=%d", cycles) &&
        cycles > 0 && cycles <= CASE_LINES) begin
      folder = {root, "/", name, "/"};
      $readmemh({folder, "stim.hex"}, stimulus, 0, cycles - 1);
      $readmemh({folder, "expect.hex"}, expected, 0, cycles - 1);
      $readmemh({folder, "reg.hex"}, transfers);

      // CONTROL writes in reg.hex order
      transfer_count = 0;
      while (transfer_count < REG_LINES && transfers[transfer_count] != '0) begin
        if (transfers[transfer_count][81] && transfers[transfer_count][80:65] == ADDRESS_CONTROL) begin
          starts.push_back(int'(transfers[transfer_count][101:82]));
          values.push_back(transfers[transfer_count][36]);
        end
        transfer_count++;
      end
      window_count = starts.size();
      active       = 1'b1;

      // DEC_EN before each write: cleared by a core reset, set by a write
      enable = 1'b0;
      foreach (starts[index]) begin
        for (int line = (index == 0) ? 0 : starts[index - 1]; line < starts[index]; line++) begin
          if (reset_low(line)) enable = 1'b0;
          else if (index > 0 && line == starts[index - 1] + WRITE_LANDING) enable = values[index - 1];
        end
        while (last_line < starts[index] + WRITE_LANDING || control_ack.size() <= index) @(posedge clk_core);
        judge_window(index, starts[index], enable, values[index]);
        windows_judged++;
      end
    end
  end

  final begin
    if (active && windows_judged < window_count) begin
      $display("MISMATCH %0d of %0d DEC_EN windows were not judged", window_count - windows_judged, window_count);
      $display("BENCH FAIL");
    end
  end

endmodule
