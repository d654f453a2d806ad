// ============================================================================
// svr_steering.sv  Normalized steering steps and steering products
// ============================================================================

module svr_steering (
    input  logic               clk,
    input  logic signed [15:0] g2_sum,
    input  logic signed [15:0] g3_sum,
    input  logic [9:0]         pm,
    input  logic [9:0]         qm,
    input  logic [3:0]         tracker_gain,
    input  logic [107:0]       bus_matrix,
    output logic [35:0]        rotation_sum [9],
    output logic [35:0]        rotation_carry [9]
);

  function automatic logic [3:0] log2_floor(input logic [9:0] value);
    logic [3:0] position;
    position = '0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (value[bit_index]) begin
        position = 4'(bit_index);
      end
    end
    return position;
  endfunction

  // floor(log2 x) one-hot, with the logs of 0 and 1 in the lowest place
  function automatic logic [9:0] log2_hot(input logic [9:0] value);
    logic [9:0] hot;
    hot[0] = (value >> 1) == '0;
    for (int position = 1; position < 10; position++) begin
      hot[position] = value[position] && ((value >> (position + 1)) == '0);
    end
    return hot;
  endfunction

  // Bits of g below its sign bit that repeat the sign
  function automatic logic [3:0] headroom(input logic signed [15:0] gradient);
    logic [3:0] count;
    logic       done;
    count = '0;
    done  = 1'b0;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if (!done && (gradient[bit_index] == gradient[15])) begin
        count = count + 4'd1;
      end else begin
        done = 1'b1;
      end
    end
    return count;
  endfunction

  // sat_17(round(g * 2^sigma)) for each sigma from -6 to 16 in turn, and for
  // every sigma above 16 in the last place
  function automatic logic [23:0][16:0] scaled(input logic signed [15:0] gradient);
    logic [23:0][16:0]  value;
    logic [3:0]         room;
    logic signed [16:0] limit;
    room  = headroom(gradient);
    limit = gradient[15] ? -17'sd65536 : 17'sd65535;
    for (int amount = 1; amount <= 6; amount++) begin
      value[6 - amount] = 17'((17'(gradient) + (17'sd1 <<< (amount - 1))) >>> amount);
    end
    for (int amount = 0; amount <= 16; amount++) begin
      if ((gradient != 16'sd0) && (amount > int'(room) + 1)) begin
        value[6 + amount] = limit;
      end else begin
        value[6 + amount] = 17'(gradient) <<< amount;
      end
    end
    value[23] = (gradient != 16'sd0) ? limit : 17'sd0;
    return value;
  endfunction

  // ==========================================================================
  // C2 steering steps
  // ==========================================================================

  // sigma = 27 - e - k, from -6 to 27. The part 27 - k - floor(log2 Pm) comes
  // early, and the one-hot log of Qm, which comes last from the means, moves a
  // one-hot sigma that picks among candidates formed from g alone.
  logic [4:0]         offset;
  logic [9:0]         signal_log;
  logic [23:0]        select;
  logic [23:0][16:0]  candidate2;
  logic [23:0][16:0]  candidate3;
  logic signed [16:0] next_step2;
  logic signed [16:0] next_step3;
  logic signed [16:0] step2;
  logic signed [16:0] step3;

  assign offset = 5'd27 - 5'(log2_floor(pm)) - 5'(tracker_gain);

  assign signal_log = log2_hot(qm);

  always_comb begin
    select = '0;
    for (int position = 0; position < 10; position++) begin
      for (int index = 0; index < 23; index++) begin
        if (signal_log[position] && (int'(offset) == index - 6 + position)) begin
          select[index] = 1'b1;
        end
      end
      if (signal_log[position] && (int'(offset) >= 17 + position)) begin
        select[23] = 1'b1;
      end
    end
  end

  assign candidate2 = scaled(g2_sum);
  assign candidate3 = scaled(g3_sum);

  always_comb begin
    next_step2 = '0;
    next_step3 = '0;
    for (int index = 0; index < 24; index++) begin
      next_step2 = next_step2 | ({17{select[index]}} & candidate2[index]);
      next_step3 = next_step3 | ({17{select[index]}} & candidate3[index]);
    end
  end

  // The registers hold -phi, and the products take up the sign.
  always_ff @(posedge clk) begin
    step2 <= next_step2;
    step3 <= next_step3;
  end

  // ==========================================================================
  // C3 steering products
  // ==========================================================================

  // dR1 = -(step2 * m2 + step3 * m3), dR2 = step2 * m1 and dR3 = step3 * m1,
  // from radix-4 Booth digits of the coefficients. Each is left in carry-save
  // form, and the state update makes the final add.
  logic signed [11:0] m [9];

  for (genvar entry = 0; entry < 9; entry++) begin : g_entry
    assign m[entry] = bus_matrix[12 * entry +: 12];
  end

  for (genvar entry = 0; entry < 9; entry++) begin : g_product
    localparam int COLUMN = entry % 3;

    logic [35:0] sum;
    logic [35:0] carry;

    if (entry < 3) begin : g_row1
      logic [6:0][35:0]  second;
      logic [6:0][35:0]  third;
      logic [13:0][35:0] operand;

      svr_lane_booth #(
          .MULTIPLICAND (17),
          .MULTIPLIER   (12),
          .WIDTH        (36)
      ) second_product (
          .multiplicand (step2),
          .multiplier   (m[3 + COLUMN]),
          .negate       (1'b1),
          .operand      (second)
      );

      svr_lane_booth #(
          .MULTIPLICAND (17),
          .MULTIPLIER   (12),
          .WIDTH        (36)
      ) third_product (
          .multiplicand (step3),
          .multiplier   (m[6 + COLUMN]),
          .negate       (1'b1),
          .operand      (third)
      );

      assign operand = {third, second};

      svr_lane_csa #(
          .COUNT (14),
          .WIDTH (36)
      ) tree (
          .operand (operand),
          .sum     (sum),
          .carry   (carry)
      );
    end else begin : g_rows
      logic [6:0][35:0] operand;

      svr_lane_booth #(
          .MULTIPLICAND (17),
          .MULTIPLIER   (12),
          .WIDTH        (36)
      ) product (
          .multiplicand ((entry < 6) ? step2 : step3),
          .multiplier   (m[COLUMN]),
          .negate       (1'b0),
          .operand      (operand)
      );

      svr_lane_csa #(
          .COUNT (7),
          .WIDTH (36)
      ) tree (
          .operand (operand),
          .sum     (sum),
          .carry   (carry)
      );
    end

    always_ff @(posedge clk) begin
      rotation_sum[entry]   <= sum;
      rotation_carry[entry] <= carry;
    end
  end

endmodule
