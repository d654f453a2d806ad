// ============================================================================
// svr_bridge_core.sv  Core side of the register bridge
// ============================================================================

module svr_bridge_core (
    input  logic        clk,
    input  logic        reset,

    // Handshake with the register side
    input  logic        request,
    input  logic        access_we,
    input  logic [5:0]  access_page,
    output logic        acknowledge,
    output logic [31:0] core_rdata,

    // Register file
    output logic        write_enable,
    input  logic [31:0] register_data,

    // Memory reads
    output logic        history_read,
    input  logic        history_granted,
    input  logic [31:0] history_data,
    output logic        capture_read,
    input  logic        capture_granted,
    input  logic [31:0] capture_data
);

  logic request_seen;
  logic access;
  logic is_history;
  logic is_capture;
  logic memory_read;
  logic read_issued;
  logic done;

  // The request synchronizer, acknowledge and read data stay out of the core
  // reset, so an acknowledged transfer completes with its data.
  svr_sync request_sync (
      .clk   (clk),
      .reset (1'b0),
      .d     (request),
      .q     (request_seen)
  );

  // Access decode
  assign access      = request_seen && !acknowledge && !reset;
  assign is_history  = access_page == 6'b000100;
  assign is_capture  = access_page == 6'b001000;
  assign memory_read = !access_we && (is_history || is_capture);

  // Memory read, issued once the engine leaves the RAM free
  assign history_read = access && memory_read && is_history && !read_issued;
  assign capture_read = access && memory_read && is_capture && !read_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= history_granted | capture_granted;
    end
  end

  // A write takes effect in the edge that raises the acknowledge.
  assign done         = access && (!memory_read || read_issued);
  assign write_enable = done && access_we;

  // Acknowledge follows the synchronized request
  always_ff @(posedge clk) begin
    acknowledge <= request_seen & (acknowledge | done);
  end

  // Only a read loads the read data, so a write leaves the last read's.
  always_ff @(posedge clk) begin
    if (done && !access_we) begin
      if (!memory_read) begin
        core_rdata <= register_data;
      end else if (is_history) begin
        core_rdata <= history_data;
      end else begin
        core_rdata <= capture_data;
      end
    end
  end

endmodule
