// ============================================================================
// svr_frame.sv  Orthonormalization and carrier reciprocal per frame
// ============================================================================

module svr_frame (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [5:0]         frame_cycle,
    input  logic [107:0]       bus_matrix,
    input  logic [9:0]         bus_pm,
    input  logic [9:0]         bus_qm,
    output logic signed [19:0] ortho_step [9],
    output logic [11:0]        reciprocal
);

  // ==========================================================================
  // Operations on the shared multiplier
  // ==========================================================================

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ERROR,
    OP_ORTHO,
    OP_POWER,
    OP_SQUARE,
    OP_SCALE,
    OP_NEWTON,
    OP_RECIPROCAL
  } operation_t;

  typedef struct packed {
    operation_t op;
    logic [3:0] target;
    logic       first;
    logic       last;
  } control_t;

  localparam logic signed [16:0] RECIPROCAL_SCALE = 17'sd51811;
  localparam logic signed [20:0] NEWTON_THREE     = 21'sd98304;

  // ==========================================================================
  // Snapshot in frame cycle 0
  // ==========================================================================

  logic signed [11:0] snap_b [9];
  logic [9:0]         snap_pm;
  logic [9:0]         snap_qm;
  logic               snap_clk;

  svr_clock_gate snap_gate (
      .clk         (clk),
      .enable      (frame_cycle == 6'd0),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (snap_clk)
  );

  for (genvar entry = 0; entry < 9; entry++) begin : g_snap
    always_ff @(posedge snap_clk) begin
      snap_b[entry] <= bus_matrix[12 * entry +: 12];
    end
  end

  always_ff @(posedge snap_clk) begin
    snap_pm <= bus_pm;
    snap_qm <= bus_qm;
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // A product is consumed three edges after its issue, so each step of the
  // reciprocal issues four cycles after the one it depends on, and the last is
  // timed to land at the edge that ends cycle 63. The 45 matrix products fill
  // the other cycles from 2 and end in cycle 52.
  control_t     issue;
  logic [3:0]   group;
  logic [1:0]   term;
  logic         matrix_slot;
  logic         newton_slot;
  operation_t   newton_op;

  always_comb begin
    newton_slot = 1'b1;
    newton_op   = OP_NONE;
    case (frame_cycle)
      6'd1:         newton_op = OP_POWER;
      6'd5, 6'd17:  newton_op = OP_SQUARE;
      6'd9, 6'd21:  newton_op = OP_SCALE;
      6'd13, 6'd25: newton_op = OP_NEWTON;
      6'd60:        newton_op = OP_RECIPROCAL;
      default:      newton_slot = 1'b0;
    endcase
  end

  assign matrix_slot = (frame_cycle >= 6'd2) && !newton_slot && (group != 4'd15);

  // Matrix sequence: six E groups, then nine delta-O groups of three terms
  always_ff @(posedge clk) begin
    if (frame_cycle == 6'd0) begin
      group <= 4'd0;
      term  <= 2'd0;
    end else if (matrix_slot) begin
      if (term == 2'd2) begin
        group <= group + 4'd1;
        term  <= 2'd0;
      end else begin
        term <= term + 2'd1;
      end
    end
  end

  always_comb begin
    issue = '0;
    if (newton_slot) begin
      issue.op = newton_op;
    end else if (matrix_slot) begin
      if (group < 4'd6) begin
        issue.op     = OP_ERROR;
        issue.target = group;
      end else begin
        issue.op     = OP_ORTHO;
        issue.target = group - 4'd6;
      end
      issue.first = term == 2'd0;
      issue.last  = term == 2'd2;
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic signed [15:0] e_reg [6];
  logic [1:0]         row;
  logic [1:0]         column;
  logic [2:0]         e_index;
  logic signed [16:0] matrix_a;
  logic signed [19:0] matrix_b;
  logic signed [16:0] operand_a;
  logic signed [19:0] operand_b;
  logic [15:0]        y;
  logic [15:0]        mantissa;
  logic [16:0]        t;
  logic signed [19:0] v;

  // Rows of each E group, or row and column of each delta-O group
  always_comb begin
    case (group)
      4'd0:    {row, column} = {2'd0, 2'd0};
      4'd1:    {row, column} = {2'd0, 2'd1};
      4'd2:    {row, column} = {2'd0, 2'd2};
      4'd3:    {row, column} = {2'd1, 2'd1};
      4'd4:    {row, column} = {2'd1, 2'd2};
      4'd5:    {row, column} = {2'd2, 2'd2};
      4'd6:    {row, column} = {2'd0, 2'd0};
      4'd7:    {row, column} = {2'd0, 2'd1};
      4'd8:    {row, column} = {2'd0, 2'd2};
      4'd9:    {row, column} = {2'd1, 2'd0};
      4'd10:   {row, column} = {2'd1, 2'd1};
      4'd11:   {row, column} = {2'd1, 2'd2};
      4'd12:   {row, column} = {2'd2, 2'd0};
      4'd13:   {row, column} = {2'd2, 2'd1};
      default: {row, column} = {2'd2, 2'd2};
    endcase
  end

  // E is symmetric and stored as its upper triangle.
  always_comb begin
    case ({row, term})
      {2'd0, 2'd0}:               e_index = 3'd0;
      {2'd0, 2'd1}, {2'd1, 2'd0}: e_index = 3'd1;
      {2'd0, 2'd2}, {2'd2, 2'd0}: e_index = 3'd2;
      {2'd1, 2'd1}:               e_index = 3'd3;
      {2'd1, 2'd2}, {2'd2, 2'd1}: e_index = 3'd4;
      default:                    e_index = 3'd5;
    endcase
  end

  always_comb begin
    if (group < 4'd6) begin
      matrix_a = 17'(snap_b[3 * row + term]);
      matrix_b = 20'(snap_b[3 * column + term]);
    end else begin
      matrix_a = 17'(e_reg[e_index]);
      matrix_b = 20'(snap_b[3 * term + column]);
    end
  end

  always_comb begin
    case (issue.op)
      OP_POWER: begin
        operand_a = 17'(snap_pm);
        operand_b = 20'(snap_qm);
      end
      OP_SQUARE: begin
        operand_a = 17'(y);
        operand_b = 20'(y);
      end
      OP_SCALE: begin
        operand_a = 17'(mantissa);
        operand_b = 20'(t);
      end
      OP_NEWTON: begin
        operand_a = 17'(y);
        operand_b = v;
      end
      OP_RECIPROCAL: begin
        operand_a = RECIPROCAL_SCALE;
        operand_b = 20'(y);
      end
      default: begin
        operand_a = matrix_a;
        operand_b = matrix_b;
      end
    endcase
  end

  // ==========================================================================
  // Shared multiplier, registered at input and output
  // ==========================================================================

  // The product is formed in two stages, a carry-save tree of the Booth rows
  // of operand a first and then the final add.
  control_t           control_multiply;
  control_t           control_partial;
  control_t           control_product;
  logic signed [16:0] multiply_a;
  logic signed [19:0] multiply_b;
  logic [9:0][36:0]   partial_operand;
  logic [36:0]        tree_sum;
  logic [36:0]        tree_carry;
  logic [36:0]        partial_sum;
  logic [36:0]        partial_carry;
  logic signed [36:0] product;
  logic               operand_clk;
  logic               partial_clk;
  logic               product_clk;

  svr_clock_gate operand_gate (
      .clk         (clk),
      .enable      (issue.op != OP_NONE),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
  );

  svr_clock_gate partial_gate (
      .clk         (clk),
      .enable      (control_multiply.op != OP_NONE),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
  );

  svr_clock_gate product_gate (
      .clk         (clk),
      .enable      (control_partial.op != OP_NONE),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiply_a <= operand_a;
    multiply_b <= operand_b;
  end

  svr_lane_booth #(
      .MULTIPLICAND (20),
      .MULTIPLIER   (18),
      .WIDTH        (37)
  ) booth (
      .multiplicand (multiply_b),
      .multiplier   (18'(multiply_a)),
      .negate       (1'b0),
      .operand      (partial_operand)
  );

  svr_lane_csa #(
      .COUNT (10),
      .WIDTH (37)
  ) tree (
      .operand (partial_operand),
      .sum     (tree_sum),
      .carry   (tree_carry)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum   <= tree_sum;
    partial_carry <= tree_carry;
  end

  always_ff @(posedge product_clk) begin
    product <= partial_sum + partial_carry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_multiply.op <= OP_NONE;
      control_partial.op  <= OP_NONE;
      control_product.op  <= OP_NONE;
    end else begin
      control_multiply.op <= issue.op;
      control_partial.op  <= control_multiply.op;
      control_product.op  <= control_partial.op;
    end
  end

  always_ff @(posedge clk) begin
    control_multiply.target <= issue.target;
    control_multiply.first  <= issue.first;
    control_multiply.last   <= issue.last;
    control_partial.target  <= control_multiply.target;
    control_partial.first   <= control_multiply.first;
    control_partial.last    <= control_multiply.last;
    control_product.target  <= control_partial.target;
    control_product.first   <= control_partial.first;
    control_product.last    <= control_partial.last;
  end

  // ==========================================================================
  // Matrix accumulation
  // ==========================================================================

  logic signed [28:0] accumulator;
  logic signed [28:0] start_value;
  logic signed [28:0] base;
  logic signed [28:0] partial;
  logic               error_op;
  logic               ortho_op;
  logic               accumulate_clk;

  assign error_op = control_product.op == OP_ERROR;
  assign ortho_op = control_product.op == OP_ORTHO;

  // E starts from the identity, delta-O from half an LSB of the 2^9 rounding.
  always_comb begin
    if (error_op) begin
      case (control_product.target)
        4'd0, 4'd3, 4'd5: start_value = 29'sd1048576;
        default:          start_value = 29'sd0;
      endcase
    end else begin
      start_value = 29'sd256;
    end
  end

  assign base = control_product.first ? start_value : accumulator;

  // E subtracts the product as its inverse plus a carry-in.
  svr_prefix_adder #(
      .WIDTH (29)
  ) accumulate_adder (
      .a         (base),
      .b         (product[28:0] ^ {29{error_op}}),
      .carry_in  (error_op),
      .sum       (partial),
      .carry_out ()
  );

  svr_clock_gate accumulate_gate (
      .clk         (clk),
      .enable      ((error_op || ortho_op) && !control_product.last),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator <= partial;
  end

  // E registers, sat_16
  for (genvar entry = 0; entry < 6; entry++) begin : g_error
    logic               error_clk;
    logic signed [15:0] value;

    svr_clock_gate error_gate (
        .clk         (clk),
        .enable      (error_op && control_product.last && (control_product.target == 4'(entry))),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      if (partial[28] && !(&partial[27:15])) begin
        value <= 16'sh8000;
      end else if (!partial[28] && (|partial[27:15])) begin
        value <= 16'sh7FFF;
      end else begin
        value <= partial[15:0];
      end
    end

    assign e_reg[entry] = value;
  end

  // Delta-O registers, rounded by 2^9
  for (genvar entry = 0; entry < 9; entry++) begin : g_ortho
    logic               ortho_clk;
    logic signed [19:0] value;

    svr_clock_gate ortho_gate (
        .clk         (clk),
        .enable      (ortho_op && control_product.last && (control_product.target == 4'(entry))),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (ortho_clk)
    );

    always_ff @(posedge ortho_clk) begin
      value <= partial[28:9];
    end

    assign ortho_step[entry] = value;
  end

  // ==========================================================================
  // Carrier reciprocal
  // ==========================================================================

  logic [19:0]        power;
  logic [3:0]         power_k;
  logic [15:0]        power_scaled;
  logic [15:0]        seed;
  logic [3:0]         k;
  logic               power_valid;
  logic [16:0]        square_rounded;
  logic [18:0]        scale_rounded;
  logic signed [20:0] newton_rounded;
  logic [4:0]         reciprocal_shift;
  logic [17:0]        reciprocal_rounded;
  logic               power_op;
  logic               square_op;
  logic               scale_op;
  logic               newton_step_op;
  logic               reciprocal_op;
  logic               y_clk;
  logic               mantissa_clk;
  logic               t_clk;
  logic               v_clk;

  assign power_op       = control_product.op == OP_POWER;
  assign square_op      = control_product.op == OP_SQUARE;
  assign scale_op       = control_product.op == OP_SCALE;
  assign newton_step_op = control_product.op == OP_NEWTON;
  assign reciprocal_op  = control_product.op == OP_RECIPROCAL;

  // x = Pm * Qm, k = floor(log4 x), m = floor(x * 2^14 / 4^k)
  assign power = product[19:0];

  always_comb begin
    power_k = '0;
    for (int pair = 1; pair < 10; pair++) begin
      if (|power[2 * pair +: 2]) begin
        power_k = 4'(pair);
      end
    end
  end

  assign power_scaled = 16'({power, 14'd0} >> {power_k, 1'b0});

  // Newton seed near 1/sqrt(m) for each quarter of the mantissa's range
  always_comb begin
    case (power_scaled[15:12])
      4'd4:    seed = 16'd30942;
      4'd5:    seed = 16'd27974;
      4'd6:    seed = 16'd25724;
      4'd7:    seed = 16'd23944;
      4'd8:    seed = 16'd22488;
      4'd9:    seed = 16'd21270;
      4'd10:   seed = 16'd20231;
      4'd11:   seed = 16'd19330;
      4'd12:   seed = 16'd18540;
      4'd13:   seed = 16'd17840;
      4'd14:   seed = 16'd17213;
      default: seed = 16'd16648;
    endcase
  end

  // Newton steps: t = round(y * y / 2^15), v = 3 * 2^15 - round(m * t / 2^14),
  // y = usat_16(round(y * v / 2^16))
  assign square_rounded = 17'((product[31:0] + 32'd16384) >> 15);
  assign scale_rounded  = 19'((product[32:0] + 33'd8192) >> 14);
  assign newton_rounded = 21'((product + 37'sd32768) >>> 16);

  // r = usat_12(round(51811 * y / 2^(15 + k)))
  assign reciprocal_shift   = 5'd15 + 5'(k);
  assign reciprocal_rounded = 18'((product[32:0] + (33'd1 << (reciprocal_shift - 5'd1))) >> reciprocal_shift);

  // r holds when x = 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
      reciprocal  <= 12'd256;
    end else begin
      if (power_op) begin
        power_valid <= |power;
      end
      if (reciprocal_op && power_valid) begin
        reciprocal <= (|reciprocal_rounded[17:12]) ? 12'hFFF : reciprocal_rounded[11:0];
      end
    end
  end

  svr_clock_gate y_gate (
      .clk         (clk),
      .enable      (power_op | newton_step_op),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    if (power_op) begin
      y <= seed;
    end else if (newton_rounded < 0) begin
      y <= 16'd0;
    end else if (newton_rounded > 21'sd65535) begin
      y <= 16'hFFFF;
    end else begin
      y <= newton_rounded[15:0];
    end
  end

  svr_clock_gate mantissa_gate (
      .clk         (clk),
      .enable      (power_op),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    mantissa <= power_scaled;
    k        <= power_k;
  end

  svr_clock_gate t_gate (
      .clk         (clk),
      .enable      (square_op),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t <= square_rounded;
  end

  svr_clock_gate v_gate (
      .clk         (clk),
      .enable      (scale_op),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (v_clk)
  );

  always_ff @(posedge v_clk) begin
    v <= 20'(NEWTON_THREE - signed'({2'b0, scale_rounded}));
  end

endmodule
