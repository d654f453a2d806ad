// ============================================================================
// svr_ram_256x128.sv  256x128 single-port SRAM with held read data
// ============================================================================

module svr_ram_256x128 (
    output logic [127:0]   rd_out,
    input  logic [7:0]     addr_in,
    input  logic           we_in,
    input  logic [127:0]   wd_in,
    input  logic           clk,
    input  logic           ce_in,
    input  logic           reset,
    input  logic           scan_en
);

  logic [127:0]   macro_data;
  logic           macro_clk;
  logic           read_done;
  logic [127:0]   held_data;

  // The macro sees an edge only in cycles that read or write it, since its
  // clock pin draws most of its power on idle edges.
  svr_clock_gate macro_gate (
      .clk         (clk),
      .enable      (ce_in),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
  );

  fakeram_256x128 macro (
      .rd_out  (macro_data),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (macro_clk),
      .ce_in   (ce_in)
  );

  // Read data hold
  always_ff @(posedge clk) begin
    read_done <= ce_in & !we_in;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      held_data <= macro_data;
    end
  end

  // The macro drives its data only in the cycle after a read.
  assign rd_out = read_done ? macro_data : held_data;

endmodule
