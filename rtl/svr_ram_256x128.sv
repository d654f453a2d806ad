// ============================================================================
// svr_ram_256x128.sv  256x128 single-port SRAM with held read data
// ============================================================================

module svr_ram_256x128 (
    output logic [127:0]   rd_out,
    input  logic [7:0]     addr_in,
    input  logic           we_in,
    input  logic [127:0]   wd_in,
    input  logic           clk,
    input  logic           ce_in
);

  logic [127:0]   macro_data;
  logic           read_done;
  logic [127:0]   held_data;

  fakeram_256x128 macro (
      .rd_out  (macro_data),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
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
