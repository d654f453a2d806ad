// ============================================================================
// engines_tb.sv  RAM arbitration of the history and capture engines
// ============================================================================

`timescale 1ns / 1ps

module engines_tb;

  logic         clk   = 1'b0;
  logic         reset = 1'b1;
  int           errors = 0;
  int           checks = 0;

  always #0.5 clk = !clk;

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s (t = %0.1f ns)", what, $realtime);
      end
    end
  endtask

  // ==========================================================================
  // History engine
  // ==========================================================================

  logic [9:0]   cycle          = '0;
  logic [107:0] bus_matrix     = '0;
  logic [11:0]  bus_reciprocal = '0;
  logic [7:0]   pointer;
  logic         history_read   = 1'b0;
  logic [9:0]   history_addr   = '0;
  logic         history_granted;
  logic [31:0]  history_data;

  svr_history history (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (1'b0),
      .history_enable (1'b1),
      .cycle          (cycle),
      .bus_matrix     (bus_matrix),
      .bus_reciprocal (bus_reciprocal),
      .pointer        (pointer),
      .read_request   (history_read),
      .read_addr      (history_addr),
      .read_granted   (history_granted),
      .read_data      (history_data)
  );

  // ==========================================================================
  // Capture engine
  // ==========================================================================

  logic        capture_start = 1'b0;
  logic        busy;
  logic        done;
  logic        select_west;
  logic [3:0]  hop_west;
  logic        select_east;
  logic [3:0]  hop_east;
  logic [33:0] field_east    = '0;
  logic        capture_read  = 1'b0;
  logic [9:0]  capture_addr  = '0;
  logic        capture_granted;
  logic [31:0] capture_data;

  svr_capture capture (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (1'b0),
      .capture_start   (capture_start),
      .start_sync_mark (1'b0),
      .start_lane      (4'd10),
      .capture_lane    (4'd10),
      .busy            (busy),
      .done            (done),
      .select_west     (select_west),
      .hop_west        (hop_west),
      .select_east     (select_east),
      .hop_east        (hop_east),
      .field_west      (34'h1_0000_0000),
      .field_east      (field_east),
      .read_request    (capture_read),
      .read_addr       (capture_addr),
      .read_granted    (capture_granted),
      .read_data       (capture_data)
  );

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A read of the history entry that the engine writes in the same cycle
  task automatic test_history();
    logic [127:0] entry;
    for (int lap = 0; lap < 3; lap++) begin
      for (int word = 0; word < 4; word++) begin
        @(negedge clk);
        cycle          = 10'd1023;
        bus_matrix     = {$urandom, $urandom, $urandom, $urandom};
        bus_reciprocal = 12'($urandom);
        entry          = {8'd0, bus_reciprocal, bus_matrix};
        history_read   = 1'b1;
        history_addr   = {pointer, 2'(word)};
        #0.1;
        expect_true("history read waits for the engine's write", !history_granted);
        @(negedge clk);
        cycle = 10'd0;
        #0.1;
        expect_true("history read issued in the next cycle", history_granted);
        @(negedge clk);
        history_read = 1'b0;
        expect_true($sformatf("history read returns the new entry, word %0d", word),
                    history_data == entry[32 * word +: 32]);
        repeat (3) @(negedge clk);
        expect_true("history read data held", history_data == entry[32 * word +: 32]);
      end
    end
    expect_true("history pointer after twelve entries", pointer == 8'd12);
  endtask

  // Reads of the capture RAMs while the engine fills them. Lane 10 is two
  // hops out, so the engine takes nothing for 2*2+4 edges after the start,
  // and the words offered in that time must not be stored.
  localparam int SETTLE_EDGES = 8;

  task automatic test_capture();
    logic [31:0] image [1024];
    int          wait_cycles;
    int          reads;
    int          waits;
    int          word;
    bit          written [1024];

    foreach (image[index]) begin
      image[index] = 32'hA500_0000 | 32'(index);
      written[index] = 1'b0;
    end

    @(negedge clk);
    capture_start = 1'b1;
    @(negedge clk);
    capture_start = 1'b0;
    expect_true("capture busy", busy && select_east && !select_west && hop_east == 4'd2);

    word  = 0;
    reads = 0;
    waits = 0;
    fork
      // One valid word a cycle, in order, after words that the engine must skip
      begin
        for (int edge_index = 0; edge_index < SETTLE_EDGES; edge_index++) begin
          field_east = {1'b0, 1'b1, 32'h5E77_0000 | 32'(edge_index)};
          @(negedge clk);
        end
        while (word < 1024) begin
          field_east = {1'b0, 1'b1, image[word]};
          @(negedge clk);
          written[word] = 1'b1;
          word++;
        end
        field_east = '0;
      end

      // Reads of random words; each waits at most two cycles for a free RAM
      begin
        while (busy) begin
          int address;
          address      = $urandom_range(1023);
          capture_read = 1'b1;
          capture_addr = 10'(address);
          wait_cycles  = 0;
          #0.1;
          while (!capture_granted) begin
            @(negedge clk);
            #0.1;
            wait_cycles++;
          end
          expect_true($sformatf("capture read granted within two cycles (%0d)", wait_cycles), wait_cycles <= 2);
          if (wait_cycles > 0) begin
            waits++;
          end
          @(negedge clk);
          capture_read = 1'b0;
          if (written[address] && address < word - 2) begin
            expect_true($sformatf("capture read of word %0d during the capture", address),
                        capture_data == image[address]);
          end
          reads++;
          repeat ($urandom_range(2)) @(negedge clk);
        end
      end
    join

    repeat (4) @(negedge clk);
    expect_true("capture done", done && !busy && !select_east);
    expect_true("reads during the capture", reads > 100);
    expect_true("reads that waited for an engine write", waits > 20);
    for (int address = 0; address < 1024; address++) begin
      capture_read = 1'b1;
      capture_addr = 10'(address);
      @(negedge clk);
      capture_read = 1'b0;
      expect_true($sformatf("capture word %0d", address), capture_data == image[address]);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;
    test_history();
    test_capture();
    $display("engines: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
