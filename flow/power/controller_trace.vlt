// ============================================================================
// controller_trace.vlt  Trace scopes of the controller in the top testbench
// ============================================================================

`verilator_config

// Controller units only
tracing_off -scope "svr_tb"
tracing_on  -scope "svr_tb.dut"
tracing_off -scope "svr_tb.dut.g_lane*"

// The block's ports are the testbench's own variables once Verilator has
// inlined the block. Tracing them stops Verilator 5.046 with an internal
// error at the workload's fork (V3Localize.cpp: AstVarRef not under
// function), so the block's top scope is left out and each register is
// read under one of its names inside the units.
tracing_off -scope "svr_tb.dut" -levels 1
