// ============================================================================
// svr_bridge_reg.sv  Register-port side of the register bridge
// ============================================================================

module svr_bridge_reg (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Register port
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Handshake with the core side
    output logic        request,
    output logic        access_we,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        acknowledge,
    input  logic [31:0] core_rdata,
    input  logic        core_reset_n
);

  localparam logic [15:0] BRIDGE_STATUS = 16'h8000;

  logic acknowledge_seen;
  logic core_running;
  logic releasing;
  logic status_access;
  logic core_access;
  logic core_done;
  logic read_done;
  logic access_clk;
  logic rdata_clk;

  // Crossings from clk_core
  svr_sync ack_sync (
      .clk   (clk),
      .reset (reset),
      .d     (acknowledge),
      .q     (acknowledge_seen)
  );

  // R itself crosses, so nothing stands in front of the first stage.
  svr_sync core_reset_sync (
      .clk   (clk),
      .reset (reset),
      .d     (core_reset_n),
      .q     (core_running)
  );

  // Transfer decode
  assign status_access = reg_req && !reg_ack && !request && (reg_addr == BRIDGE_STATUS);
  assign core_access   = reg_req && !reg_ack && !request && !releasing && (reg_addr != BRIDGE_STATUS);
  assign core_done     = request && acknowledge_seen;

  // Only a read loads reg_rdata: a write leaves the last read's data.
  assign read_done = (status_access && !reg_we) || (core_done && !access_we);

  // Four-phase handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      request   <= 1'b0;
      releasing <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      reg_ack <= status_access | core_done;
      if (core_access) begin
        request <= 1'b1;
      end else if (core_done) begin
        request <= 1'b0;
      end
      if (core_done) begin
        releasing <= 1'b1;
      end else if (!acknowledge_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  // Access held for the core side. The held access has no reset, and the core
  // side may still be finishing a dropped transfer with it, so the register
  // reset does not open this gate.
  svr_clock_gate access_gate (
      .clk         (clk),
      .enable      (core_access),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we    <= reg_we;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Read data, held until the next read. The register reset loads the core
  // side's last read data.
  svr_clock_gate rdata_gate (
      .clk         (clk),
      .enable      (read_done),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (status_access && !reset) begin
      reg_rdata <= {31'd0, !core_running};
    end else begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
