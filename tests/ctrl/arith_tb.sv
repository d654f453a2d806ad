// ============================================================================
// arith_tb.sv  Frame engine, steering and means against model vectors
// ============================================================================

`timescale 1ns / 1ps

module arith_tb;

  localparam int FRAMES      = 400;
  localparam int STEPS       = 2000;
  localparam int MEAN_CYCLES = 4000;

  logic clk   = 1'b0;
  logic reset = 1'b1;
  int   errors = 0;
  int   checks = 0;

  always #0.5 clk = !clk;

  task automatic expect_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %s: 0x%0h, expected 0x%0h", what, actual, expected);
      end
    end
  endtask

  // ==========================================================================
  // Frame engine
  // ==========================================================================

  logic [319:0]       frame_vector [FRAMES];
  logic [5:0]         frame_cycle = '0;
  logic [107:0]       frame_matrix = '0;
  logic [9:0]         frame_pm = '0;
  logic [9:0]         frame_qm = '0;
  logic signed [19:0] ortho_step [9];
  logic [11:0]        reciprocal;

  svr_frame frame (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .frame_cycle (frame_cycle),
      .bus_matrix  (frame_matrix),
      .bus_pm      (frame_pm),
      .bus_qm      (frame_qm),
      .ortho_step  (ortho_step),
      .reciprocal  (reciprocal)
  );

  task automatic test_frame();
    for (int index = 0; index <= FRAMES; index++) begin
      // Cycle 0 takes the snapshot; cycle 63 ends the frame.
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(negedge clk);
        if (cycle == 0 && index > 0) begin
          for (int entry = 0; entry < 9; entry++) begin
            expect_equal($sformatf("frame %0d delta-O %0d", index - 1, entry),
                         64'(ortho_step[entry]), 64'(signed'(frame_vector[index - 1][128 + 20 * entry +: 20])));
          end
          expect_equal($sformatf("frame %0d reciprocal", index - 1), 64'(reciprocal),
                       64'(frame_vector[index - 1][308 +: 12]));
        end
        frame_cycle = 6'(cycle);
        if (cycle == 0 && index < FRAMES) begin
          {frame_qm, frame_pm, frame_matrix} = frame_vector[index][127:0];
        end else begin
          frame_matrix = {$urandom, $urandom, $urandom, $urandom};
          frame_pm     = 10'($urandom);
          frame_qm     = 10'($urandom);
        end
      end
    end
  endtask

  // ==========================================================================
  // Steering
  // ==========================================================================

  logic [433:0]       steering_vector [STEPS];
  logic signed [15:0] g2_sum = '0;
  logic signed [15:0] g3_sum = '0;
  logic [9:0]         steer_pm = '0;
  logic [9:0]         steer_qm = '0;
  logic [3:0]         tracker_gain = '0;
  logic [107:0]       steer_matrix = '0;
  logic [35:0]        rotation_sum [9];
  logic [35:0]        rotation_carry [9];
  logic signed [29:0] rotation_step [9];

  // The module leaves each product in carry-save form.
  for (genvar entry = 0; entry < 9; entry++) begin : g_rotation
    assign rotation_step[entry] = 30'(rotation_sum[entry] + rotation_carry[entry]);
  end

  svr_steering steering (
      .clk            (clk),
      .g2_sum         (g2_sum),
      .g3_sum         (g3_sum),
      .pm             (steer_pm),
      .qm             (steer_qm),
      .tracker_gain   (tracker_gain),
      .bus_matrix     (steer_matrix),
      .rotation_sum   (rotation_sum),
      .rotation_carry (rotation_carry)
  );

  // The products of step n use step n's matrix one cycle after its gradients.
  task automatic test_steering();
    for (int step = 0; step < STEPS + 2; step++) begin
      @(negedge clk);
      if (step >= 2) begin
        for (int entry = 0; entry < 9; entry++) begin
          expect_equal($sformatf("steering step %0d product %0d", step - 2, entry),
                       64'(rotation_step[entry]), 64'(signed'(steering_vector[step - 2][164 + 30 * entry +: 30])));
        end
      end
      if (step < STEPS) begin
        {steer_qm, steer_pm, g3_sum, g2_sum} = steering_vector[step][51:0];
        tracker_gain = steering_vector[step][55:52];
      end
      if (step >= 1 && step <= STEPS) begin
        steer_matrix = steering_vector[step - 1][163:56];
      end
    end
  endtask

  // ==========================================================================
  // Means
  // ==========================================================================

  logic [144:0]       mean_vector [MEAN_CYCLES];
  logic [4:0]         lane_count = '0;
  logic [11:0]        s0_sum = '0;
  logic signed [15:0] p_sum = '0;
  logic signed [15:0] d_sum = '0;
  logic [2:0]         mean_shift = '0;
  logic [1:0]         flip_shift = '0;
  logic               hold = 1'b0;
  logic               flip = 1'b0;
  logic [9:0]         pm;
  logic [9:0]         qm;
  logic [2:0]         spread_high;
  int                 spread_high_count = 0;
  int                 spread_floor_count = 0;

  svr_means means (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .lane_count  ({3{lane_count}}),
      .s0_sum      (s0_sum),
      .p_sum       (p_sum),
      .d_sum       (d_sum),
      .mean_shift  (mean_shift),
      .flip_shift  (flip_shift),
      .hold        (hold),
      .flip        (flip),
      .pm          (pm),
      .qm          (qm),
      .spread_high (spread_high)
  );

  task automatic test_means();
    for (int cycle = 0; cycle <= MEAN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        expect_equal($sformatf("means cycle %0d Pm_x", cycle - 1), 64'(means.pm_x), 64'(mean_vector[cycle - 1][56 +: 22]));
        expect_equal($sformatf("means cycle %0d Zm_x", cycle - 1), 64'(means.zm_x), 64'(mean_vector[cycle - 1][78 +: 22]));
        expect_equal($sformatf("means cycle %0d Dm_x", cycle - 1), 64'(means.dm_x), 64'(signed'(mean_vector[cycle - 1][100 +: 24])));
        expect_equal($sformatf("means cycle %0d Pm", cycle - 1), 64'(pm), 64'(mean_vector[cycle - 1][124 +: 10]));
        expect_equal($sformatf("means cycle %0d Qm", cycle - 1), 64'(qm), 64'(mean_vector[cycle - 1][134 +: 10]));
        expect_equal($sformatf("means cycle %0d flip test", cycle - 1), 64'(spread_high), 64'({3{mean_vector[cycle - 1][144]}}));
        spread_high_count += int'(spread_high[0]);
        spread_floor_count += int'(means.dm_x == -24'sd8388608);
      end
      if (cycle < MEAN_CYCLES) begin
        {flip_shift, flip, hold, mean_shift, d_sum, p_sum, s0_sum, lane_count} = mean_vector[cycle][55:0];
      end
    end
    $display("flip test high in %0d cycles, Dm_x at its floor in %0d", spread_high_count, spread_floor_count);
    expect_equal("flip test seen high", 64'(spread_high_count > 100), 64'd1);
    expect_equal("Dm_x seen at its floor", 64'(spread_floor_count > 0), 64'd1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $readmemh("tests/cases/ctrl_arith/frame.hex", frame_vector);
    $readmemh("tests/cases/ctrl_arith/steering.hex", steering_vector);
    $readmemh("tests/cases/ctrl_arith/means.hex", mean_vector);
    repeat (3) @(negedge clk);
    reset = 1'b0;
    fork
      test_frame();
      test_steering();
      test_means();
    join
    $display("arithmetic: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
