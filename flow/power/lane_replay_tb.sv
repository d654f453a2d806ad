// ============================================================================
// lane_replay_tb.sv  Replays recorded lane inputs into a tile netlist
// ============================================================================

`timescale 1ns / 1ps

module lane_replay_tb;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         word_valid;
  logic         word_mark;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [31:0]  rx_stokes;
  logic [117:0] sum_in;
  logic [150:0] coef_in;
  logic [10:0]  phase_from_outer;
  logic [10:0]  phase_from_inner;
  logic [15:0]  dec_data;
  logic [150:0] coef_out;
  logic [10:0]  phase_to_outer;
  logic [117:0] sum_out;
  logic [10:0]  phase_to_inner;
  logic [3:0]   scan_out;

  svr_lane dut (
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .word_valid       (word_valid),
      .word_mark        (word_mark),
      .scan_en          (scan_en),
      .rx_stokes        (rx_stokes),
      .dec_data         (dec_data),
      .sum_in           (sum_in),
      .coef_out         (coef_out),
      .phase_from_outer (phase_from_outer),
      .phase_to_outer   (phase_to_outer),
      .scan_in          (scan_in),
      .sum_out          (sum_out),
      .coef_in          (coef_in),
      .phase_from_inner (phase_from_inner),
      .phase_to_inner   (phase_to_inner),
      .scan_out         (scan_out)
  );

  // Clock as in the top testbench, first rising edge at 1 ns
  initial begin
    #1.0;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  // Recorded inputs
  // Each line holds what the tile's flops sampled at one rising edge of the
  // top testbench. The next line is applied right after that edge, as in the
  // top testbench: inputs from neighbour and controller registers change with
  // the edge itself and the Stokes samples 0.1 ns later. Applying them at
  // the falling edge instead would toggle the logic that mixes them with the
  // tile's own registers twice a cycle.
  logic [330:0] word;
  logic [7:0]   control;
  logic [31:0]  stokes;
  logic [290:0] neighbours;
  string        ports_file;
  string        dump_file;
  int           handle;
  int           cycles = 0;

  initial begin
    if (!$value$plusargs("ports=%s", ports_file)) $fatal(1, "no +ports file");
    if (!$value$plusargs("vcd=%s", dump_file)) $fatal(1, "no +vcd file");
    handle = $fopen(ports_file, "r");
    if (handle == 0) $fatal(1, "cannot open %s", ports_file);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    if ($fscanf(handle, "%h\n", word) != 1) $fatal(1, "%s is empty", ports_file);
    {rst_core_n, word_valid, word_mark, scan_en, scan_in, rx_stokes,
     sum_in, coef_in, phase_from_outer, phase_from_inner} = word;
    forever begin
      @(posedge clk_core);
      if ($fscanf(handle, "%h\n", word) != 1) break;
      {control, stokes, neighbours} = word;
      {rst_core_n, word_valid, word_mark, scan_en, scan_in} <= control;
      {sum_in, coef_in, phase_from_outer, phase_from_inner} <= neighbours;
      #0.1;
      rx_stokes = stokes;
      cycles++;
    end
    $display("REPLAY %s %0d cycles", ports_file, cycles);
    $finish;
  end

endmodule
