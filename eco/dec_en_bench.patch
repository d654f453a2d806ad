diff -ruN a/tb/svr_tb.sv b/tb/svr_tb.sv
--- a/tb/svr_tb.sv	2026-12-26 13:45:05.772560579 +0000
+++ b/tb/svr_tb.sv	2026-12-26 14:06:40.454542344 +0000
@@ -108,6 +108,23 @@
     #(period_ns * 0.1);
   endtask
 
+  // Edge times, and the first edge after a time
+  function automatic realtime core_edge_time(input int edge_index);
+    return period_ns * (edge_index + 1);
+  endfunction
+
+  function automatic realtime reg_edge_time(input int edge_index);
+    return REG_FIRST_EDGE + REG_PERIOD * edge_index;
+  endfunction
+
+  function automatic int core_edge_after(input realtime time_ns);
+    return int'($floor(time_ns / period_ns));
+  endfunction
+
+  function automatic int reg_edge_after(input realtime time_ns);
+    return int'($floor((time_ns - REG_FIRST_EDGE) / REG_PERIOD)) + 1;
+  endfunction
+
   // ==========================================================================
   // Results
   // ==========================================================================
@@ -182,11 +199,57 @@
   logic    reg_port_busy    = 1'b0;
   event    request_raised;
 
+  // Bridge latency at the ports. The register side registers a request at
+  // the first clk_reg edge at which it is idle, which is from the fourth edge
+  // after the reg_ack of a core transfer and from the third after rst_reg_n
+  // rises. The core side updates the register at the third clk_core edge
+  // after that edge, and reg_ack rises at the third clk_reg edge after the
+  // update.
+  localparam int IDLE_AFTER_ACK   = 4;
+  localparam int IDLE_AFTER_RESET = 3;
+  localparam int UPDATE_EDGES     = 3;
+  localparam int ACK_EDGES        = 3;
+
+  int   reg_request_edge = 0;
+  int   reg_release_edge = -1000;
+  int   core_ack_cycle   = -1000;
+  int   control_update   = -1000;
+  logic control_predict  = 1'b1;
+
+  always @(posedge rst_reg_n) reg_release_edge = reg_edge_after($realtime) + IDLE_AFTER_RESET - 1;
+
+  // DEC_EN as the bench expects it, by the clk_core edge that changes it
+  int   enable_edge  [$];
+  logic enable_value [$];
+
+  function automatic void add_enable_event(input int edge_index, input logic value);
+    enable_edge.push_back(edge_index);
+    enable_value.push_back(value);
+  endfunction
+
+  // The flags lead reg_ack by more than two clk_reg periods less one clk_core
+  // period, and by at most three less one.
+  function automatic void check_control_timing(input int update, input string what);
+    int  expected_ack;
+    real lead;
+    expected_ack = reg_edge_after(core_edge_time(update)) + ACK_EDGES - 1;
+    lead         = reg_edge_time(reg_ack_cycle) - core_edge_time(update + 1);
+    check_count++;
+    if (reg_ack_cycle != expected_ack) begin
+      report_error($sformatf("%s: reg_ack at clk_reg edge %0d, expected %0d from the core-side update at clk_core edge %0d",
+                             what, reg_ack_cycle, expected_ack, update));
+    end
+    if (lead <= 2.0 * REG_PERIOD - period_ns || lead > 3.0 * REG_PERIOD - period_ns) begin
+      report_error($sformatf("%s: flags change %0.2f ns before reg_ack, outside the bound", what, lead));
+    end
+  endfunction
+
   // One transfer: request after a clk_reg edge, hold until reg_ack has been
   // high for one cycle, then leave reg_req low for at least one cycle.
   task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, input int limit, input logic timed);
     int cycles;
+    logic predicted;
     wait (!reg_port_busy);
     reg_port_busy = 1'b1;
     @(posedge clk_reg);
@@ -200,6 +263,17 @@
     reg_acknowledged = 1'b0;
     -> request_raised;
     rdata            = 32'hDEAD_BEEF;
+
+    // Core-side update of a CONTROL write, from the bench's own clock edges
+    reg_request_edge = reg_edge_after($realtime);
+    if (reg_request_edge < core_ack_cycle + IDLE_AFTER_ACK) reg_request_edge = core_ack_cycle + IDLE_AFTER_ACK;
+    if (reg_request_edge < reg_release_edge) reg_request_edge = reg_release_edge;
+    predicted = write && address == ADDRESS_CONTROL && control_predict && rst_core_n === 1'b1 && rst_reg_n === 1'b1;
+    if (predicted) begin
+      control_update = core_edge_after(reg_edge_time(reg_request_edge)) + UPDATE_EDGES - 1;
+      add_enable_event(control_update, data[3]);
+    end
+
     cycles           = 0;
     forever begin
       @(posedge clk_reg);
@@ -215,6 +289,7 @@
       reg_ack_time     = $realtime;
       reg_ack_core     = core_cycle();
       rdata            = reg_rdata;
+      if (address != ADDRESS_BRIDGE_STATUS) core_ack_cycle = reg_ack_cycle;
     end else begin
       report_error($sformatf("no reg_ack within %0d clk_reg cycles for %s of 0x%04h",
                              limit, write ? string'("write") : string'("read"), address));
@@ -228,6 +303,7 @@
         report_error($sformatf("transfer to 0x%04h took %0d clk_reg cycles", address, cycles));
       end
     end
+    if (reg_acknowledged && predicted) check_control_timing(control_update, $sformatf("CONTROL write 0x%08h", data));
     @(posedge clk_reg);
     #(REG_DRIVE);
     reg_req       = 1'b0;
@@ -301,6 +377,7 @@
   logic                log_reference [LOG_SIZE];
   logic [3:0]          log_west      [LOG_SIZE];
   logic [3:0]          log_east      [LOG_SIZE];
+  logic                port_valid    [LOG_SIZE];
 
   // Capture lane record
   int          tap_lane        = -1;
@@ -381,6 +458,22 @@
   localparam int RESET_SETTLE   = 3;
   localparam int FIRST_ACCEPTED = 19;
 
+  // The flags of the word driven in cycle c are loaded at edge c + 8 from
+  // DEC_EN as it stands after edge c + 7.
+  function automatic logic decision_enable_for(input int word_cycle);
+    logic value;
+    int   latest;
+    value  = 1'b0;
+    latest = -1000000;
+    foreach (enable_edge[index]) begin
+      if (enable_edge[index] <= word_cycle + LATENCY - 1 && enable_edge[index] >= latest) begin
+        latest = enable_edge[index];
+        value  = enable_value[index];
+      end
+    end
+    return value;
+  endfunction
+
   int   edge_count      = -1;
   int   fall_cycle      = -1;
   int   rise_cycle      = -1000;
@@ -392,7 +485,10 @@
     logic low;
     edge_count++;
     low = !rst_core_n;
-    if (low && !reset_at_edge) fall_cycle = edge_count - 1;
+    if (low && !reset_at_edge) begin
+      fall_cycle = edge_count - 1;
+      add_enable_event(fall_cycle + 2, 1'b0);
+    end
     if (!low && reset_at_edge) rise_cycle = edge_count - 1;
     reset_at_edge = low;
   end
@@ -411,6 +507,7 @@
     #(period_ns * 0.5);
     observed = core_cycle();
     cycle    = observed - LATENCY;
+    port_valid[log_index(observed)] = dec_valid;
     if (checker_active && cycle >= check_from) begin
       known      = 1'b1;
       mark_known = 1'b1;
@@ -421,8 +518,8 @@
         expected_valid = 1'b0;
         mark_known     = 1'b0;
       end else begin
-        expected_valid = log_valid[log_index(cycle)];
-        expected_mark  = log_mark[log_index(cycle)];
+        expected_valid = log_valid[log_index(cycle)] & decision_enable_for(cycle);
+        expected_mark  = log_mark[log_index(cycle)] & decision_enable_for(cycle);
       end
 
       if (known) begin
@@ -558,6 +655,61 @@
   endtask
 
   // ==========================================================================
+  // Decision flags at the ports
+  // ==========================================================================
+
+  function automatic int flags_seen(input int first_observed, input int last_observed);
+    int count;
+    count = 0;
+    for (int observed = first_observed; observed <= last_observed; observed++) begin
+      if (port_valid[log_index(observed)] === 1'b1) count++;
+    end
+    return count;
+  endfunction
+
+  function automatic int words_driven(input int first_observed, input int last_observed);
+    int count;
+    count = 0;
+    for (int observed = first_observed; observed <= last_observed; observed++) begin
+      if (log_valid[log_index(observed - LATENCY)]) count++;
+    end
+    return count;
+  endfunction
+
+  // With every word valid, a write whose core-side update is edge U changes
+  // the flags from cycle U + 1, the word driven in cycle U - 7.
+  task automatic check_flag_switch(input int update, input logic set);
+    wait_until_cycle(update + 2);
+    check_count++;
+    if (port_valid[log_index(update)] !== !set || port_valid[log_index(update + 1)] !== set) begin
+      report_error($sformatf("DEC_EN %0d with its update at edge %0d: dec_valid %b in cycle %0d and %b in cycle %0d",
+                             set, update, port_valid[log_index(update)], update,
+                             port_valid[log_index(update + 1)], update + 1));
+    end else begin
+      progress($sformatf("DEC_EN %0d from edge %0d, %s flagged word driven in cycle %0d", set, update,
+                         set ? string'("first") : string'("last"), set ? update + 1 - LATENCY : update - LATENCY));
+    end
+  endtask
+
+  task automatic check_no_flags(input int first_observed, input string what);
+    int flagged;
+    int words;
+    flagged = flags_seen(first_observed, core_cycle() - 1);
+    words   = words_driven(first_observed, core_cycle() - 1);
+    check_count++;
+    if (flagged != 0 || words == 0) begin
+      report_error($sformatf("%s: %0d flagged cycles at the ports for %0d valid words", what, flagged, words));
+    end
+  endtask
+
+  task automatic check_some_flags(input int first_observed, input string what);
+    int flagged;
+    flagged = flags_seen(first_observed, core_cycle() - 1);
+    check_count++;
+    if (flagged == 0) report_error($sformatf("%s: no flagged word at the ports", what));
+  endtask
+
+  // ==========================================================================
   // Test: register map, decisions and block markers
   // ==========================================================================
 
@@ -592,6 +744,19 @@
       reg_expect(unlisted_addresses[index], 32'h0, "unlisted address");
     end
 
+    // Decision flags follow DEC_EN in traffic
+    progress("Decision flags follow DEC_EN in traffic");
+    valid_percent = 100;
+    mark_percent  = 20;
+    for (int round = 0; round < 8; round++) begin
+      wait_core_cycles($urandom_range(10, 40));
+      write_control(RESET_CONTROL | ((round % 2 == 0) ? CONTROL_DECISION : 32'h0));
+      reg_expect(ADDRESS_CONTROL, control_value, "CONTROL after a DEC_EN write");
+      check_flag_switch(control_update, round % 2 == 0);
+    end
+    valid_percent = 80;
+    mark_percent  = 5;
+
     // Read and write registers
     progress("Read and write registers");
     for (int round = 0; round < 6; round++) begin
@@ -655,7 +820,7 @@
 
     // Decisions over the full input range, phase and tracking loops off
     progress("Decisions over the full input range, phase and tracking loops off");
-    write_control(CONTROL_HISTORY);
+    write_control(CONTROL_HISTORY | CONTROL_DECISION);
     wait_core_cycles(40);
     drive_mode    = DRIVE_SIMPLE;
     valid_percent = 60;
@@ -689,7 +854,7 @@
       expect_equal($sformatf("history pointer after counter wrap %0d", lap), {24'h0, data[23:16]},
                    32'((pointer_before + ((lap == first_lap + 1) ? 0 : 1)) % 256));
       if (lap != first_lap + 1) written_entries.push_back(pointer_before);
-      if (lap == first_lap + 1) write_control(CONTROL_HISTORY);
+      if (lap == first_lap + 1) write_control(CONTROL_HISTORY | CONTROL_DECISION);
     end
 
     // History entries hold {stamp, r, M} at the identity
@@ -925,6 +1090,45 @@
     wait_core_cycles(20);
     reg_expect(ADDRESS_BRIDGE_STATUS, 32'h0, "BRIDGE_STATUS after the core reset");
 
+    // DEC_EN write pending across a core reset of minimum length, which falls
+    // from 3.0 ns before to 1.4 ns after the clk_reg edge that registers the
+    // request. The write is issued again and lands at the first edge after R
+    // releases, edge c + 4 with rst_core_n high from cycle c.
+    progress("DEC_EN write pending across a core reset of minimum length");
+    drive_mode    = DRIVE_RANDOM;
+    valid_percent = 100;
+    for (int step = 0; step < 6; step++) begin
+      write_control(RESET_CONTROL | CONTROL_DECISION);
+      wait_core_cycles(40);
+      control_predict = 1'b0;
+      fork
+        reg_transfer(1'b1, ADDRESS_CONTROL, RESET_CONTROL | CONTROL_DECISION, data, 40, 1'b0);
+        begin
+          @(request_raised);
+          #(REG_PERIOD - REG_DRIVE - 3.0 + step * 0.88);
+          core_reset_pulse(CORE_RESET_NS);
+          @(posedge clk_core);
+          #(period_ns * 0.1);
+          add_enable_event(rise_cycle + 4, 1'b1);
+        end
+      join
+      control_predict = 1'b1;
+      check_count++;
+      if (reg_ack_core <= rise_cycle) report_error("DEC_EN write acknowledged before the core reset ended");
+      check_control_timing(rise_cycle + 4, "DEC_EN write pending across a core reset");
+      wait_until_cycle(rise_cycle + FIRST_ACCEPTED + LATENCY + 40);
+      check_count++;
+      if (port_valid[log_index(rise_cycle + FIRST_ACCEPTED + LATENCY - 1)] !== 1'b0 ||
+          flags_seen(rise_cycle + FIRST_ACCEPTED + LATENCY, rise_cycle + FIRST_ACCEPTED + LATENCY + 39) != 40) begin
+        report_error("the first words taken after a core reset with a DEC_EN write pending are not all flagged");
+      end
+      reg_expect(ADDRESS_CONTROL, RESET_CONTROL | CONTROL_DECISION, "CONTROL after a write pending across a core reset");
+    end
+    drive_mode    = DRIVE_IDLE;
+    valid_percent = 0;
+    core_reset_pulse(CORE_RESET_NS);
+    reg_expect(ADDRESS_CONTROL, RESET_CONTROL, "CONTROL after a core reset");
+
     // Register reset release, and reg_rdata across a register reset
     progress("Register reset release, and reg_rdata across a register reset");
     check_register_reset_release();
@@ -1159,7 +1363,7 @@
       reference_after_reset(-1);
     join
     wait_core_cycles(2);
-    write_control(CONTROL_HISTORY);
+    write_control(CONTROL_HISTORY | CONTROL_DECISION);
     wait_core_cycles(40);
     drive_mode = DRIVE_SIMPLE;
 
@@ -1290,7 +1494,7 @@
     drive_mode    = DRIVE_CONSTANT;
     constant_word = {8'd40, 8'd20, 8'hF6, 8'd120};
     valid_percent = 100;
-    write_control(CONTROL_HISTORY);
+    write_control(CONTROL_HISTORY | CONTROL_DECISION);
     wait_core_cycles(900);
     reg_expect(ADDRESS_MEANS, {6'h0, 10'd260, 6'h0, 10'd220}, "MEANS of a constant word");
     check_reciprocal(220 * 260);
@@ -1347,12 +1551,12 @@
   // Test: resets from a random state
   // ==========================================================================
 
-  task automatic randomize_state(input int length);
+  task automatic randomize_state(input int length, input logic [31:0] control);
     reference_on  = 1'b0;
     drive_mode    = DRIVE_RANDOM;
     valid_percent = $urandom_range(50, 100);
     mark_percent  = $urandom_range(0, 10);
-    write_control(32'($urandom));
+    write_control(control);
     reg_write(ADDRESS_GAINS, 32'($urandom));
     reg_write(ADDRESS_QUADRANT, 32'($urandom));
     reg_write(ADDRESS_CAPTURE, CAPTURE_START | 32'($urandom_range(0, 15)));
@@ -1366,6 +1570,7 @@
     logic [31:0] quadrant;
     logic [31:0] capture;
     real offset;
+    int  register_reset_cycle;
 
     run_name = "resets";
     drive_mode    = DRIVE_CONSTELLATION;
@@ -1376,7 +1581,9 @@
     join
 
     for (int round = 0; round < 12; round++) begin
-      randomize_state((round % 4 == 1) ? 300 : 1100 + $urandom_range(0, 300));
+      // DEC_EN is 1 before every reset but those of both domains
+      randomize_state((round % 4 == 1) ? 300 : 1100 + $urandom_range(0, 300),
+                      (round % 4 == 2) ? 32'($urandom) : 32'($urandom) | CONTROL_DECISION);
       reg_read(ADDRESS_CONTROL, control);
       reg_read(ADDRESS_GAINS, gains);
       reg_read(ADDRESS_QUADRANT, quadrant);
@@ -1408,6 +1615,7 @@
 
         // Register reset alone, the core keeps its configuration
         1: begin
+          register_reset_cycle = core_cycle();
           rst_reg_n = 1'b0;
           #(REG_RESET_NS);
           rst_reg_n = 1'b1;
@@ -1417,6 +1625,7 @@
           reg_expect(ADDRESS_QUADRANT, quadrant, "QUADRANT after a register reset");
           reg_read(ADDRESS_CAPTURE, data);
           expect_equal("CAPTURE LANE after a register reset", data & MASK_CAPTURE, capture & MASK_CAPTURE);
+          check_some_flags(register_reset_cycle, "register reset alone with DEC_EN set");
         end
 
         // Both resets, the core reset anywhere in the register reset
@@ -1446,6 +1655,11 @@
         end
       endcase
       wait_core_cycles(300);
+
+      // The core reset cleared DEC_EN, and no word leaves flagged until it is written again
+      if (round % 4 == 0 || round % 4 == 3) begin
+        check_no_flags(rise_cycle + FIRST_ACCEPTED + LATENCY, "traffic after a core reset");
+      end
     end
     finish_run(300, 3000);
   endtask
@@ -1515,8 +1729,14 @@
     end
   endtask
 
+  // A write lands in the model at the edge that starts cycle start + 20
+  localparam int WRITE_LANDING = 20;
+
+  string case_root = "tests/cases";
+
   task automatic run_case(input string name, input int cycles);
     string folder;
+    logic  enabled;
     int    lines;
     int    transfers;
     int    window_start;
@@ -1528,7 +1748,7 @@
     logic  steady;
 
     run_name = {"case ", name};
-    folder   = {"tests/cases/", name, "/"};
+    folder   = {case_root, "/", name, "/"};
 
     lines = count_lines({folder, "stim.hex"});
     if (lines != cycles) begin
@@ -1557,14 +1777,22 @@
       return;
     end
 
-    // Longest run of accepted valid words, for the throughput figure
+    // Longest run of accepted valid words with DEC_EN set, for the throughput figure
     best_start    = 0;
     best_length   = 0;
     window_start  = 0;
     accepted_from = FIRST_ACCEPTED;
+    enabled       = 1'b0;
     for (int line = 0; line < cycles - LATENCY; line++) begin
       if (line > 0 && case_stimulus[line][514] && !case_stimulus[line - 1][514]) accepted_from = line + FIRST_ACCEPTED;
-      steady = case_stimulus[line][514] && case_stimulus[line][513] && line >= accepted_from;
+      for (int index = 0; index < transfers - 1; index++) begin
+        if (case_transfers[index][81] && case_transfers[index][80:65] == ADDRESS_CONTROL &&
+            int'(case_transfers[index][101:82]) + WRITE_LANDING == line) begin
+          enabled = case_transfers[index][36];
+        end
+      end
+      if (!case_stimulus[line][514]) enabled = 1'b0;
+      steady = case_stimulus[line][514] && case_stimulus[line][513] && line >= accepted_from && enabled;
       if (!steady) window_start = line + 1;
       else if (line - window_start + 1 > best_length) begin
         best_start  = window_start;
@@ -1620,6 +1848,7 @@
 
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
+    void'($value$plusargs("cases=%s", case_root));
     if ($value$plusargs("case=%s", name)) begin
       if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
       if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = real'(cycles + 4000) * period_ns;
diff -ruN a/tb/svr_tb_pkg.sv b/tb/svr_tb_pkg.sv
--- a/tb/svr_tb_pkg.sv	2026-12-26 13:45:05.772652816 +0000
+++ b/tb/svr_tb_pkg.sv	2026-12-26 13:49:21.426160280 +0000
@@ -33,7 +33,7 @@
   localparam logic [31:0] RESET_MEANS       = 32'h0000_0000;
   localparam logic [31:0] COEF_ONE          = 32'h0000_0400;
 
-  localparam logic [31:0] MASK_CONTROL      = 32'h0000_0007;
+  localparam logic [31:0] MASK_CONTROL      = 32'h0000_000F;
   localparam logic [31:0] MASK_GAINS        = 32'h0000_377F;
   localparam logic [31:0] MASK_QUADRANT     = 32'h0000_000F;
   localparam logic [31:0] MASK_CAPTURE      = 32'h0000_001F;
@@ -41,6 +41,7 @@
   localparam logic [31:0] CONTROL_TRACK     = 32'h0000_0001;
   localparam logic [31:0] CONTROL_PHASE     = 32'h0000_0002;
   localparam logic [31:0] CONTROL_HISTORY   = 32'h0000_0004;
+  localparam logic [31:0] CONTROL_DECISION  = 32'h0000_0008;
 
   localparam logic [31:0] CAPTURE_SYNC_MARK = 32'h0000_0010;
   localparam logic [31:0] CAPTURE_START     = 32'h0000_0100;
