--- a/design.json	2026-12-26 13:45:05.773168480 +0000
+++ b/design.json	2026-12-26 13:57:32.220388886 +0000
@@ -1,37 +1,37 @@
 {
  "top": "moosomin_svr",
  "files": [
-  "rtl/moosomin_svr.sv",
-  "rtl/svr_bridge_core.sv",
-  "rtl/svr_bridge_reg.sv",
-  "rtl/svr_broadcast.sv",
-  "rtl/svr_capture.sv",
-  "rtl/svr_clock_gate.sv",
-  "rtl/svr_frame.sv",
-  "rtl/svr_history.sv",
-  "rtl/svr_lane.sv",
-  "rtl/svr_lane_booth.sv",
-  "rtl/svr_lane_coef.sv",
-  "rtl/svr_lane_csa.sv",
-  "rtl/svr_lane_derotation.sv",
-  "rtl/svr_lane_field.sv",
-  "rtl/svr_lane_phase.sv",
-  "rtl/svr_lane_rotation.sv",
-  "rtl/svr_lane_share.sv",
-  "rtl/svr_lane_slicer.sv",
-  "rtl/svr_lane_table.sv",
-  "rtl/svr_lane_theta.sv",
-  "rtl/svr_means.sv",
-  "rtl/svr_prefix_adder.sv",
-  "rtl/svr_ram_256x128.sv",
-  "rtl/svr_ram_256x64.sv",
-  "rtl/svr_regfile.sv",
-  "rtl/svr_reset_sync.sv",
-  "rtl/svr_resets.sv",
-  "rtl/svr_steering.sv",
-  "rtl/svr_sync.sv",
-  "rtl/svr_timebase.sv",
-  "rtl/svr_tracker.sv"
+  "build/eco1/src/rtl/moosomin_svr.sv",
+  "build/eco1/src/rtl/svr_bridge_core.sv",
+  "build/eco1/src/rtl/svr_bridge_reg.sv",
+  "build/eco1/src/rtl/svr_broadcast.sv",
+  "build/eco1/src/rtl/svr_capture.sv",
+  "build/eco1/src/rtl/svr_clock_gate.sv",
+  "build/eco1/src/rtl/svr_frame.sv",
+  "build/eco1/src/rtl/svr_history.sv",
+  "build/eco1/src/rtl/svr_lane.sv",
+  "build/eco1/src/rtl/svr_lane_booth.sv",
+  "build/eco1/src/rtl/svr_lane_coef.sv",
+  "build/eco1/src/rtl/svr_lane_csa.sv",
+  "build/eco1/src/rtl/svr_lane_derotation.sv",
+  "build/eco1/src/rtl/svr_lane_field.sv",
+  "build/eco1/src/rtl/svr_lane_phase.sv",
+  "build/eco1/src/rtl/svr_lane_rotation.sv",
+  "build/eco1/src/rtl/svr_lane_share.sv",
+  "build/eco1/src/rtl/svr_lane_slicer.sv",
+  "build/eco1/src/rtl/svr_lane_table.sv",
+  "build/eco1/src/rtl/svr_lane_theta.sv",
+  "build/eco1/src/rtl/svr_means.sv",
+  "build/eco1/src/rtl/svr_prefix_adder.sv",
+  "build/eco1/src/rtl/svr_ram_256x128.sv",
+  "build/eco1/src/rtl/svr_ram_256x64.sv",
+  "build/eco1/src/rtl/svr_regfile.sv",
+  "build/eco1/src/rtl/svr_reset_sync.sv",
+  "build/eco1/src/rtl/svr_resets.sv",
+  "build/eco1/src/rtl/svr_steering.sv",
+  "build/eco1/src/rtl/svr_sync.sv",
+  "build/eco1/src/rtl/svr_timebase.sv",
+  "build/eco1/src/rtl/svr_tracker.sv"
  ],
  "inc": [],
  "clocks": [
@@ -61,12 +61,12 @@
  "bench": {
   "top": "svr_tb",
   "files": [
-   "tb/svr_tb_pkg.sv",
-   "tb/svr_tb.sv"
+   "build/eco1/src/tb/svr_tb_pkg.sv",
+   "build/eco1/src/tb/svr_tb.sv"
   ],
   "inc": [],
   "data": [
-   "tests/cases"
+   "build/eco1/src/tests/cases"
   ],
   "seconds": 15,
   "plusargs": [
@@ -74,19 +74,19 @@
    "+test=bridge",
    "+test=memories",
    "+test=resets +seed=1",
-   "+case=workload +cycles=10000",
-   "+case=smoke +cycles=2000",
-   "+case=track_axes +cycles=8000",
-   "+case=track_oblique +cycles=6000",
-   "+case=weak_carrier +cycles=6000",
-   "+case=gaps +cycles=10000",
-   "+case=reset_mid +cycles=8000",
-   "+case=saturation +cycles=6000"
+   "+case=workload +cycles=10000 +cases=build/eco1/src/tests/cases",
+   "+case=smoke +cycles=2000 +cases=build/eco1/src/tests/cases",
+   "+case=track_axes +cycles=8000 +cases=build/eco1/src/tests/cases",
+   "+case=track_oblique +cycles=6000 +cases=build/eco1/src/tests/cases",
+   "+case=weak_carrier +cycles=6000 +cases=build/eco1/src/tests/cases",
+   "+case=gaps +cycles=10000 +cases=build/eco1/src/tests/cases",
+   "+case=reset_mid +cycles=8000 +cases=build/eco1/src/tests/cases",
+   "+case=saturation +cycles=6000 +cases=build/eco1/src/tests/cases"
   ],
   "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
- "model": "model/svr_model.py",
+ "model": "build/eco1/src/model/svr_model.py",
  "macros": [
   "fakeram_256x128",
   "fakeram_256x64",
