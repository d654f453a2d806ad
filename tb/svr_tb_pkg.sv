// ============================================================================
// svr_tb_pkg.sv  Register map and reference decisions for the testbench
// ============================================================================

package svr_tb_pkg;

  localparam int LANES = 16;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDRESS_GAINS         = 16'h0002;
  localparam logic [15:0] ADDRESS_QUADRANT      = 16'h0003;
  localparam logic [15:0] ADDRESS_CAPTURE       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0005;
  localparam logic [15:0] ADDRESS_COEF          = 16'h0010;
  localparam logic [15:0] ADDRESS_RECIPROCAL    = 16'h0019;
  localparam logic [15:0] ADDRESS_MEANS         = 16'h001A;
  localparam logic [15:0] ADDRESS_HISTORY       = 16'h1000;
  localparam logic [15:0] ADDRESS_CAPTURE_DATA  = 16'h2000;
  localparam logic [15:0] ADDRESS_BRIDGE_STATUS = 16'h8000;

  localparam logic [31:0] RESET_ID          = 32'h5356_0010;
  localparam logic [31:0] RESET_CONTROL     = 32'h0000_0007;
  localparam logic [31:0] RESET_GAINS       = 32'h0000_3367;
  localparam logic [31:0] RESET_QUADRANT    = 32'h0000_0000;
  localparam logic [31:0] RESET_CAPTURE     = 32'h0000_0000;
  localparam logic [31:0] RESET_STATUS      = 32'h0000_0000;
  localparam logic [31:0] RESET_RECIPROCAL  = 32'h0000_0100;
  localparam logic [31:0] RESET_MEANS       = 32'h0000_0000;
  localparam logic [31:0] COEF_ONE          = 32'h0000_0400;

  localparam logic [31:0] MASK_CONTROL      = 32'h0000_000F;
  localparam logic [31:0] MASK_GAINS        = 32'h0000_377F;
  localparam logic [31:0] MASK_QUADRANT     = 32'h0000_000F;
  localparam logic [31:0] MASK_CAPTURE      = 32'h0000_001F;

  localparam logic [31:0] CONTROL_TRACK     = 32'h0000_0001;
  localparam logic [31:0] CONTROL_PHASE     = 32'h0000_0002;
  localparam logic [31:0] CONTROL_HISTORY   = 32'h0000_0004;
  localparam logic [31:0] CONTROL_DECISION  = 32'h0000_0008;

  localparam logic [31:0] CAPTURE_SYNC_MARK = 32'h0000_0010;
  localparam logic [31:0] CAPTURE_START     = 32'h0000_0100;
  localparam logic [31:0] CAPTURE_BUSY      = 32'h0001_0000;
  localparam logic [31:0] CAPTURE_DONE      = 32'h0002_0000;

  // Identity reads 1.0 on the diagonal of COEF_11 to COEF_33
  function automatic logic [31:0] coef_reset(input int index);
    return (index % 4 == 0) ? COEF_ONE : 32'h0;
  endfunction

  // ==========================================================================
  // Reference decision
  // ==========================================================================

  function automatic int round_shift(input int value, input int shift);
    return (value + (1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate(input int value, input int bits);
    int high;
    int low;
    high = (1 <<< (bits - 1)) - 1;
    low  = -(1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic logic [1:0] gray_level(input int value);
    if (value < -128) return 2'b00;
    if (value < 0) return 2'b01;
    if (value < 128) return 2'b11;
    return 2'b10;
  endfunction

  // The data path at its reset state: M = I, r = 256 and theta = 0, so
  // I = 2*S2 and Q = -2*S3, turned by the half's quadrant offset.
  function automatic logic [15:0] decision_reference(input logic [31:0] word, input logic [1:0] quadrant);
    int s2;
    int s3;
    int in_phase;
    int quadrature;
    int z_in_phase;
    int z_quadrature;
    logic [5:0] soft_in_phase;
    logic [5:0] soft_quadrature;

    s2         = int'($signed(word[23:16]));
    s3         = int'($signed(word[31:24]));
    in_phase   = saturate(round_shift(2 * s2 * 256, 8), 10);
    quadrature = saturate(round_shift(-(2 * s3 * 256), 8), 10);

    case (quadrant)
      2'd0: begin z_in_phase = in_phase;    z_quadrature = quadrature;  end
      2'd1: begin z_in_phase = quadrature;  z_quadrature = -in_phase;   end
      2'd2: begin z_in_phase = -in_phase;   z_quadrature = -quadrature; end
      default: begin z_in_phase = -quadrature; z_quadrature = in_phase; end
    endcase
    z_in_phase   = saturate(z_in_phase, 10);
    z_quadrature = saturate(z_quadrature, 10);

    soft_in_phase   = 6'(saturate(round_shift(z_in_phase, 4), 6));
    soft_quadrature = 6'(saturate(round_shift(z_quadrature, 4), 6));
    return {soft_quadrature, soft_in_phase, gray_level(z_quadrature), gray_level(z_in_phase)};
  endfunction

  // ==========================================================================
  // Stimulus words
  // ==========================================================================

  // S1 >= S0 keeps 2*Zm - Pm at or below zero, so Qm stays 0 and r stays 256
  function automatic logic [31:0] word_simple(input logic [15:0] field);
    logic [7:0] s0;
    logic [7:0] s1;
    s0 = 8'($urandom_range(0, 127));
    s1 = 8'($urandom_range(int'(s0), 127));
    return {field, s1, s0};
  endfunction

  // A word on the 16QAM lattice with S0 = S1 = 0 gives no phase error and
  // adds zero to every tracking sum.
  function automatic logic [31:0] word_constellation();
    int level_in_phase;
    int level_quadrature;
    logic [7:0] s2;
    logic [7:0] s3;
    level_in_phase   = 2 * $urandom_range(0, 3) - 3;
    level_quadrature = 2 * $urandom_range(0, 3) - 3;
    s2 = 8'(32 * level_in_phase);
    s3 = 8'(-32 * level_quadrature);
    return {s3, s2, 8'h00, 8'h00};
  endfunction

  // Distinct 16-bit field per lane and cycle over 4,096 cycles
  function automatic logic [15:0] word_tag(input int cycle, input int lane);
    logic [15:0] value;
    value = 16'((cycle * LANES + lane) * 40503);
    value = value ^ (value >> 7);
    return value;
  endfunction

endpackage
