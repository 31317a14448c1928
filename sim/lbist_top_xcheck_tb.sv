// Four-state reset check of the top

module lbist_top_xcheck_tb;

  import lbist_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_GROUPS = 16'h000C;
  localparam logic [15:0] ADDR_SHIFT_LEN = 16'h0010;
  localparam logic [15:0] ADDR_SEED = 16'h0014;
  localparam logic [15:0] ADDR_TABLE = 16'h0400;
  localparam logic [15:0] ADDR_MAP = 16'h8000;
  localparam logic [15:0] ADDR_GOLD = 16'hC000;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0001 | (32'(COMPACT_WIDTH) << 8);
  localparam logic [31:0] IDCODE_VALUE = 32'h4C42_5401;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b0;

  always #0.4444 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #0.625 hclk = ~hclk;
  end

  always begin
    wait (tck_running);
    #10 tck = 1'b1;
    #10 tck = 1'b0;
  end

  // Ports, every input at a known value from time 0
  logic                              core_rst_n;
  logic                              hresetn;
  logic                              trst_n;
  logic                              tms = 1'b1;
  logic                              tdi = 1'b0;
  logic                              ahb_hsel = 1'b0;
  logic                              ahb_hwrite = 1'b0;
  logic [15:0]                       ahb_haddr = 16'h0;
  logic [1:0]                        ahb_htrans = 2'b00;
  logic [2:0]                        ahb_hsize = 3'b010;
  logic [2:0]                        ahb_hburst = 3'b000;
  logic [3:0]                        ahb_hprot = 4'b0011;
  logic [31:0]                       ahb_hwdata = 32'h0;
  logic [TILES-1:0][OBS_BITS-1:0]    obs = '0;
  logic                              ahb_hreadyout;
  logic                              ahb_hready;
  logic [31:0]                       ahb_hrdata;
  logic                              ahb_hresp;
  logic                              tdo;
  logic                              tdo_en;
  logic [TILES-1:0][CP_BITS-1:0]     cp;
  logic [TILES-1:0][CHANNELS-1:0]    chan;
  logic [TILES-1:0]                  se;
  logic [15:0]                       scan_out;

  // Return hreadyout as the interconnect would, held at a known level while it is unknown
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  lbist_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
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
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .scan_en           (1'b0),
    .test_mode         (1'b0)
  );

  // Reporting
  int    errors = 0;
  int    samples = 0;
  string first_error = "";

  task automatic note(input string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endtask

  string reported [32];
  int    reported_count = 0;

  // Count an unknown sample and print each signal's first one
  task automatic fail(input string name, input string where);
    logic seen;
    errors++;
    if (errors == 1) begin
      first_error = {name, where};
    end
    seen = 1'b0;
    for (int i = 0; i < reported_count; i++) begin
      if (reported[i] == name) begin
        seen = 1'b1;
      end
    end
    if (!seen && reported_count < 32) begin
      reported[reported_count] = name;
      reported_count++;
      $display("[%10.3f ns] UNKNOWN %s%s", $realtime, name, where);
    end
  endtask

  task automatic finish_run();
    if (errors == 0 && samples > 0) begin
      $display("XCHECK PASS: %0d samples, no control output unknown", samples);
    end else if (samples == 0) begin
      $display("XCHECK FAIL: no sample was checked");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // Return 1 if any bit is X or Z
  function automatic logic unknown(input logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  // Checked groups, switched on as each reset has acted
  logic tap_enable_on = 1'b0;
  logic tap_data_on = 1'b0;
  logic tap_in_reset = 1'b0;
  logic fabric_on = 1'b0;
  logic core_on = 1'b0;
  string phase = "power-on";

  task automatic sample_outputs();
    string where;
    where = {" (", phase, ")"};

    // Count a sample only when some group is checked
    if (tap_enable_on || fabric_on || core_on) begin
      samples++;
    end

    // TAP
    if (tap_enable_on && unknown(tdo_en)) begin
      fail("tdo_en", where);
    end
    if (tap_data_on && (tap_in_reset || tdo_en !== 1'b0) && unknown(tdo)) begin
      fail("tdo", where);
    end

    // AHB-Lite
    if (fabric_on) begin
      if (unknown(ahb_hreadyout)) fail("ahb_hreadyout", where);
      if (unknown(ahb_hresp)) fail("ahb_hresp", where);
      if (unknown(ahb_hrdata)) fail("ahb_hrdata", where);
    end

    // Cluster outputs and the core-side nets behind them
    if (core_on) begin
      for (int n = 0; n < TILES; n++) begin
        if (unknown(cp[n])) fail($sformatf("cluster%0d_cp_out", n), where);
        if (unknown(chan[n])) fail($sformatf("cluster%0d_chan_out", n), where);
        if (unknown(se[n])) fail($sformatf("cluster%0d_chan_se", n), where);
      end
      if (unknown(scan_out)) fail("scan_out", where);
      if (unknown(dut.tile_rst_n)) fail("tile core_rst_n from broadcast stage B", where);
      if (unknown(dut.tile_cmd_valid)) fail("tile cmd_valid from broadcast stage B", where);
      if (unknown(dut.tile_map_valid)) fail("tile map_valid from broadcast stage B", where);
      if (unknown(dut.tile_sig_valid)) fail("tile sig_valid", where);
      if (unknown(dut.sig_valid)) fail("readout sig_valid at the scheduler", where);
      if (unknown({dut.u_map_ram0.u_macro.ce_in, dut.u_map_ram0.u_macro.we_in,
                   dut.u_map_ram1.u_macro.ce_in, dut.u_map_ram1.u_macro.we_in,
                   dut.u_map_ram2.u_macro.ce_in, dut.u_map_ram2.u_macro.we_in,
                   dut.u_map_ram3.u_macro.ce_in, dut.u_map_ram3.u_macro.we_in,
                   dut.u_gold_ram0.u_macro.ce_in, dut.u_gold_ram0.u_macro.we_in,
                   dut.u_gold_ram1.u_macro.ce_in, dut.u_gold_ram1.u_macro.we_in})) begin
        fail("SRAM macro ce_in or we_in", where);
      end
      if (unknown(dut.status)) fail("scheduler status word", where);
      if (unknown({dut.mbist_busy, dut.mbist_done, dut.mbist_fail})) fail("MBIST busy, done or fail", where);
    end
  endtask

  // Sample shortly after every clock and reset edge
  always @(posedge core_clk or posedge hclk or negedge hclk or negedge tck or posedge tck
           or negedge trst_n or posedge trst_n or negedge hresetn or posedge hresetn
           or negedge core_rst_n or posedge core_rst_n) begin
    #0.05;
    sample_outputs();
  end

  // AHB-Lite master: drive after an edge, sample hreadyout at the falling edge before the next one
  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    waits = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(negedge hclk);
      waits++;
    end
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 1000) begin
      @(negedge hclk);
      waits++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= 1000) begin
      $display("XCHECK FAIL: AHB %s of 0x%04h never completed", write ? "write" : "read", addr);
      $finish;
    end
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(1'b1, addr, data, unused, error);
    if (error !== 1'b0) begin
      $display("XCHECK FAIL: AHB write to 0x%04h answered %b", addr, error);
      $finish;
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (error !== 1'b0) begin
      $display("XCHECK FAIL: AHB read of 0x%04h answered %b", addr, error);
      $finish;
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) begin
      $display("XCHECK FAIL: AHB read of 0x%04h gave %08h, expected %08h", addr, data, expected);
      $finish;
    end
  endtask

  // TAP: drive TMS and TDI at the falling edge, take TDO at the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_steps(input logic mode, input int count);
    logic unused;
    repeat (count) tap_step(mode, 1'b0, unused);
  endtask

  // Shift an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic out;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic tap_data(input int length, output logic [63:0] captured);
    logic out;
    captured = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, out);
      captured[i] = out;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // Power-on with every reset applied, unless a plusarg skips one
  string skip = "";

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Assert the resets at time 0 after the design's processes start, so the asynchronous TAP flag sees an edge
  initial begin
    core_rst_n <= 1'b0;
    hresetn <= 1'b0;
    trst_n <= 1'b0;
  end

  task automatic power_on();
    #0.01;
    if (skip == "core") core_rst_n = 1'b1;
    if (skip == "fabric") hresetn = 1'b1;
    if (skip == "tap") trst_n = 1'b1;
    if (skip != "") note({"fault: ", skip, " reset not applied"});

    // Check the TAP reset before any tck edge
    #2;
    tap_enable_on = 1'b1;
    phase = "trst_n low, tck stopped";
    note("trst_n low with tck stopped: tdo_en checked");

    // Check hreadyout from the first hclk edges of the fabric reset
    repeat (2) @(posedge hclk);
    fabric_on = 1'b1;
    phase = "resets low";

    // Run tck in reset, and check tdo there and afterwards only while tdo_en drives it out
    tck_running = 1'b1;
    repeat (3) @(negedge tck);
    tap_data_on = 1'b1;
    tap_in_reset = 1'b1;

    // Check the core side once the reset has crossed the synchronizer and both broadcast stages
    wait_core(16);
    core_on = 1'b1;
    note("every reset has acted: all control outputs checked from here on");
    wait_core(40);

    // Release hresetn on an hclk edge, trst_n with TMS high, then the core reset
    @(posedge hclk);
    hresetn <= 1'b1;
    #3.1;
    trst_n = 1'b1;
    tap_in_reset = 1'b0;
    @(posedge tck);
    #1.3;
    core_rst_n = 1'b1;
    phase = "after release";
    tap_steps(1'b0, 2);
    note("resets released");
  endtask

  // Short operations on each interface
  task automatic operations();
    logic [31:0] data;
    logic [63:0] captured;
    int polls;

    phase = "AHB access";
    expect_read(ADDR_ID, ID_VALUE);
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
    end while (data[7] && polls < 200);
    if (data[7]) begin
      $display("XCHECK FAIL: STATUS %08h still shows CORE_RESET", data);
      $finish;
    end
    ahb_write(ADDR_SEED, 32'h1234_5679);
    expect_read(ADDR_SEED, 32'h1234_5679);
    note($sformatf("AHB: ID, STATUS %08h and SEED through the crossing read back", data));

    phase = "TAP scan";
    tap_data(32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $display("XCHECK FAIL: IDCODE %08h", captured[31:0]);
      $finish;
    end
    tap_instruction(4'b0011);
    tap_data(8, captured);
    note($sformatf("TAP: IDCODE read, STATUS register %08b", captured[7:0]));

    // Load one group of 16 patterns, 8 cycles each, with arbitrary map and golden rows
    phase = "session setup";
    ahb_write(ADDR_SHIFT_LEN, 32'd6);
    ahb_write(ADDR_GROUPS, 32'd1);
    ahb_write(ADDR_TABLE, 32'h0001_0010);
    for (int row = 0; row < 3; row++) begin
      for (int macro = 0; macro < 4; macro++) begin
        for (int word = 0; word < 4; word++) begin
          ahb_write(ADDR_MAP + 16'(32'h1000 * macro + 16 * row + 4 * word),
                    32'h9E37_79B9 * (48 * row + 4 * macro + word + 1));
        end
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int macro = 0; macro < 2; macro++) begin
        for (int word = 0; word < 2; word++) begin
          ahb_write(ADDR_GOLD + 16'(32'h800 * macro + 8 * row + 4 * word), 32'h0F0F_0000 + 32'(8 * row + 2 * macro + word));
        end
      end
    end

    // Run it to the end and read STATUS
    phase = "LBIST session";
    ahb_write(ADDR_CTRL, 32'h0000_0001);
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
    end while (!(data[1] && !data[0]) && polls < 400);
    if (!(data[1] && !data[0])) begin
      $display("XCHECK FAIL: session did not end (STATUS %08h)", data);
      $finish;
    end
    note($sformatf("one-group session ended, STATUS %08h", data));
    phase = "after the session";
    wait_core(100);
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skip));
    power_on();
    wait_core(200);
    if (errors != 0) begin
      finish_run();
    end
    operations();
    finish_run();
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog at 20 us in phase %s", phase);
    $finish;
  end

endmodule
