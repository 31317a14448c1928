// Top scan shift testbench

`timescale 1ns / 1ps

module lbist_top_scan_tb;

  localparam real PERIOD = 5.0;
  localparam int MAX_CYCLES = 1 << 16;

  // The hclk and tck ports keep their own clocks to show that test mode ignores them
  logic          core_clk = 1'b0;
  logic          hclk = 1'b0;
  logic          tck = 1'b0;
  logic          core_rst_n;
  logic          hresetn;
  logic          ahb_hsel;
  logic          ahb_hwrite;
  logic          ahb_hready;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          trst_n;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          tdo_en;
  logic [1023:0] obs [8];
  logic [511:0]  cp [8];
  logic [127:0]  chan [8];
  logic          se [8];
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;
  logic          scan_en;
  logic          test_mode;

  logic [15:0]   stimulus [MAX_CYCLES];

  lbist_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .cluster0_obs_in   (obs[0]),
    .cluster0_cp_out   (cp[0]),
    .cluster0_chan_out (chan[0]),
    .cluster0_chan_se  (se[0]),
    .cluster1_obs_in   (obs[1]),
    .cluster1_cp_out   (cp[1]),
    .cluster1_chan_out (chan[1]),
    .cluster1_chan_se  (se[1]),
    .cluster2_obs_in   (obs[2]),
    .cluster2_cp_out   (cp[2]),
    .cluster2_chan_out (chan[2]),
    .cluster2_chan_se  (se[2]),
    .cluster3_obs_in   (obs[3]),
    .cluster3_cp_out   (cp[3]),
    .cluster3_chan_out (chan[3]),
    .cluster3_chan_se  (se[3]),
    .cluster4_obs_in   (obs[4]),
    .cluster4_cp_out   (cp[4]),
    .cluster4_chan_out (chan[4]),
    .cluster4_chan_se  (se[4]),
    .cluster5_obs_in   (obs[5]),
    .cluster5_cp_out   (cp[5]),
    .cluster5_chan_out (chan[5]),
    .cluster5_chan_se  (se[5]),
    .cluster6_obs_in   (obs[6]),
    .cluster6_cp_out   (cp[6]),
    .cluster6_chan_out (chan[6]),
    .cluster6_chan_se  (se[6]),
    .cluster7_obs_in   (obs[7]),
    .cluster7_cp_out   (cp[7]),
    .cluster7_chan_out (chan[7]),
    .cluster7_chan_se  (se[7]),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #0.625 hclk = ~hclk;
  end

  initial begin
    #3.7;
    forever #10.0 tck = ~tck;
  end

  // Drive random values on every functional input
  task automatic scramble_inputs();
    for (int c = 0; c < 8; c++) begin
      for (int part = 0; part < 32; part++) begin
        obs[c][32 * part +: 32] = $urandom;
      end
    end
    {core_rst_n, hresetn, trst_n, tms, tdi, ahb_hsel, ahb_hwrite, ahb_hready} = 8'($urandom);
    {ahb_haddr, ahb_htrans, ahb_hsize, ahb_hburst, ahb_hprot} = 28'($urandom);
    ahb_hwdata = $urandom;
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
