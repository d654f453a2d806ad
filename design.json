{
 "top": "moosomin_svr",
 "files": [
  "rtl/moosomin_svr.sv",
  "rtl/svr_bridge_core.sv",
  "rtl/svr_bridge_reg.sv",
  "rtl/svr_broadcast.sv",
  "rtl/svr_capture.sv",
  "rtl/svr_clock_gate.sv",
  "rtl/svr_frame.sv",
  "rtl/svr_history.sv",
  "rtl/svr_lane.sv",
  "rtl/svr_lane_booth.sv",
  "rtl/svr_lane_bus_slice.sv",
  "rtl/svr_lane_coef.sv",
  "rtl/svr_lane_csa.sv",
  "rtl/svr_lane_derotation.sv",
  "rtl/svr_lane_field.sv",
  "rtl/svr_lane_phase.sv",
  "rtl/svr_lane_rotation.sv",
  "rtl/svr_lane_share.sv",
  "rtl/svr_lane_slicer.sv",
  "rtl/svr_lane_table.sv",
  "rtl/svr_lane_theta.sv",
  "rtl/svr_means.sv",
  "rtl/svr_prefix_adder.sv",
  "rtl/svr_ram_256x128.sv",
  "rtl/svr_ram_256x64.sv",
  "rtl/svr_regfile.sv",
  "rtl/svr_reset_sync.sv",
  "rtl/svr_resets.sv",
  "rtl/svr_steering.sv",
  "rtl/svr_sync.sv",
  "rtl/svr_timebase.sv",
  "rtl/svr_tracker.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_reg",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "svr_tb",
  "files": [
   "tb/svr_tb_pkg.sv",
   "tb/svr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "plusargs": [
   "+test=registers",
   "+test=bridge",
   "+test=memories",
   "+test=resets +seed=1",
   "+case=workload +cycles=10000",
   "+case=smoke +cycles=2000",
   "+case=track_axes +cycles=8000",
   "+case=track_oblique +cycles=6000",
   "+case=weak_carrier +cycles=6000",
   "+case=gaps +cycles=10000",
   "+case=reset_mid +cycles=8000",
   "+case=saturation +cycles=6000"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/svr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "svr_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/moosomin_svr_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_symbols_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}