// ============================================================================
// bridge_cone.sv  Register bridge, history and capture as in the block
// ============================================================================

// The four units carry their nets exactly as moosomin_svr connects them.
// Every net that another unit drives is a port, so it is free in the proof.
module bridge_cone (
    input  logic         clk_core,
    input  logic         clk_reg,
    input  logic         scan_en,

    // Resets of both domains
    input  logic         core_reset,
    input  logic         core_reset_n,
    input  logic         reg_reset,

    // Register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // Register file
    output logic         access_we,
    output logic [15:0]  access_addr,
    output logic [31:0]  access_wdata,
    output logic         write_enable,
    input  logic [31:0]  register_data,
    input  logic         history_enable,
    input  logic [3:0]   capture_lane,
    input  logic         capture_start,
    output logic [7:0]   history_pointer,
    output logic         capture_busy,
    output logic         capture_done,

    // Time base and tracker
    input  logic [9:0]   cycle,
    input  logic [107:0] bus_matrix,
    input  logic [11:0]  bus_reciprocal,
    input  logic [33:0]  field_west,
    input  logic [33:0]  field_east,
    output logic         select_west,
    output logic [3:0]   hop_west,
    output logic         select_east,
    output logic [3:0]   hop_east
);

  logic        request;
  logic        acknowledge;
  logic [31:0] core_rdata;
  logic        history_read;
  logic        history_granted;
  logic [31:0] history_data;
  logic        capture_read;
  logic        capture_granted;
  logic [31:0] capture_data;

  svr_bridge_reg bridge_reg (
      .clk          (clk_reg),
      .reset        (reg_reset),
      .scan_en      (scan_en),
      .reg_req      (reg_req),
      .reg_we       (reg_we),
      .reg_addr     (reg_addr),
      .reg_wdata    (reg_wdata),
      .reg_ack      (reg_ack),
      .reg_rdata    (reg_rdata),
      .request      (request),
      .access_we    (access_we),
      .access_addr  (access_addr),
      .access_wdata (access_wdata),
      .acknowledge  (acknowledge),
      .core_rdata   (core_rdata),
      .core_reset_n (core_reset_n)
  );

  svr_bridge_core bridge_core (
      .clk             (clk_core),
      .reset           (core_reset),
      .request         (request),
      .access_we       (access_we),
      .access_page     (access_addr[15:10]),
      .acknowledge     (acknowledge),
      .core_rdata      (core_rdata),
      .write_enable    (write_enable),
      .register_data   (register_data),
      .history_read    (history_read),
      .history_granted (history_granted),
      .history_data    (history_data),
      .capture_read    (capture_read),
      .capture_granted (capture_granted),
      .capture_data    (capture_data)
  );

  svr_history history (
      .clk            (clk_core),
      .reset          (core_reset),
      .history_enable (history_enable),
      .cycle          (cycle),
      .bus_matrix     (bus_matrix),
      .bus_reciprocal (bus_reciprocal),
      .pointer        (history_pointer),
      .read_request   (history_read),
      .read_addr      (access_addr[9:0]),
      .read_granted   (history_granted),
      .read_data      (history_data)
  );

  svr_capture #(
      .LANES (16)
  ) capture (
      .clk             (clk_core),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .capture_start   (capture_start),
      .start_sync_mark (access_wdata[4]),
      .start_lane      (access_wdata[3:0]),
      .capture_lane    (capture_lane),
      .busy            (capture_busy),
      .done            (capture_done),
      .select_west     (select_west),
      .hop_west        (hop_west),
      .select_east     (select_east),
      .hop_east        (hop_east),
      .field_west      (field_west),
      .field_east      (field_east),
      .read_request    (capture_read),
      .read_addr       (access_addr[9:0]),
      .read_granted    (capture_granted),
      .read_data       (capture_data)
  );

endmodule
