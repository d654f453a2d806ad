// ============================================================================
// ctrl_tb.sv  Register port, resets, capture and history of the controller
// ============================================================================

`timescale 1ns / 1ps

module ctrl_tb;

  localparam int LANES = 16;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                clk_core   = 1'b0;
  logic                clk_reg    = 1'b0;
  logic                rst_core_n = 1'b0;
  logic                rst_reg_n  = 1'b0;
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
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (11'h000),
      .scan_out   (scan_out)
  );

  // clk_reg is offset from clk_core so that the two never share an edge.
  initial begin
    forever begin
      #0.5 clk_core = !clk_core;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.5 clk_reg = !clk_reg;
    end
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s: 0x%08h, expected 0x%08h (t = %0.1f ns)", what, actual, expected, $realtime);
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %s (t = %0.1f ns)", what, $realtime);
    end
  endtask

  // ==========================================================================
  // Stimulus words: lane in bits 31:24, word count in bits 23:0
  // ==========================================================================

  int           word_count    = 0;
  int           valid_percent = 0;
  int           mark_period   = 0;
  int           valid_words [$];
  bit           marked_words [$];

  always @(negedge clk_core) begin
    word_count++;
    rx_valid = ($urandom_range(99) < valid_percent);
    rx_mark  = (mark_period != 0) && (word_count % mark_period == 0);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_stokes[32 * lane +: 32] = {8'(lane), 24'(word_count)};
    end
    if (rx_valid && rst_core_n) begin
      valid_words.push_back(word_count);
      marked_words.push_back(rx_mark);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  int ack_count        = 0;
  bit ack_in_reg_reset = 1'b0;
  bit reg_reset_seen   = 1'b0;

  // An acknowledge registered at an edge inside the register reset is an error.
  always @(posedge clk_reg) begin
    if (reg_ack) begin
      ack_count++;
      if (reg_reset_seen) begin
        ack_in_reg_reset = 1'b1;
      end
    end
    reg_reset_seen = !rst_reg_n;
  end

  // One transfer: the request holds until reg_ack has been high for a cycle,
  // then drops for one cycle. The count starts at the edge that takes the request.
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    @(posedge clk_reg);
    #0.2;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = -1;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < 4000);
    rdata = reg_rdata;
    #0.2;
    reg_req = 1'b0;
    @(posedge clk_reg);
    expect_true($sformatf("reg_ack lasts one cycle at 0x%04h", addr), !reg_ack);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    int cycles;
    access(1'b0, addr, 32'd0, rdata, cycles);
    if (addr != 16'h8000 && rst_core_n) begin
      expect_true($sformatf("read of 0x%04h within 12 cycles (%0d)", addr, cycles), cycles <= 12);
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int          cycles;
    access(1'b1, addr, wdata, unused, cycles);
    expect_true($sformatf("write of 0x%04h within 12 cycles (%0d)", addr, cycles), cycles <= 12);
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, value);
    expect_equal($sformatf("register 0x%04h", addr), value, expected);
  endtask

  // ==========================================================================
  // Settings on the coefficient buses
  // ==========================================================================

  // A write to GAINS, QUADRANT or CONTROL reaches both buses one edge after the
  // edge that takes it, and not before.
  int          bus_checks   = 0;
  logic        bus_write    = 1'b0;
  logic        bus_pending  = 1'b0;
  logic [15:0] bus_addr;
  logic [31:0] bus_data;
  logic [6:0]  bus_before_west;
  logic [6:0]  bus_before_east;

  function automatic logic [6:0] bus_settings(input logic [150:0] bus);
    return bus[145:139];
  endfunction

  // A core reset in between clears the buses, and the check stands down.
  always @(posedge clk_core) begin
    #0.1;
    if (!dut.core_reset_n) begin
      bus_write   = 1'b0;
      bus_pending = 1'b0;
    end
    if (bus_pending) begin
      logic [6:0] west;
      logic [6:0] east;
      west = bus_before_west;
      east = bus_before_east;
      case (bus_addr)
        16'h0001: begin
          west[4] = bus_data[1];
          east[4] = bus_data[1];
        end
        16'h0002: begin
          west[3:1] = bus_data[10:8];
          east[3:1] = bus_data[10:8];
        end
        default: begin
          west[6:5] = bus_data[1:0];
          east[6:5] = bus_data[3:2];
        end
      endcase
      expect_equal($sformatf("west bus after a write of 0x%04h", bus_addr), 32'(bus_settings(dut.coef_west)), 32'(west));
      expect_equal($sformatf("east bus after a write of 0x%04h", bus_addr), 32'(bus_settings(dut.coef_east)), 32'(east));
      bus_checks++;
      bus_pending = 1'b0;
    end
    // The write lands at the next edge, and the buses still hold the old value after it.
    if (bus_write) begin
      expect_equal("west bus in the cycle of a write", 32'(bus_settings(dut.coef_west)), 32'(bus_before_west));
      expect_equal("east bus in the cycle of a write", 32'(bus_settings(dut.coef_east)), 32'(bus_before_east));
      bus_write   = 1'b0;
      bus_pending = 1'b1;
    end
    if (dut.write_enable && (dut.access_addr inside {16'h0001, 16'h0002, 16'h0003})) begin
      bus_write       = 1'b1;
      bus_addr        = dut.access_addr;
      bus_data        = dut.access_wdata;
      bus_before_west = bus_settings(dut.coef_west);
      bus_before_east = bus_settings(dut.coef_east);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #25;
    rst_reg_n  = 1'b1;
    #2.1;
    rst_core_n = 1'b1;
    wait_core(40);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Reset values, masks, unlisted and read-only addresses
  task automatic test_registers();
    logic [31:0] value;
    check_reg(16'h0000, 32'h5356_0010);
    check_reg(16'h0001, 32'h0000_0007);
    check_reg(16'h0002, 32'h0000_3367);
    check_reg(16'h0003, 32'h0000_0000);
    check_reg(16'h0004, 32'h0000_0000);
    check_reg(16'h0005, 32'h0000_0000);
    for (int entry = 0; entry < 9; entry++) begin
      check_reg(16'h0010 + 16'(entry), (entry % 4 == 0) ? 32'h0000_0400 : 32'h0000_0000);
    end
    check_reg(16'h0019, 32'h0000_0100);
    check_reg(16'h001A, 32'h0000_0000);
    check_reg(16'h8000, 32'h0000_0000);
    check_reg(16'h0006, 32'h0);
    check_reg(16'h001B, 32'h0);
    check_reg(16'h0400, 32'h0);
    check_reg(16'h4000, 32'h0);
    check_reg(16'h8001, 32'h0);
    check_reg(16'hFFFF, 32'h0);

    // Writable fields only
    write_reg(16'h0001, 32'hFFFF_FFFA);
    check_reg(16'h0001, 32'h0000_000A);
    write_reg(16'h0002, 32'hFFFF_FFFF);
    check_reg(16'h0002, 32'h0000_377F);
    write_reg(16'h0003, 32'hFFFF_FFF9);
    check_reg(16'h0003, 32'h0000_0009);
    write_reg(16'h0004, 32'hFFFC_FE3B);
    check_reg(16'h0004, 32'h0000_001B);

    // Read-only and unlisted addresses ignore writes
    write_reg(16'h0000, 32'h1234_5678);
    write_reg(16'h0005, 32'hFFFF_FFFF);
    write_reg(16'h0019, 32'h0000_0FFF);
    write_reg(16'h0006, 32'hFFFF_FFFF);
    write_reg(16'h1000, 32'hFFFF_FFFF);
    write_reg(16'h8000, 32'hFFFF_FFFF);
    check_reg(16'h0000, 32'h5356_0010);
    check_reg(16'h0005, 32'h0000_0001);
    check_reg(16'h0019, 32'h0000_0100);
    check_reg(16'h0006, 32'h0);

    // Back-to-back transfers with one idle cycle between them
    for (int round = 0; round < 8; round++) begin
      write_reg(16'h0003, 32'(round));
      read_reg(16'h0003, value);
      expect_equal("back-to-back read after write", value, 32'(round) & 32'hF);
    end

    expect_true("settings seen on the buses", bus_checks >= 10);

    // The core reset restores the configuration.
    core_reset_pulse(4.0);
    wait_core(20);
    check_reg(16'h0001, 32'h0000_0007);
    check_reg(16'h0002, 32'h0000_3367);
    check_reg(16'h0003, 32'h0000_0000);
    check_reg(16'h0004, 32'h0000_0000);
  endtask

  // BRIDGE_STATUS in the register domain, and accesses that wait for the core
  task automatic test_status();
    logic [31:0] value;
    int          cycles;
    access(1'b0, 16'h8000, 32'd0, value, cycles);
    expect_equal("BRIDGE_STATUS out of reset", value, 32'h0);
    expect_true("BRIDGE_STATUS acknowledged in the next cycle", cycles == 1);

    rst_core_n = 1'b0;
    #20;
    access(1'b0, 16'h8000, 32'd0, value, cycles);
    expect_equal("BRIDGE_STATUS in reset", value, 32'h1);
    expect_true("BRIDGE_STATUS in reset acknowledged in the next cycle", cycles == 1);

    // A write waits for the core and then takes effect.
    fork
      begin
        acks_before_wait = ack_count;
        access(1'b1, 16'h0003, 32'h0000_0005, value, cycles);
      end
      begin
        #300;
        expect_true("write waits while the core is in reset", ack_count == acks_before_wait);
        rst_core_n = 1'b1;
      end
    join
    expect_true("waiting write took longer than the reset", cycles > 50);
    check_reg(16'h0003, 32'h0000_0005);
    access(1'b0, 16'h8000, 32'd0, value, cycles);
    expect_equal("BRIDGE_STATUS after reset", value, 32'h0);

    // Accesses right after the core reset ends
    rst_core_n = 1'b0;
    #6.0;
    rst_core_n = 1'b1;
    check_reg(16'h0003, 32'h0000_0000);
    write_reg(16'h0003, 32'h0000_0006);
    check_reg(16'h0003, 32'h0000_0006);
  endtask

  int acks_before_wait;

  // Core reset of minimum length at offsets through a write and a history read
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] entry [4];
    int          cycles;

    // First history entry, written 1,024 cycles after the reset
    wait_core(1100);
    for (int word = 0; word < 4; word++) begin
      read_reg(16'h1000 + 16'(word), entry[word]);
    end
    expect_equal("history entry word 0", entry[0], 32'h0000_0400);
    expect_equal("history entry word 3", entry[3], 32'h0010_0400);

    for (int step = 0; step < 30; step++) begin
      real offset;
      offset = 0.7 * step;

      // Write
      wait_core(40);
      write_watch_start();
      fork
        access(1'b1, 16'h0002, 32'h0000_1234 + 32'(step), value, cycles);
        begin
          @(posedge reg_req);
          #(offset);
          core_reset_pulse(4.0);
        end
      join
      wait_core(30);
      read_reg(16'h0002, value);
      if (write_seen_before_reset) begin
        writes_before_reset++;
        expect_equal($sformatf("write acknowledged before reset at %0.1f ns", offset), value, 32'h3367);
      end else begin
        writes_after_reset++;
        expect_equal($sformatf("write issued after reset at %0.1f ns", offset), value, 32'h1234 + 32'(step));
      end
      expect_true($sformatf("write at %0.1f ns applied once", offset),
                  write_seen_before_reset ^ write_seen_after_reset);
      expect_true("no write while the core is in reset", !write_in_reset);

      // History read
      wait_core(40);
      fork
        access(1'b0, 16'h1000 + 16'(step % 4), 32'd0, value, cycles);
        begin
          @(posedge reg_req);
          #(offset);
          core_reset_pulse(4.0);
        end
      join
      expect_equal($sformatf("history read with reset at %0.1f ns", offset), value, entry[step % 4]);
    end
    $display("writes applied before the reset %0d, issued again after it %0d", writes_before_reset, writes_after_reset);
    expect_true("both outcomes of a write met", writes_before_reset > 0 && writes_after_reset > 0);
  endtask

  // Write monitor on the core side
  int writes_before_reset = 0;
  int writes_after_reset  = 0;
  bit write_seen_before_reset;
  bit write_seen_after_reset;
  bit write_in_reset;
  bit reset_passed;

  task automatic write_watch_start();
    write_seen_before_reset = 1'b0;
    write_seen_after_reset  = 1'b0;
    write_in_reset          = 1'b0;
    reset_passed            = 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (!dut.core_reset_n) begin
      reset_passed <= 1'b1;
    end
    if (dut.write_enable && dut.access_addr == 16'h0002) begin
      if (!dut.core_reset_n) begin
        write_in_reset <= 1'b1;
      end else if (reset_passed) begin
        write_seen_after_reset <= 1'b1;
      end else begin
        write_seen_before_reset <= 1'b1;
      end
    end
  end

  // Register reset during a transfer
  task automatic test_reg_reset();
    logic [31:0] value;
    for (int step = 0; step < 12; step++) begin
      real offset;
      offset = 1.9 * step;
      fork
        begin
          @(posedge clk_reg);
          #0.2;
          reg_req   = 1'b1;
          reg_we    = 1'b1;
          reg_addr  = 16'h0003;
          reg_wdata = 32'(step & 15);
          #(offset);
          rst_reg_n = 1'b0;
          reg_req   = 1'b0;
          #20.5;
          rst_reg_n = 1'b1;
        end
      join
      expect_true("no reg_ack while the register side is in reset", !ack_in_reg_reset);
      @(posedge clk_reg);
      @(posedge clk_reg);
      expect_true("core acknowledge released", !dut.acknowledge);
      check_reg(16'h0001, 32'h0000_0007);
      write_reg(16'h0003, 32'h0000_000A);
      check_reg(16'h0003, 32'h0000_000A);
    end

    // Both resets together
    rst_reg_n  = 1'b0;
    rst_core_n = 1'b0;
    #20.1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    wait_core(30);
    check_reg(16'h0003, 32'h0000_0000);
    check_reg(16'h8000, 32'h0000_0000);
  endtask

  // Capture of 1,024 consecutive valid words
  task automatic run_capture(input int lane, input bit sync_mark);
    logic [31:0] value;
    int          first;
    int          position;
    int          polls;

    write_reg(16'h0004, 32'h0000_0100 | (32'(sync_mark) << 4) | 32'(lane));
    check_reg(16'h0004, 32'h0001_0000 | (32'(sync_mark) << 4) | 32'(lane));

    // A start while busy changes nothing.
    write_reg(16'h0004, 32'h0000_0100 | 32'((lane + 5) % LANES));
    check_reg(16'h0004, 32'h0001_0000 | (32'(sync_mark) << 4) | 32'(lane));

    polls = 0;
    do begin
      wait_core(200);
      read_reg(16'h0004, value);
      polls++;
    end while (value[16] && polls < 100);
    expect_equal("capture done", value, 32'h0002_0000 | (32'(sync_mark) << 4) | 32'(lane));

    first = -1;
    for (int word = 0; word < 1024; word++) begin
      read_reg(16'h2000 + 16'(word), value);
      expect_equal("capture lane", 32'(value[31:24]), 32'(lane));
      if (word == 0) begin
        foreach (valid_words[index]) begin
          if (valid_words[index] == int'(value[23:0])) begin
            first = index;
          end
        end
        expect_true("first captured word was valid", first >= 0);
        if (sync_mark && first >= 0) begin
          expect_true("first captured word carries a mark", marked_words[first]);
        end
      end else if (first >= 0) begin
        position = first + word;
        expect_equal($sformatf("capture word %0d", word), 32'(value[23:0]), 32'(valid_words[position]));
      end
    end
  endtask

  task automatic test_capture();
    valid_percent = 70;
    wait_core(100);
    mark_period   = 37;
    run_capture(5, 1'b0);
    run_capture(12, 1'b1);
    run_capture(0, 1'b1);
    run_capture(15, 1'b0);

    // The core reset stops a capture.
    write_reg(16'h0004, 32'h0000_0103);
    core_reset_pulse(4.0);
    wait_core(30);
    check_reg(16'h0004, 32'h0000_0000);

    // A start in the cycle that a core reset asserts: the reset wins.
    fork
      write_reg(16'h0004, 32'h0000_0104);
      begin
        @(posedge dut.write_enable);
        #0.1;
        capture_writes = 0;
        core_reset_pulse(4.0);
      end
    join
    wait_core(2000);
    check_reg(16'h0004, 32'h0000_0000);
    expect_true("no capture word written after a start inside the reset", capture_writes == 0);
  endtask

  int capture_writes = 0;

  always @(posedge clk_core) begin
    if (dut.capture.write) begin
      capture_writes++;
    end
  end

  // History entries every 1,024 cycles
  task automatic test_history();
    logic [31:0] value;
    logic [31:0] status;
    int          pointer;
    read_reg(16'h0005, status);
    pointer = int'(status[23:16]);
    for (int lap = 0; lap < 3; lap++) begin
      wait_core(1024);
      read_reg(16'h0005, value);
      expect_equal("history pointer advances every 1,024 cycles", 32'(value[23:16]), 32'((pointer + 1) & 255));
      pointer = int'(value[23:16]);
    end
    read_reg(16'h1000 + 16'(4 * ((pointer - 1) & 255) + 3), value);
    expect_equal("history word 3 of the last entry", value, 32'h0010_0400);

    // HISTORY_EN off stops the writes.
    write_reg(16'h0001, 32'h0000_0003);
    wait_core(2100);
    read_reg(16'h0005, value);
    expect_equal("history pointer holds with HISTORY_EN off", 32'(value[23:16]), 32'(pointer));
    write_reg(16'h0001, 32'h0000_0007);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "registers";
    end
    start_up();
    case (name)
      "registers":  test_registers();
      "status":     test_status();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "capture":    test_capture();
      "history":    test_history();
      default: begin
        errors++;
        $display("ERROR unknown test %s", name);
      end
    endcase
    $display("%s: %0d checks, %0d errors", name, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
