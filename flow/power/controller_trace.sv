// ============================================================================
// controller_trace.sv  Controller VCD from the top testbench
// ============================================================================

`timescale 1ns / 1ps

module controller_trace;

  string path;

  // Which scopes reach the file is set at build time in controller_trace.vlt.
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end

endmodule

bind moosomin_svr controller_trace trace ();
