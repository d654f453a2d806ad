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
    output logic signed [28:0] steer_product [12]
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

  // sat_17(round(g * 2^sigma)). Every candidate is formed from g alone, and
  // sigma, which comes late from the means, only selects among them.
  function automatic logic signed [16:0] scale(
      input logic signed [15:0] gradient,
      input logic signed [5:0]  sigma
  );
    logic [3:0]         room;
    logic               overflow;
    logic [4:0]         left;
    logic signed [16:0] shifted;
    logic signed [16:0] right [1:6];
    for (int amount = 1; amount <= 6; amount++) begin
      right[amount] = 17'((17'(gradient) + (17'sd1 <<< (amount - 1))) >>> amount);
    end
    room     = headroom(gradient);
    left     = (sigma > 6'sd17) ? 5'd17 : 5'(sigma);
    overflow = (gradient != 16'sd0) && ({1'b0, left} > {2'b0, room} + 6'd1);
    shifted  = 17'(gradient) <<< left;
    if (sigma < 6'sd0) begin
      return right[3'(-sigma)];
    end else if (overflow) begin
      return gradient[15] ? -17'sd65536 : 17'sd65535;
    end else begin
      return shifted;
    end
  endfunction

  // ==========================================================================
  // C2 steering steps
  // ==========================================================================

  logic [4:0]         power_log;
  logic signed [5:0]  sigma;
  logic signed [16:0] step2;
  logic signed [16:0] step3;

  // sigma = 27 - e - k, from -6 to 27
  assign power_log = 5'(log2_floor(pm)) + 5'(log2_floor(qm));
  assign sigma     = 6'sd27 - signed'({1'b0, power_log}) - signed'({2'b0, tracker_gain});

  // The registers hold -phi, and the state update takes up the sign.
  always_ff @(posedge clk) begin
    step2 <= scale(g2_sum, sigma);
    step3 <= scale(g3_sum, sigma);
  end

  // ==========================================================================
  // C3 steering products
  // ==========================================================================

  logic signed [11:0] m [9];

  for (genvar entry = 0; entry < 9; entry++) begin : g_entry
    assign m[entry] = bus_matrix[12 * entry +: 12];
  end

  // Row 1 against rows 2 and 3, then rows 2 and 3 against row 1
  for (genvar column = 0; column < 3; column++) begin : g_column
    always_ff @(posedge clk) begin
      steer_product[column]     <= 29'(step2) * 29'(m[3 + column]);
      steer_product[3 + column] <= 29'(step3) * 29'(m[6 + column]);
      steer_product[6 + column] <= 29'(step2) * 29'(m[column]);
      steer_product[9 + column] <= 29'(step3) * 29'(m[column]);
    end
  end

endmodule
