// ============================================================================
// svr_capture.sv  Capture of one lane's Stokes words into two RAMs
// ============================================================================

module svr_capture #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Settings and start
    input  logic        capture_start,
    input  logic        start_sync_mark,
    input  logic [3:0]  start_lane,
    input  logic [3:0]  capture_lane,
    output logic        busy,
    output logic        done,

    // Selector for the coefficient buses
    output logic        select_west,
    output logic [3:0]  hop_west,
    output logic        select_east,
    output logic [3:0]  hop_east,

    // Capture fields of both halves' sums, {mark, valid, word}
    input  logic [33:0] field_west,
    input  logic [33:0] field_east,

    // Register reads
    input  logic        read_request,
    input  logic [9:0]  read_addr,
    output logic        read_granted,
    output logic [31:0] read_data
);

  localparam int          HALF      = LANES / 2;
  localparam logic [3:0]  WEST_LAST = 4'(HALF - 1);
  localparam logic [3:0]  EAST_HALF = 4'(HALF);
  localparam logic [4:0]  LANE_END  = 5'(LANES);

  // ==========================================================================
  // Selector
  // ==========================================================================

  logic lane_east;
  logic running;

  // The selector drops in the edge that ends the capture. A capture runs
  // only for a lane that the block has.
  assign lane_east   = capture_lane >= EAST_HALF;
  assign select_west = running && !lane_east;
  assign select_east = running && lane_east;
  assign hop_west    = WEST_LAST - capture_lane;
  assign hop_east    = capture_lane - EAST_HALF;

  // ==========================================================================
  // Start and settling
  // ==========================================================================

  // A START that names a lane the block lacks starts nothing. A START sets
  // the settling count to the new selector's round trip: C5 loads the
  // selector at edge U+1, the tile h hops out holds it from edge U+2+h and
  // loads its first word under it at edge U+3+h, which reaches C0 at edge
  // U+4+2h. Until then C0 may hold words of the previously selected tile,
  // or words that stood in the chain over a core reset, so the engine takes
  // nothing before edge U+5+2h.
  logic       start;
  logic       start_east;
  logic [3:0] start_hop;
  logic [4:0] settle;

  assign start      = capture_start && ({1'b0, start_lane} < LANE_END);
  assign start_east = start_lane >= EAST_HALF;
  assign start_hop  = start_east ? start_lane - EAST_HALF : WEST_LAST - start_lane;

  // ==========================================================================
  // Word counter
  // ==========================================================================

  logic [33:0] field;
  logic [31:0] word;
  logic        take;
  logic        armed;
  logic [9:0]  count;

  assign field = lane_east ? field_east : field_west;
  assign word  = field[31:0];

  // With SYNC_MARK, the first word taken is the first marked one.
  assign take    = busy && (settle == '0) && field[32] && (armed || field[33]);
  assign running = busy && !(take && (&count));

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (start) begin
      settle <= {start_hop, 1'b0} + 5'd4;
    end else if (settle != '0) begin
      settle <= settle - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      armed <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy  <= 1'b1;
      done  <= 1'b0;
      armed <= !start_sync_mark;
      count <= '0;
    end else if (take) begin
      armed <= 1'b1;
      count <= count + 10'd1;
      if (&count) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Word pairs
  // ==========================================================================

  logic [31:0] even_word;
  logic        pair_clk;
  logic        write;
  logic [1:0]  ram_write;
  logic [1:0]  ram_read;
  logic [63:0] ram_data [2];

  svr_clock_gate pair_gate (
      .clk         (clk),
      .enable      (take && !count[0]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    even_word <= word;
  end

  // Word w goes to RAM w[9], entry w[8:1], and the odd word completes the pair.
  assign write        = take && count[0];
  assign ram_write[0] = write && !count[9];
  assign ram_write[1] = write && count[9];
  assign read_granted = read_request && !ram_write[read_addr[9]];
  assign ram_read[0]  = read_granted && !read_addr[9];
  assign ram_read[1]  = read_granted && read_addr[9];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    svr_ram_256x64 ram (
        .rd_out  (ram_data[bank]),
        .addr_in (ram_write[bank] ? count[8:1] : read_addr[8:1]),
        .we_in   (ram_write[bank]),
        .wd_in   ({word, even_word}),
        .clk     (clk),
        .ce_in   (ram_write[bank] | ram_read[bank]),
        .reset   (reset),
        .scan_en (scan_en)
    );
  end

  assign read_data = ram_data[read_addr[9]][32 * read_addr[0] +: 32];

endmodule
