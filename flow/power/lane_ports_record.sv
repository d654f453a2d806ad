// ============================================================================
// lane_ports_record.sv  Records chosen lanes' inputs in the top testbench
// ============================================================================

`timescale 1ns / 1ps

module lane_ports_record (
    input logic         clk_core,
    input logic         rst_core_n,
    input logic         word_valid,
    input logic         word_mark,
    input logic         scan_en,
    input logic [3:0]   scan_in,
    input logic [31:0]  rx_stokes,
    input logic [117:0] sum_in,
    input logic [150:0] coef_in,
    input logic [10:0]  phase_from_outer,
    input logic [10:0]  phase_from_inner
);

  // +record_lanes is a mask of lane numbers, lanes 0 and 7 by default
  logic [15:0] lanes;
  int          handle;
  int          lane;
  int          start;
  int          cycles;
  string       path;

  // Set here rather than at the declarations, whose order against this block is free
  initial begin
    lanes  = 16'h0081;
    handle = 0;
    lane   = -1;
    cycles = 0;
    void'($value$plusargs("record_lanes=%h", lanes));
    path = $sformatf("%m");
    for (start = 0; start + 7 < path.len(); start++) begin
      if (path.substr(start, start + 6) == "g_lane[") begin
        lane = path.substr(start + 7, path.len() - 1).atoi();
        break;
      end
    end
    if (lane >= 0 && lane < 16 && lanes[lane]) begin
      handle = $fopen($sformatf("lane_%0d_ports.hex", lane), "w");
    end
  end

  // Sampled at the rising edge, where the tile's flops sample them.
  // Under Verilator 5.046 a falling-edge process bound into svr_lane never
  // runs in this bench, although one at the rising edge does.
  always @(posedge clk_core) begin
    if (handle != 0) begin
      $fdisplay(handle, "%h", {rst_core_n, word_valid, word_mark, scan_en, scan_in, rx_stokes,
                               sum_in, coef_in, phase_from_outer, phase_from_inner});
      cycles++;
    end
  end

  final begin
    if (handle != 0) begin
      $fclose(handle);
      $display("RECORD lane %0d %0d cycles", lane, cycles);
    end
  end

endmodule

bind svr_lane lane_ports_record recorder (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .word_valid       (word_valid),
    .word_mark        (word_mark),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .rx_stokes        (rx_stokes),
    .sum_in           (sum_in),
    .coef_in          (coef_in),
    .phase_from_outer (phase_from_outer),
    .phase_from_inner (phase_from_inner)
);
