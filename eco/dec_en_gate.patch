diff -ruN a/tests/gate/reset_alone_top_tb.sv b/tests/gate/reset_alone_top_tb.sv
--- a/tests/gate/reset_alone_top_tb.sv
+++ b/tests/gate/reset_alone_top_tb.sv
@@ -24,6 +24,8 @@
   localparam logic [31:0] GAINS_WRITTEN  = 32'h0000_2245;
   localparam logic [31:0] GAINS_RESET    = 32'h0000_3367;
   localparam logic [31:0] QUADRANT_NEW   = 32'h0000_0009;
+  localparam logic [31:0] CONTROL_RESET  = 32'h0000_0007;
+  localparam logic [31:0] CONTROL_DEC_EN = 32'h0000_000F;
 
   // First history entry from reset: m11 in word 0, {r, m33} in word 3
   localparam logic [31:0] HISTORY_WORD_0 = 32'h0000_0400;
@@ -118,6 +120,7 @@
   bit watch_reg  = 0;
   int core_samples = 0;
   int core_unknown = 0;
+  int core_valid = 0;
   int reg_samples = 0;
   int reg_unknown = 0;
   int reg_acks = 0;
@@ -126,6 +129,7 @@
     #(CORE_PERIOD * 0.4);
     if (watch_core) begin
       core_samples++;
+      if (dec_valid === 1'b1) core_valid++;
       if (unknown({dec_valid, dec_mark})) begin
         if (core_unknown == 0) $display("      %0t: dec_valid %b dec_mark %b", $time, dec_valid, dec_mark);
         core_unknown++;
@@ -148,6 +152,7 @@
   task automatic clear_core_watch();
     core_samples = 0;
     core_unknown = 0;
+    core_valid   = 0;
   endtask
 
   task automatic clear_reg_watch();
@@ -240,6 +245,11 @@
     write_register(ADDRESS_GAINS, GAINS_WRITTEN, "GAINS");
     read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS");
 
+    // DEC_EN is set here, because it gates dec_valid and dec_mark and the
+    // core reset must be seen to clear it.
+    write_register(ADDRESS_CONTROL, CONTROL_DEC_EN, "CONTROL with DEC_EN");
+    read_register(ADDRESS_CONTROL, CONTROL_DEC_EN, 32'hffff_ffff, "CONTROL with DEC_EN");
+
     // First history entry, written 1,024 cycles after R releases
     repeat (1100) @(posedge clk_core);
     read_register(ADDRESS_HISTORY, HISTORY_WORD_0, 32'hffff_ffff, "HISTORY word 0");
@@ -299,11 +309,21 @@
     report(reg_unknown == 0, "reg_ack known through the core reset");
 
     read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_ffff, "BRIDGE_STATUS after the core reset");
-    read_register(ADDRESS_CONTROL, 32'h0000_0007, 32'hffff_ffff, "CONTROL after the core reset");
+    read_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hffff_ffff, "CONTROL after the core reset, DEC_EN clear");
+    report(!unknown(`DEC_EN_QN),
+           $sformatf("DEC_EN flop known after the core reset, QN %b", `DEC_EN_QN));
     read_register(ADDRESS_HISTORY, HISTORY_WORD_0, 32'hffff_ffff, "HISTORY word 0, kept through the core reset");
     while (core_samples < CHECK_CYCLES) @(posedge clk_core);
     report(core_unknown == 0, $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles from the reset",
                                         core_samples - core_unknown, core_samples));
+
+    // Flags in traffic again
+    write_register(ADDRESS_CONTROL, CONTROL_DEC_EN, "CONTROL with DEC_EN after the core reset");
+    clear_core_watch();
+    while (core_samples < CHECK_CYCLES) @(posedge clk_core);
+    report(core_unknown == 0 && core_valid > 0,
+           $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles with DEC_EN set, dec_valid high in %0d",
+                     core_samples - core_unknown, core_samples, core_valid));
   endtask
 
   // rst_reg_n low for the given clk_reg cycles, first during a write and then
@@ -315,6 +335,8 @@
     rx_valid = 1'b1;
     write_register(ADDRESS_GAINS, GAINS_WRITTEN, "GAINS");
     read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS");
+    write_register(ADDRESS_CONTROL, CONTROL_DEC_EN, "CONTROL with DEC_EN");
+    read_register(ADDRESS_CONTROL, CONTROL_DEC_EN, 32'hffff_ffff, "CONTROL with DEC_EN");
 
     // Register reset once the write's request has risen, and the host drops it
     clear_reg_watch();
@@ -369,8 +391,10 @@
     read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_ffff, "BRIDGE_STATUS, core running");
     read_register(ADDRESS_GAINS, GAINS_WRITTEN, 32'hffff_ffff, "GAINS after the register reset");
     read_register(ADDRESS_ID, 32'h5356_0010, 32'hffff_ffff, "ID after the register reset");
-    report(core_unknown == 0, $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles of the run",
-                                        core_samples - core_unknown, core_samples));
+    read_register(ADDRESS_CONTROL, CONTROL_DEC_EN, 32'hffff_ffff, "CONTROL, DEC_EN kept through the register reset");
+    report(core_unknown == 0 && core_valid > 0,
+           $sformatf("dec_valid and dec_mark known in %0d of %0d clk_core cycles of the run, dec_valid high in %0d",
+                     core_samples - core_unknown, core_samples, core_valid));
   endtask
 
   initial begin
diff -ruN a/tests/gate/reset_top_tb.sv b/tests/gate/reset_top_tb.sv
--- a/tests/gate/reset_top_tb.sv
+++ b/tests/gate/reset_top_tb.sv
@@ -19,6 +19,9 @@
   localparam logic [15:0] ADDRESS_QUADRANT      = 16'h0003;
   localparam logic [15:0] ADDRESS_BRIDGE_STATUS = 16'h8000;
 
+  // CONTROL after reset, DEC_EN (bit 3) clear
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_0007;
+
   logic         clk_core = 1'b0;
   logic         clk_reg = 1'b0;
   logic         rst_core_n = 1'b0;
@@ -184,10 +187,15 @@
       end
     join
 
+    // DEC_EN also gates dec_valid, which the reset clears as well, so its
+    // own flop and the read of CONTROL show whether the reset reached it.
+    report(!unknown(`DEC_EN_QN),
+           $sformatf("DEC_EN flop known after reset, QN %b", `DEC_EN_QN));
+
     // An access in the first cycles after both resets
     read_register(ADDRESS_BRIDGE_STATUS, 32'h0, 32'hffff_fffe, "BRIDGE_STATUS");
     read_register(ADDRESS_ID, 32'h5356_0010, 32'hffff_ffff, "ID");
-    read_register(ADDRESS_CONTROL, 32'h0000_0007, 32'hffff_ffff, "CONTROL");
+    read_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hffff_ffff, "CONTROL, DEC_EN clear");
     read_register(ADDRESS_GAINS, 32'h0000_3367, 32'hffff_ffff, "GAINS");
     read_register(ADDRESS_QUADRANT, 32'h0000_0000, 32'hffff_ffff, "QUADRANT");
     while (core_samples < CHECK_CYCLES) @(posedge clk_core);
