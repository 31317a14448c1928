// Tile scan shift testbench

`timescale 1ns / 1ps

module lbist_tile_scan_tb;

  localparam real PERIOD = 5.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic          core_clk = 1'b0;
  logic          core_rst_n;
  logic [1023:0] obs_in;
  logic          map_valid;
  logic [4:0]    map_index;
  logic [63:0]   map_data;
  logic          cmd_valid;
  logic [2:0]    cmd_op;
  logic [15:0]   cmd_arg;
  logic [15:0]   scan_in;
  logic          scan_en;
  logic          test_mode;
  logic [511:0]  cp_out;
  logic [127:0]  chan_out;
  logic          chan_se;
  logic          sig_valid;
  logic [15:0]   sig_data;
  logic [15:0]   scan_out;

  logic [15:0]   stimulus [MAX_CYCLES];

  lbist_tile dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .obs_in     (obs_in),
    .cp_out     (cp_out),
    .chan_out   (chan_out),
    .chan_se    (chan_se),
    .map_valid  (map_valid),
    .map_index  (map_index),
    .map_data   (map_data),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_arg    (cmd_arg),
    .sig_valid  (sig_valid),
    .sig_data   (sig_data),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // Drive random values on every functional input
  task automatic scramble_inputs();
    for (int part = 0; part < 32; part++) begin
      obs_in[32 * part +: 32] = $urandom;
    end
    {core_rst_n, map_valid, map_index, cmd_valid, cmd_op} = 11'($urandom);
    map_data = {$urandom, $urandom};
    cmd_arg = 16'($urandom);
  endtask

  initial begin
    string stimulus_file;
    string trace_file;
    int cycles;
    int seed;
    int trace;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +stimulus=, +trace= and +cycles= are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles out of range", cycles);
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN FAIL: cannot write %s", trace_file);
      $finish;
    end

    // Hold shift mode for the whole run
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    scramble_inputs();
    $display("scan: shifting %0d cycles at %0.1f ns", cycles, PERIOD);

    // Apply each bit after the falling edge and sample just before the rising edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      scan_in = stimulus[t];
      scramble_inputs();
      #(PERIOD / 2.0 - 0.5);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      if (t % 1000 == 999) begin
        $display("scan: %0d cycles", t + 1);
      end
    end
    $fclose(trace);
    $display("scan: trace written to %s", trace_file);
    $finish;
  end

endmodule
