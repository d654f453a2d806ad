// ============================================================================
// svr_history.sv  Coefficient history writer and its RAM port
// ============================================================================

module svr_history (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         history_enable,
    input  logic [9:0]   cycle,
    input  logic [107:0] bus_matrix,
    input  logic [11:0]  bus_reciprocal,
    output logic [7:0]   pointer,

    // Register reads
    input  logic         read_request,
    input  logic [9:0]   read_addr,
    output logic         read_granted,
    output logic [31:0]  read_data
);

  logic [15:0]  count;
  logic         write;
  logic [127:0] ram_data;

  // One entry each time the history counter wraps
  assign write = history_enable && (&cycle);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (write) begin
      count <= count + 16'd1;
    end
  end

  assign pointer = count[7:0];

  // The engine's write goes first, a register read takes the next free cycle.
  assign read_granted = read_request && !write;

  svr_ram_256x128 ram (
      .rd_out  (ram_data),
      .addr_in (write ? count[7:0] : read_addr[9:2]),
      .we_in   (write),
      .wd_in   ({count[15:8], bus_reciprocal, bus_matrix}),
      .clk     (clk),
      .ce_in   (write | read_granted),
      .reset   (reset),
      .scan_en (scan_en)
  );

  assign read_data = ram_data[32 * read_addr[1:0] +: 32];

endmodule
