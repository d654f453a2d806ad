diff -ruN a/rtl/moosomin_svr.sv b/rtl/moosomin_svr.sv
--- a/rtl/moosomin_svr.sv	2026-12-26 13:45:05.770694084 +0000
+++ b/rtl/moosomin_svr.sv	2026-12-26 13:45:11.469178993 +0000
@@ -75,17 +75,19 @@
 
   logic word_valid;
   logic word_mark;
+  logic decision_enable;
 
   svr_broadcast broadcast (
-      .clk        (clk_core),
-      .reset      (core_reset),
-      .word_hold  (word_hold),
-      .rx_valid   (rx_valid),
-      .rx_mark    (rx_mark),
-      .word_valid (word_valid),
-      .word_mark  (word_mark),
-      .dec_valid  (dec_valid),
-      .dec_mark   (dec_mark)
+      .clk             (clk_core),
+      .reset           (core_reset),
+      .word_hold       (word_hold),
+      .decision_enable (decision_enable),
+      .rx_valid        (rx_valid),
+      .rx_mark         (rx_mark),
+      .word_valid      (word_valid),
+      .word_mark       (word_mark),
+      .dec_valid       (dec_valid),
+      .dec_mark        (dec_mark)
   );
 
   // ==========================================================================
@@ -270,6 +272,7 @@
       .track_enable      (track_enable),
       .phase_enable      (phase_enable),
       .history_enable    (history_enable),
+      .decision_enable   (decision_enable),
       .tracker_gain      (tracker_gain),
       .mean_shift        (mean_shift),
       .phase_gain        (phase_gain),
diff -ruN a/rtl/svr_broadcast.sv b/rtl/svr_broadcast.sv
--- a/rtl/svr_broadcast.sv	2026-12-26 13:45:05.770853008 +0000
+++ b/rtl/svr_broadcast.sv	2026-12-26 13:45:11.468982478 +0000
@@ -6,6 +6,7 @@
     input  logic clk,
     input  logic reset,
     input  logic word_hold,
+    input  logic decision_enable,
     input  logic rx_valid,
     input  logic rx_mark,
     output logic word_valid,
@@ -28,14 +29,17 @@
     end
   end
 
-  // Seven more registers match the tile's latency to dec_data
+  // Seven more registers match the tile's latency to dec_data. The last
+  // pair is gated by DEC_EN, so the flags follow it one edge after a write.
   always_ff @(posedge clk) begin
     if (reset) begin
       valid_delay <= '0;
       mark_delay  <= '0;
     end else begin
-      valid_delay <= {valid_delay[5:0], word_valid};
-      mark_delay  <= {mark_delay[5:0], word_mark};
+      valid_delay[5:0] <= {valid_delay[4:0], word_valid};
+      valid_delay[6]   <= valid_delay[5] & decision_enable;
+      mark_delay[5:0]  <= {mark_delay[4:0], word_mark};
+      mark_delay[6]    <= mark_delay[5] & decision_enable;
     end
   end
 
diff -ruN a/rtl/svr_regfile.sv b/rtl/svr_regfile.sv
--- a/rtl/svr_regfile.sv	2026-12-26 13:45:05.771900449 +0000
+++ b/rtl/svr_regfile.sv	2026-12-26 13:45:11.468787641 +0000
@@ -32,6 +32,7 @@
     output logic         track_enable,
     output logic         phase_enable,
     output logic         history_enable,
+    output logic         decision_enable,
     output logic [3:0]   tracker_gain,
     output logic [2:0]   mean_shift,
     output logic [2:0]   phase_gain,
@@ -115,13 +116,15 @@
   // CONTROL
   always_ff @(posedge control_clk) begin
     if (reset) begin
-      track_enable   <= 1'b1;
-      phase_enable   <= 1'b1;
-      history_enable <= 1'b1;
+      track_enable    <= 1'b1;
+      phase_enable    <= 1'b1;
+      history_enable  <= 1'b1;
+      decision_enable <= 1'b0;
     end else begin
-      track_enable   <= access_wdata[0];
-      phase_enable   <= access_wdata[1];
-      history_enable <= access_wdata[2];
+      track_enable    <= access_wdata[0];
+      phase_enable    <= access_wdata[1];
+      history_enable  <= access_wdata[2];
+      decision_enable <= access_wdata[3];
     end
   end
 
@@ -180,7 +183,7 @@
         register_data = {16'h5356, 8'h00, LANE_COUNT};
       end
       ADDR_CONTROL: begin
-        register_data[2:0] = {history_enable, phase_enable, track_enable};
+        register_data[3:0] = {decision_enable, history_enable, phase_enable, track_enable};
       end
       ADDR_GAINS: begin
         register_data[3:0]   = tracker_gain;
