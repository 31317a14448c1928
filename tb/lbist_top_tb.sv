// LBIST top testbench

module lbist_top_tb;

  import lbist_pkg::*;
  import lbist_top_bench_pkg::*;

  localparam int W = COMPACT_WIDTH;
  localparam int L = CLUSTER_LATENCY;
  localparam int GOLD_CHUNKS = (W + 63) / 64;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_GROUPS = 16'h000C;
  localparam logic [15:0] ADDR_SHIFT_LEN = 16'h0010;
  localparam logic [15:0] ADDR_SEED = 16'h0014;
  localparam logic [15:0] ADDR_MBIST_LOG = 16'h0020;
  localparam logic [15:0] ADDR_TABLE = 16'h0400;
  localparam logic [15:0] ADDR_MAP = 16'h8000;
  localparam logic [15:0] ADDR_GOLD = 16'hC000;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0001 | (32'(W) << 8);
  localparam logic [31:0] IDCODE_VALUE = 32'h4C42_5401;

  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_WITH_MBIST = 32'h0000_0002;
  localparam logic [31:0] CTRL_MBIST_START = 32'h0000_0100;

  // STATUS register bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int PASS = 2;
  localparam int REFUSED = 3;
  localparam int MBIST_BUSY = 4;
  localparam int MBIST_DONE = 5;
  localparam int MBIST_FAIL = 6;
  localparam int CORE_RESET = 7;
  localparam int MAP_ERROR = 23;

  // TAP instructions and STATUS data register bits
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_REG_ACCESS = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int TAP_CORE_RESET = 0;
  localparam int TAP_BUSY = 1;
  localparam int TAP_DONE = 2;
  localparam int TAP_PASS = 3;
  localparam int TAP_MBIST_DONE = 5;
  localparam int TAP_MBIST_FAIL = 6;

  // Clocks and resets
  real  core_period = 0.8888;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #0.625 hclk = ~hclk;
  end

  // Ports
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic [15:0] scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  logic [OBS_BITS-1:0] obs [TILES];
  logic [CP_BITS-1:0]  cp [TILES];
  logic [CHANNELS-1:0] chan [TILES];
  logic                se [TILES];

  initial begin
    for (int c = 0; c < TILES; c++) begin
      obs[c] <= '0;
    end
  end

  lbist_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hreadyout),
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
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  lbist_top_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .hwrite    (ahb_hwrite),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  lbist_top_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // Model case files

  logic [31:0]         case_params [3];
  logic [17:0]         case_table [MAX_GROUPS];
  logic [63:0]         case_beats [MAX_GROUPS * MAP_BEATS];
  logic [OBS_BITS-1:0] case_unknown [MAX_GROUPS];
  logic [W-1:0]        case_signatures [MAX_GROUPS];
  logic [31:0]         case_lengths [MAX_GROUPS];
  logic [127:0]        map_image [4 * 256];
  logic [63:0]         gold_image [2 * 256];
  logic [15:0]         mbist_expected [6];

  int                  case_groups = 0;
  int                  case_shift_len = 1;
  logic [31:0]         case_seed = 32'h1;
  int                  group_length [MAX_GROUPS];
  logic [CP_BITS-1:0]  group_enables [MAX_GROUPS];
  logic [OBS_BITS-1:0] group_masks [MAX_GROUPS];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/top_", name, "/"};
    for (int g = 0; g < MAX_GROUPS; g++) begin
      case_table[g] = '0;
      case_unknown[g] = '0;
      case_signatures[g] = '0;
      case_lengths[g] = '0;
    end
    for (int i = 0; i < MAX_GROUPS * MAP_BEATS; i++) begin
      case_beats[i] = '0;
    end
    case_params[2] = '0;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "table.hex"}, case_table);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "unknown.hex"}, case_unknown);
    $readmemh({folder, "signatures.hex"}, case_signatures);
    $readmemh({folder, "lengths.hex"}, case_lengths);
    for (int m = 0; m < 4; m++) begin
      $readmemh({folder, $sformatf("map_ram%0d.hex", m)}, map_image, 256 * m, 256 * m + 255);
    end
    for (int m = 0; m < 2; m++) begin
      $readmemh({folder, $sformatf("gold_ram%0d.hex", m)}, gold_image, 256 * m, 256 * m + 255);
    end
    case_seed = case_params[0];
    case_shift_len = int'(case_params[1]);
    case_groups = int'(case_params[2]);
    if (case_groups < 1 || case_groups > MAX_GROUPS) begin
      fail($sformatf("case %s: group count %0d unreadable", name, case_groups));
      finish_run();
    end

    // Unpack groups and cross-check the files
    for (int g = 0; g < case_groups; g++) begin
      group_length[g] = int'(case_table[g][15:0]) * (case_shift_len + int'(case_table[g][17:16]) + 1);
      for (int b = 0; b < MAP_CP_BEATS; b++) begin
        group_enables[g][64 * b +: 64] = case_beats[MAP_BEATS * g + b];
      end
      for (int b = 0; b < MAP_BEATS - MAP_CP_BEATS; b++) begin
        group_masks[g][64 * b +: 64] = case_beats[MAP_BEATS * g + MAP_CP_BEATS + b];
      end
      if (group_length[g] != int'(case_lengths[g])) begin
        fail($sformatf("case %s group %0d: length %0d in lengths.hex, %0d from table.hex", name, g,
                       case_lengths[g], group_length[g]));
      end
      for (int r = 0; r < 3; r++) begin
        for (int m = 0; m < 4; m++) begin
          if (map_image[256 * m + 3 * g + r] !== {case_beats[MAP_BEATS * g + 2 * (4 * r + m) + 1],
                                                  case_beats[MAP_BEATS * g + 2 * (4 * r + m)]}) begin
            fail($sformatf("case %s group %0d: map macro %0d row %0d differs from its beats", name, g, m, 3 * g + r));
          end
        end
      end
      for (int chunk = 0; chunk < GOLD_CHUNKS; chunk++) begin
        logic [255:0] entry;
        entry = 256'(case_signatures[g]);
        if (gold_image[256 * (chunk % 2) + 2 * g + chunk / 2] !== entry[64 * chunk +: 64]) begin
          fail($sformatf("case %s group %0d: golden chunk %0d differs from signatures.hex", name, g, chunk));
        end
      end
      if ((case_unknown[g] & ~group_masks[g]) != '0) begin
        fail($sformatf("case %s group %0d: unknown bits left unmasked", name, g));
      end
    end
    note($sformatf("case %s: %0d groups, seed %08h, shift length %0d", name, case_groups, case_seed, case_shift_len));
  endtask

  task automatic load_mbist_log(input string name);
    for (int m = 0; m < 6; m++) begin
      mbist_expected[m] = 16'hFFFF;
    end
    $readmemh({"tests/cases/top_", name, "/mbist_log.hex"}, mbist_expected);
    for (int m = 0; m < 6; m++) begin
      if (mbist_expected[m] === 16'hFFFF) begin
        fail($sformatf("mbist_log.hex of %s unreadable at macro %0d", name, m));
        finish_run();
      end
    end
  endtask

  // Cluster side

  typedef enum logic [1:0] {FREE, QUIET, ARMED, RUNNING} check_mode_t;

  check_mode_t check_mode = FREE;
  logic        equality_on = 1'b0;
  int          run_groups = 0;
  int          run_group = 0;
  int          run_cycle = 0;
  int          run_pattern_cycle = 0;
  logic [31:0] run_prpg = 32'h1;
  logic        outputs_started = 1'b0;
  logic        outputs_done = 1'b0;
  real         first_output_ns = 0.0;
  real         last_output_ns = 0.0;
  real         previous_edge_ns = 0.0;
  int          output_mismatches = 0;

  // Single-bit error injection
  logic        inject_on = 1'b0;
  int          inject_tile = 0;
  int          inject_group = 0;
  int          inject_cycle = 0;
  int          inject_bit = 0;

  int          tap_b [CHANNELS];
  int          tap_d [CHANNELS];
  int          cp_mate [CP_BITS];
  int          product_cp [OBS_BITS];
  int          product_chan [OBS_BITS];

  logic [OBS_BITS-1:0] line_word [L];
  logic [OBS_BITS-1:0] line_unknown [L];
  logic                line_inject [L];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      tap_b[c] = (c % 32 + 5 + 2 * (c / 32)) % 32;
      tap_d[c] = (c % 32 + 13 + 3 * (c / 32)) % 32;
    end
    for (int i = 0; i < CP_BITS; i++) begin
      cp_mate[i] = (i % CHANNELS + 17 + 32 * (i / CHANNELS)) % CHANNELS;
    end
    for (int j = 0; j < OBS_BITS; j++) begin
      product_cp[j] = (5 * j + 7) % CP_BITS;
      product_chan[j] = (3 * j + 1) % CHANNELS;
    end
    for (int k = 0; k < L; k++) begin
      line_word[k] = '0;
      line_unknown[k] = '0;
      line_inject[k] = 1'b0;
    end
  end

  function automatic logic [CHANNELS-1:0] expected_channels(logic [31:0] state);
    logic [CHANNELS-1:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      value[c] = state[c % 32] ^ state[tap_b[c]] ^ state[tap_d[c]];
    end
    return value;
  endfunction

  function automatic logic [CP_BITS-1:0] expected_points(logic [CHANNELS-1:0] channel, logic [CP_BITS-1:0] enables);
    logic [CP_BITS-1:0] value;
    for (int i = 0; i < CP_BITS; i++) begin
      value[i] = enables[i] & (channel[i % CHANNELS] ^ channel[cp_mate[i]]);
    end
    return value;
  endfunction

  function automatic logic [31:0] prpg_next(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? PRPG_POLY : 32'h0);
  endfunction

  function automatic logic [OBS_BITS-1:0] response(logic [CP_BITS-1:0] points, logic [CHANNELS-1:0] channel,
                                                   logic enable);
    logic [OBS_BITS-1:0] word;
    word = {(OBS_BITS / CHANNELS){channel}} ^ {(OBS_BITS / CP_BITS){points}};
    if (enable) begin
      word = word ^ {(OBS_BITS / CHANNELS){channel[63:0], channel[127:64]}};
    end
    if (points != '0) begin
      for (int j = 0; j < OBS_BITS; j++) begin
        word[j] = word[j] ^ (points[product_cp[j]] & channel[product_chan[j]]);
      end
    end
    return word;
  endfunction

  function automatic int lowest_bit(logic [CP_BITS-1:0] value);
    for (int i = 0; i < CP_BITS; i++) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    logic                nonzero;
    logic [CHANNELS-1:0] want_chan;
    logic [CP_BITS-1:0]  want_cp;
    logic                want_se;
    logic [OBS_BITS-1:0] word;
    logic [OBS_BITS-1:0] unknown;
    logic                inject;
    logic [OBS_BITS-1:0] noise;

    // Check equal latency and known outputs
    if (equality_on) begin
      for (int c = 0; c < TILES; c++) begin
        if (cp[c] !== cp[0] || chan[c] !== chan[0] || se[c] !== se[0]) begin
          fail($sformatf("cluster %0d outputs differ from cluster 0 (cp_out bit %0d, chan_out bit %0d, chan_se %0b/%0b)",
                         c, lowest_bit(cp[c] ^ cp[0]), lowest_bit(CP_BITS'(chan[c] ^ chan[0])), se[c], se[0]));
        end
        if ($isunknown({cp[c], chan[c], se[c]})) begin
          fail($sformatf("cluster %0d outputs unknown", c));
        end
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp, tdo_en})) begin
        fail("AHB or TAP control output unknown");
      end
    end

    nonzero = (cp[0] != '0) || (chan[0] != '0) || se[0];
    unknown = '0;
    inject = 1'b0;

    // Find the first output cycle of an armed session
    if (check_mode == ARMED && nonzero) begin
      if (!se[0]) begin
        fail("first output cycle of the session has chan_se 0");
      end
      check_mode = RUNNING;
      run_group = 0;
      run_cycle = 0;
      run_pattern_cycle = 0;
      run_prpg = case_seed;
      first_output_ns = previous_edge_ns;
      outputs_started = 1'b1;
    end

    // Compare outputs with the pattern rules
    if (check_mode == RUNNING) begin
      want_chan = expected_channels(run_prpg);
      want_cp = expected_points(want_chan, group_enables[run_group]);
      want_se = run_pattern_cycle < case_shift_len;
      if (chan[0] !== want_chan || cp[0] !== want_cp || se[0] !== want_se) begin
        output_mismatches++;
        fail($sformatf("group %0d output cycle %0d: cp_out bit %0d, chan_out bit %0d differ; chan_se %0b, expected %0b",
                       run_group, run_cycle, lowest_bit(cp[0] ^ want_cp), lowest_bit(CP_BITS'(chan[0] ^ want_chan)),
                       se[0], want_se));
      end
      unknown = case_unknown[run_group];
      inject = inject_on && run_group == inject_group && run_cycle == inject_cycle;
      last_output_ns = previous_edge_ns;

      // Step to the next output cycle
      run_prpg = prpg_next(run_prpg);
      run_cycle++;
      run_pattern_cycle++;
      if (run_pattern_cycle == case_shift_len + int'(case_table[run_group][17:16]) + 1) begin
        run_pattern_cycle = 0;
      end
      if (run_cycle == group_length[run_group]) begin
        run_group++;
        run_cycle = 0;
        run_pattern_cycle = 0;
        if (run_group == run_groups) begin
          check_mode = QUIET;
          outputs_done = 1'b1;
        end
      end
    end else if ((check_mode == QUIET || check_mode == ARMED) && nonzero) begin
      output_mismatches++;
      fail($sformatf("outputs not 0 with no group running (cp_out bit %0d, chan_out bit %0d, chan_se %0b)",
                     lowest_bit(cp[0]), lowest_bit(CP_BITS'(chan[0])), se[0]));
    end

    // Answer the outputs L cycles later
    word = nonzero ? response(cp[0], chan[0], se[0]) : '0;
    for (int k = L - 1; k > 0; k--) begin
      line_word[k] = line_word[k - 1];
      line_unknown[k] = line_unknown[k - 1];
      line_inject[k] = line_inject[k - 1];
    end
    line_word[0] = word;
    line_unknown[0] = unknown;
    line_inject[0] = inject;
    for (int c = 0; c < TILES; c++) begin
      word = line_word[L - 1];
      if (line_unknown[L - 1] != '0) begin
        for (int part = 0; part < OBS_BITS / 32; part++) begin
          noise[32 * part +: 32] = $urandom;
        end
        word = (word & ~line_unknown[L - 1]) | (noise & line_unknown[L - 1]);
      end
      if (line_inject[L - 1] && c == inject_tile) begin
        word[inject_bit] = ~word[inject_bit];
      end
      obs[c] <= word;
    end
    previous_edge_ns = $realtime;
  end

  task automatic arm(input int groups);
    run_groups = groups;
    outputs_started = 1'b0;
    outputs_done = 1'b0;
    check_mode = ARMED;
  endtask

  task automatic wait_outputs_started(input string label);
    for (int n = 0; n < 20000 && !outputs_started; n++) begin
      @(posedge core_clk);
    end
    if (!outputs_started) begin
      fail($sformatf("%s: no output cycle within 20000 core cycles of START", label));
      finish_run();
    end
  endtask

  task automatic wait_outputs_done(input string label);
    wait_outputs_started(label);
    for (int n = 0; n < 200000 && !outputs_done; n++) begin
      @(posedge core_clk);
    end
    if (!outputs_done) begin
      fail($sformatf("%s: session outputs did not end", label));
      finish_run();
    end
  endtask

  task automatic wait_group(input int group);
    for (int n = 0; n < 200000 && !(check_mode == RUNNING && run_group >= group); n++) begin
      @(posedge core_clk);
    end
    if (!(check_mode == RUNNING && run_group >= group)) begin
      fail($sformatf("group %0d never started", group));
      finish_run();
    end
  endtask

  // Expect quiet outputs
  task automatic expect_quiet(input int cycles, input string label);
    int mismatches_before;
    mismatches_before = output_mismatches;
    check_mode = QUIET;
    repeat (cycles) @(posedge core_clk);
    if (output_mismatches != mismatches_before) begin
      fail($sformatf("%s: outputs moved", label));
    end
  endtask

  // Register access

  int          pending_writes [$];

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic error;
    ahb.write(addr, data, error);
    if (error) begin
      fail($sformatf("AHB write of %08h to 0x%04h answered ERROR", data, addr));
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb.read(addr, data, error);
    if (error) begin
      fail($sformatf("AHB read of 0x%04h answered ERROR", addr));
    end
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal($sformatf("AHB read of 0x%04h", addr), data, expected);
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input string label);
    logic [31:0] data;
    logic error;
    if (write) begin
      ahb.write(addr, 32'h1234_5678, error);
    end else begin
      ahb.read(addr, data, error);
    end
    if (!error) begin
      fail($sformatf("%s: AHB %s of 0x%04h answered OKAY, expected ERROR", label, write ? "write" : "read", addr));
    end
  endtask

  // Expect ERROR for a transfer of another size than a word or at an address that is not word-aligned
  task automatic expect_size_error(input logic write, input logic [2:0] size, input logic [15:0] addr,
                                   input logic [31:0] data, input string label);
    int ticket;
    logic [31:0] rdata;
    logic error;
    logic dropped;
    ahb.issue_sized(write, size, addr, data, ticket);
    ahb.collect(ticket, rdata, error, dropped);
    if (dropped || !error) begin
      fail($sformatf("%s: AHB %s of 0x%04h with HSIZE %0d answered %s, expected ERROR", label,
                     write ? "write" : "read", addr, size, dropped ? "nothing" : "OKAY"));
    end
  endtask

  // Only word transfers at word-aligned addresses are taken: every other one is answered ERROR, and
  // a write of that kind changes nothing
  task automatic check_transfer_sizes();
    logic [31:0] seed;
    logic [31:0] shift_len;
    reg_read(ADDR_SEED, seed);
    reg_read(ADDR_SHIFT_LEN, shift_len);
    expect_size_error(1'b1, 3'd0, ADDR_SEED, ~seed, "byte write at a word address");
    expect_size_error(1'b1, 3'd1, ADDR_SEED, ~seed, "halfword write at a word address");
    expect_size_error(1'b1, 3'd1, ADDR_SEED + 16'd2, ~seed, "halfword write at a halfword address");
    expect_size_error(1'b1, 3'd3, ADDR_SEED, ~seed, "doubleword write");
    expect_size_error(1'b1, 3'd2, ADDR_SEED + 16'd1, ~seed, "word write at byte 1");
    expect_size_error(1'b1, 3'd2, ADDR_SEED + 16'd2, ~seed, "word write at byte 2");
    expect_size_error(1'b1, 3'd2, ADDR_SHIFT_LEN + 16'd3, ~shift_len, "word write at byte 3");
    reg_check(ADDR_SEED, seed);
    reg_check(ADDR_SHIFT_LEN, shift_len);
    expect_size_error(1'b0, 3'd0, ADDR_ID, 32'h0, "byte read of ID");
    expect_size_error(1'b0, 3'd5, ADDR_STATUS, 32'h0, "256-bit read of STATUS");
    expect_size_error(1'b0, 3'd2, ADDR_ID + 16'd2, 32'h0, "word read of ID at byte 2");
    expect_size_error(1'b0, 3'd1, ADDR_SEED, 32'h0, "halfword read of SEED");
    expect_size_error(1'b0, 3'd2, ADDR_SEED + 16'd1, 32'h0, "word read of SEED at byte 1");
    reg_check(ADDR_ID, ID_VALUE);
    note("transfer sizes: every transfer but a word at a word address answered ERROR");
  endtask

  // Queue writes back to back
  task automatic post_write(input logic [15:0] addr, input logic [31:0] data);
    int ticket;
    ahb.issue(1'b1, addr, data, ticket);
    pending_writes.push_back(ticket);
  endtask

  task automatic settle_writes(input string label);
    logic [31:0] unused;
    logic error;
    logic dropped;
    int ticket;
    while (pending_writes.size() > 0) begin
      ticket = pending_writes.pop_front();
      ahb.collect(ticket, unused, error, dropped);
      if (error || dropped) begin
        fail($sformatf("%s: write ticket %0d answered %s", label, ticket, dropped ? "nothing" : "ERROR"));
      end
    end
  endtask

  function automatic logic [15:0] map_address(int macro, int row, int word);
    return ADDR_MAP + 16'(32'h1000 * macro + 16 * row + 4 * word);
  endfunction

  function automatic logic [15:0] gold_address(int macro, int row, int word);
    return ADDR_GOLD + 16'(32'h800 * macro + 8 * row + 4 * word);
  endfunction

  task automatic configure();
    reg_write(ADDR_SHIFT_LEN, 32'(case_shift_len));
    reg_write(ADDR_SEED, case_seed);
    reg_write(ADDR_GROUPS, 32'(case_groups));
    for (int g = 0; g < case_groups; g++) begin
      post_write(ADDR_TABLE + 16'(4 * g), 32'(case_table[g]));
    end
    settle_writes("session table");
    reg_check(ADDR_SHIFT_LEN, 32'(case_shift_len));
    reg_check(ADDR_SEED, case_seed);
    reg_check(ADDR_GROUPS, 32'(case_groups));
    reg_check(ADDR_TABLE, 32'(case_table[0]));
    reg_check(ADDR_TABLE + 16'(4 * (case_groups - 1)), 32'(case_table[case_groups - 1]));
  endtask

  task automatic load_maps();
    for (int row = 0; row < 3 * case_groups; row++) begin
      for (int m = 0; m < 4; m++) begin
        for (int w = 0; w < 4; w++) begin
          post_write(map_address(m, row, w), map_image[256 * m + row][32 * w +: 32]);
        end
      end
      if (row % 16 == 15) begin
        settle_writes("map rows");
      end
    end
    settle_writes("map rows");
    reg_check(map_address(0, 0, 0), map_image[0][31:0]);
    reg_check(map_address(3, 3 * case_groups - 1, 3), map_image[256 * 3 + 3 * case_groups - 1][127:96]);
    reg_check(map_address(2, 1, 2), map_image[256 * 2 + 1][95:64]);
  endtask

  task automatic write_golden(input int group, input logic [255:0] entry);
    for (int chunk = 0; chunk < GOLD_CHUNKS; chunk++) begin
      for (int w = 0; w < 2; w++) begin
        post_write(gold_address(chunk % 2, 2 * group + chunk / 2, w), entry[64 * chunk + 32 * w +: 32]);
      end
    end
  endtask

  task automatic load_goldens();
    for (int g = 0; g < case_groups; g++) begin
      write_golden(g, 256'(case_signatures[g]));
      if (g % 16 == 15) begin
        settle_writes("golden rows");
      end
    end
    settle_writes("golden rows");
    reg_check(gold_address(1, 0, 1), gold_image[256][63:32]);
    reg_check(gold_address(0, 2 * (case_groups - 1), 0), gold_image[2 * (case_groups - 1)][31:0]);
  endtask

  task automatic load_session(input string name);
    load_case(name);
    configure();
    load_maps();
    load_goldens();
    note($sformatf("case %s loaded over AHB", name));
  endtask

  // Poll STATUS until the session ends
  task automatic wait_done(input string label, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!(status[DONE] && !status[BUSY]) && polls < 40000);
    if (!(status[DONE] && !status[BUSY])) begin
      fail($sformatf("%s: DONE never set (STATUS %08h)", label, status));
      finish_run();
    end
  endtask

  task automatic expect_pass(input logic [31:0] status, input string label);
    if (!status[PASS] || status[15:8] != 8'h00 || status[22:16] != 7'd127 || status[MAP_ERROR] || status[REFUSED]) begin
      fail($sformatf("%s: STATUS %08h: PASS %0b, TILE_FAIL %02h, FAIL_GROUP %0d, MAP_ERROR %0b, REFUSED %0b",
                     label, status, status[PASS], status[15:8], status[22:16], status[MAP_ERROR], status[REFUSED]));
    end else begin
      note($sformatf("%s: PASS (STATUS %08h)", label, status));
    end
  endtask

  task automatic expect_failure(input logic [31:0] status, input logic [7:0] tiles, input int group, input string label);
    if (status[PASS] || status[15:8] != tiles || status[22:16] != 7'(group) || status[MAP_ERROR]) begin
      fail($sformatf("%s: STATUS %08h: PASS %0b, TILE_FAIL %02h, FAIL_GROUP %0d, expected a failure in tiles %02h at group %0d",
                     label, status, status[PASS], status[15:8], status[22:16], tiles, group));
    end else begin
      note($sformatf("%s: failure reported as expected (STATUS %08h)", label, status));
    end
  endtask

  // Run the loaded session from AHB
  task automatic run_session(input string label, input logic [31:0] control, output logic [31:0] status);
    arm(control[1] ? 1 : case_groups);
    reg_write(ADDR_CTRL, control);
    wait_outputs_done(label);
    wait_done(label, status);
  endtask

  // Expect START to be refused with nothing else changed
  task automatic expect_refused(input string label);
    logic [31:0] status_before;
    logic [31:0] status;
    int polls;
    reg_read(ADDR_STATUS, status_before);
    check_mode = QUIET;
    reg_write(ADDR_CTRL, CTRL_START);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!(status[REFUSED] && !status[BUSY]) && polls < 2000);
    if (!status[REFUSED] || status[BUSY]) begin
      fail($sformatf("%s: START not refused (STATUS %08h)", label, status));
    end else if ((status & ~32'h8) != (status_before & ~32'h8)) begin
      fail($sformatf("%s: refused START changed STATUS from %08h to %08h", label, status_before, status));
    end else begin
      note($sformatf("%s: START refused (STATUS %08h)", label, status));
    end
    expect_quiet(300, label);
  endtask

  // Compare the six MBIST logs with the model
  task automatic check_mbist_logs_ahb(input string label);
    logic [31:0] data;
    for (int m = 0; m < 6; m++) begin
      reg_read(ADDR_MBIST_LOG + 16'(4 * m), data);
      expect_equal($sformatf("%s: MBIST_LOG%0d", label, m), data, 64'(mbist_expected[m]));
    end
  endtask

  // TAP access

  logic [3:0] tap_instruction = IR_IDCODE;

  task automatic tap_select(input logic [3:0] code);
    if (tap_instruction != code) begin
      tap.instruction(code);
      tap_instruction = code;
    end
  endtask

  // Write over REG_ACCESS and capture the result with an ID read
  task automatic tap_write(input logic [15:0] addr, input logic [31:0] data, output logic done, output logic error);
    logic [48:0] captured;
    tap_select(IR_REG_ACCESS);
    tap.access(1'b1, addr, data, captured);
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    done = captured[32];
    error = captured[33];
  endtask

  task automatic tap_read(input logic [15:0] addr, output logic [31:0] data, output logic done, output logic error);
    logic [48:0] captured;
    tap_select(IR_REG_ACCESS);
    tap.access(1'b0, addr, 32'h0, captured);
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    data = captured[31:0];
    done = captured[32];
    error = captured[33];
  endtask

  task automatic tap_write_ok(input logic [15:0] addr, input logic [31:0] data, input string label);
    logic done;
    logic error;
    tap_write(addr, data, done, error);
    if (!done || error) begin
      fail($sformatf("%s: REG_ACCESS write to 0x%04h: DONE %0b, ERROR %0b", label, addr, done, error));
    end
  endtask

  task automatic tap_read_ok(input logic [15:0] addr, output logic [31:0] data, input string label);
    logic done;
    logic error;
    tap_read(addr, data, done, error);
    if (!done || error) begin
      fail($sformatf("%s: REG_ACCESS read of 0x%04h: DONE %0b, ERROR %0b", label, addr, done, error));
    end
  endtask

  task automatic tap_status(output logic [7:0] status);
    logic [63:0] captured;
    tap_select(IR_STATUS);
    tap.shift_dr(8, 64'h0, captured);
    status = captured[7:0];
  endtask

  task automatic tap_check_idcode(input string label);
    logic [63:0] captured;
    tap.shift_dr(32, 64'h0, captured);
    expect_equal($sformatf("%s: IDCODE", label), captured[31:0], IDCODE_VALUE);
  endtask

  // Scan enable in functional runs
  // Every run of this bench is a functional run (lbist, mbist or tap mode). The setup false path through
  // the tiles' scan inputs in those modes holds only while scan_en is 0. Check it on every core edge and
  // on every change, from the core reset's release to the end of the run.
  string test_name = "";
  logic  scan_check_on = 1'b0;
  int    scan_low_cycles = 0;
  int    scan_high_cycles = 0;

  always @(posedge core_clk) begin
    if (scan_check_on) begin
      assert (scan_en === 1'b0 && test_mode === 1'b0) begin
        scan_low_cycles++;
      end else begin
        scan_high_cycles++;
        fail($sformatf("scan_en %0b, test_mode %0b in functional run %s", scan_en, test_mode, test_name));
      end
    end
  end

  always @(scan_en or test_mode) begin
    if (scan_check_on) begin
      assert (scan_en === 1'b0 && test_mode === 1'b0)
      else fail($sformatf("scan_en changed to %0b, test_mode %0b, between core edges", scan_en, test_mode));
    end
  end

  // Pulse scan_en for one core cycle at +scan_en_pulse_ns, a bad input for the check above
  initial begin
    real pulse_ns;
    if ($value$plusargs("scan_en_pulse_ns=%f", pulse_ns)) begin
      #(pulse_ns);
      @(negedge core_clk);
      scan_en = 1'b1;
      @(negedge core_clk);
      scan_en = 1'b0;
    end
  end

  // Resets and run control

  task automatic finish_run();
    if (scan_check_on && scan_high_cycles == 0) begin
      note($sformatf("scan_en and test_mode held at 0 for %0d core cycles from the core reset's release", scan_low_cycles));
    end else if (scan_check_on) begin
      note($sformatf("scan_en or test_mode high in %0d of %0d core cycles from the core reset's release", scan_high_cycles,
                     scan_low_cycles + scan_high_cycles));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, first: %s", errors, first_error);
    end
    $finish;
  endtask

  task automatic wait_core_ready(input string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[CORE_RESET] && polls < 2000);
    if (status[CORE_RESET]) begin
      fail($sformatf("%s: CORE_RESET still set", label));
      finish_run();
    end
  endtask

  // Release hresetn on an hclk edge, as AHB-Lite requires
  task automatic release_fabric_reset();
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic power_on();
    // Hold the design's assertions off until the core reset has reached every flop: a netlist
    // run starts its flops from random values, so a check's copy of the reset can power up high.
    $assertoff;
    #20;
    release_fabric_reset();
    #20;
    $asserton;
    core_rst_n = 1'b1;
    scan_check_on = 1'b1;
    tap.release_trst();
    tap.leave_reset();
    tap_instruction = IR_IDCODE;

    wait_core_ready("power-on");
    repeat (8) @(posedge core_clk);
    equality_on = 1'b1;
    check_mode = QUIET;
    ahb.checks_on = 1'b1;
    tap.checks_on = 1'b1;
    reg_check(ADDR_ID, ID_VALUE);
    note("reset done, ID read");
  endtask

  
  // Workload run

  task automatic run_workload();
    logic [31:0] status;
    real mbist_first_ns;
    real mbist_last_ns;
    real peak_start_ns;
    real peak_end_ns;
    int polls;

    // Run the peak-power case
    note("workload: peak-power case");
    load_session("workload_peak");
    load_mbist_log("march_clean");
    arm(1);
    reg_write(ADDR_CTRL, CTRL_START | CTRL_WITH_MBIST);
    mbist_first_ns = -1.0;
    mbist_last_ns = -1.0;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[MBIST_BUSY]) begin
        if (mbist_first_ns < 0.0) begin
          mbist_first_ns = $realtime;
        end
        mbist_last_ns = $realtime;
      end
      polls++;
    end while (!(status[DONE] && !status[BUSY] && status[MBIST_DONE] && !status[MBIST_BUSY]) && polls < 20000);
    if (!outputs_done || !status[DONE] || !status[MBIST_DONE]) begin
      fail($sformatf("peak case did not end (STATUS %08h, outputs ended %0b)", status, outputs_done));
      finish_run();
    end
    expect_pass(status, "peak case");
    if (status[MBIST_FAIL]) begin
      fail($sformatf("peak case: MBIST_FAIL set (STATUS %08h)", status));
    end
    check_mbist_logs_ahb("peak case");

    // Take the power window where capture and MBIST overlap
    if (mbist_first_ns < 0.0) begin
      fail("peak case: MBIST_BUSY never seen");
    end else begin
      peak_start_ns = first_output_ns > mbist_first_ns ? first_output_ns : mbist_first_ns;
      peak_end_ns = last_output_ns + core_period < mbist_last_ns ? last_output_ns + core_period : mbist_last_ns;
      note($sformatf("peak case: outputs %0.1f to %0.1f ns, MBIST_BUSY seen %0.1f to %0.1f ns",
                     first_output_ns, last_output_ns, mbist_first_ns, mbist_last_ns));
      if (mbist_first_ns > first_output_ns + 50.0 || first_output_ns > mbist_first_ns + 50.0) begin
        fail("peak case: group 0 and MBIST did not start together");
      end
      check_mbist_length("peak case", mbist_first_ns, mbist_last_ns);
      if (peak_end_ns - peak_start_ns < 0.9 * real'(group_length[0]) * core_period) begin
        fail("peak case: capture and MBIST overlap for less than 90% of group 0");
      end
      $display("FIGURE peak_start_ns %0d", int'($floor(peak_start_ns)));
      $display("FIGURE peak_end_ns %0d", int'($ceil(peak_end_ns)));
    end

    // March C- leaves the checkerboard's 0 in every word
    reg_check(map_address(0, 0, 0), 32'h5555_5555);
    reg_check(map_address(3, 1, 3), 32'hAAAA_AAAA);
    reg_check(gold_address(0, 0, 1), 32'h5555_5555);
    reg_check(gold_address(1, 255, 0), 32'hAAAA_AAAA);

    // Reload and run a multi-group session
    note("workload: reload of maps and goldens, then a multi-group session");
    load_session("workload");
    run_session("workload session", CTRL_START, status);
    expect_pass(status, "workload session");

    // Report the throughput figures
    // The model's goldens assume a word compacted in every output cycle. A pass therefore
    // means no idle cycle at any switch or elsewhere, and a mismatch fails the run.
    if (errors == 0) begin
      $display("FIGURE switch_idle_cycles 0");
      $display("FIGURE other_idle_cycles 0");
    end else begin
      fail("workload: idle cycles not measured, the session did not match the model's goldens");
    end
  endtask

  // March C- run

  task automatic plant_faults();
    lbist_sram_fault_pkg::clear_faults();
    lbist_sram_fault_pkg::map_stuck_zero[200][127] = 1'b1;
    lbist_sram_fault_pkg::map_stuck_one[201][5] = 1'b1;
    lbist_sram_fault_pkg::gold_stuck_zero[17][0] = 1'b1;
    lbist_sram_fault_pkg::gold_stuck_zero[255][63] = 1'b1;
  endtask

  task automatic tap_march(input string label, input logic expect_failure_flag);
    logic [48:0] captured;
    logic [31:0] status;
    logic [7:0]  tap_bits;
    logic        busy_seen;
    int polls;

    // Start March C- and poll STATUS
    // Each scan returns the result of the access before it.
    note($sformatf("%s: MBIST_START over REG_ACCESS", label));
    tap_select(IR_REG_ACCESS);
    tap.access(1'b1, ADDR_CTRL, CTRL_MBIST_START, captured);
    tap.access(1'b0, ADDR_STATUS, 32'h0, captured);
    if (!captured[32] || captured[33]) begin
      fail($sformatf("%s: MBIST_START write: DONE %0b, ERROR %0b", label, captured[32], captured[33]));
    end
    busy_seen = 1'b0;
    polls = 0;
    do begin
      tap.access(1'b0, ADDR_STATUS, 32'h0, captured);
      status = captured[31:0];
      if (!captured[32] || captured[33]) begin
        fail($sformatf("%s: STATUS read over REG_ACCESS: DONE %0b, ERROR %0b", label, captured[32], captured[33]));
      end
      busy_seen = busy_seen | status[MBIST_BUSY];
      polls++;
    end while (!(status[MBIST_DONE] && !status[MBIST_BUSY]) && polls < 40);
    if (!status[MBIST_DONE] || status[MBIST_BUSY]) begin
      fail($sformatf("%s: MBIST did not end (STATUS %08h)", label, status));
      finish_run();
    end
    if (!busy_seen) begin
      fail($sformatf("%s: MBIST_BUSY never seen", label));
    end
    if (status[MBIST_FAIL] !== expect_failure_flag) begin
      fail($sformatf("%s: MBIST_FAIL %0b, expected %0b", label, status[MBIST_FAIL], expect_failure_flag));
    end

    // Read the six logs
    tap.access(1'b0, ADDR_MBIST_LOG, 32'h0, captured);
    for (int m = 0; m < 6; m++) begin
      tap.access(1'b0, m < 5 ? ADDR_MBIST_LOG + 16'(4 * (m + 1)) : ADDR_ID, 32'h0, captured);
      if (!captured[32] || captured[33]) begin
        fail($sformatf("%s: MBIST_LOG%0d read: DONE %0b, ERROR %0b", label, m, captured[32], captured[33]));
      end
      expect_equal($sformatf("%s: MBIST_LOG%0d", label, m), captured[31:0], 64'(mbist_expected[m]));
    end

    // Check the TAP's own STATUS register
    tap_status(tap_bits);
    if (!tap_bits[TAP_MBIST_DONE] || tap_bits[TAP_MBIST_FAIL] !== expect_failure_flag || tap_bits[TAP_CORE_RESET]) begin
      fail($sformatf("%s: TAP STATUS %08b", label, tap_bits));
    end
    note($sformatf("%s: MBIST ended, STATUS %08h, logs checked", label, status));
  endtask

  // Time MBIST and send START and MBIST_START during it
  task automatic watch_mbist(input string label);
    logic [31:0] status;
    real busy_first_ns;
    real busy_last_ns;
    int polls;
    int busy_polls;

    busy_first_ns = -1.0;
    busy_last_ns = -1.0;
    polls = 0;
    busy_polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[MBIST_BUSY]) begin
        if (busy_first_ns < 0.0) begin
          busy_first_ns = $realtime;
        end
        busy_last_ns = $realtime;
        busy_polls++;
        if (busy_polls == 200) begin
          reg_write(ADDR_CTRL, CTRL_START);
        end
        if (busy_polls == 600) begin
          reg_write(ADDR_CTRL, CTRL_MBIST_START);
        end
      end
      polls++;
    end while (!(busy_first_ns >= 0.0 && !status[MBIST_BUSY]) && polls < 20000);
    check_mbist_length(label, busy_first_ns, busy_last_ns);
    if (status[BUSY] || status[DONE] || !status[REFUSED]) begin
      fail($sformatf("%s: START during MBIST was not refused alone (STATUS %08h)", label, status));
    end
  endtask

  // Check the March C- length
  task automatic check_mbist_length(input string label, input real busy_first_ns, input real busy_last_ns);
    real cycles;
    cycles = (busy_last_ns - busy_first_ns) / core_period;
    if (busy_first_ns < 0.0) begin
      fail($sformatf("%s: MBIST_BUSY never seen over AHB", label));
    end else if (cycles < 5120.0 - 16.0 || cycles > 5120.0 + 200.0) begin
      fail($sformatf("%s: MBIST_BUSY lasted %0.0f core cycles, March C- takes 5120", label, cycles));
    end else begin
      note($sformatf("%s: MBIST_BUSY for %0.0f core cycles", label, cycles));
    end
  endtask

  task automatic run_march_tap();
    logic [31:0] status;

    tap_check_idcode("power-on");
    // Run clean macros over AHB first
    // A valid table is loaded so that a START taken during MBIST would show at the outputs.
    note("clean March C-: MBIST_START over AHB");
    load_case("collide");
    configure();
    lbist_sram_fault_pkg::clear_faults();
    load_mbist_log("march_clean");
    check_mode = QUIET;
    reg_write(ADDR_CTRL, CTRL_MBIST_START);
    watch_mbist("clean March C-, START and MBIST_START sent while it runs");
    reg_read(ADDR_STATUS, status);
    if (!status[MBIST_DONE] || status[MBIST_FAIL]) begin
      fail($sformatf("clean March C-: STATUS %08h", status));
    end
    check_mbist_logs_ahb("clean March C-");
    reg_check(map_address(2, 7, 1), 32'hAAAA_AAAA);
    reg_check(gold_address(1, 4, 0), 32'h5555_5555);

    // Restart it with a STATUS read right behind the write
    // The hclk copy of STATUS is refreshed every five or six hclk cycles, so a read right behind the
    // write can meet the copy from before the write only at some points of that round. A write 11 idle
    // cycles after the reads above is one of them, in the middle of a run of three (10 to 12).
    note("march_tap: MBIST_START over AHB after the clean run, STATUS read pipelined behind it");
    restart_mbist(11);

    // Run planted faults through the TAP
    plant_faults();
    load_mbist_log("march_tap");
    tap_march("March C- with stuck-at faults", 1'b1);
    lbist_sram_fault_pkg::clear_faults();
  endtask

  // 85-group run

  task automatic run_groups85();
    logic [31:0] status;

    load_session("groups85");
    refuse_access_in_flight();
    run_session("85-group session", CTRL_START, status);
    expect_pass(status, "85-group session");

    // Check unlisted addresses
    reg_write(ADDR_TABLE + 16'(4 * MAX_GROUPS), 32'h0001_0010);
    reg_check(ADDR_TABLE + 16'(4 * MAX_GROUPS), 32'h0);
    reg_check(16'h0018, 32'h0);
    reg_check(16'h0038, 32'h0);
    reg_check(16'h4000, 32'h0);
    check_transfer_sizes();

    reg_write(ADDR_GROUPS, 32'd86);
    reg_check(ADDR_GROUPS, 32'd86);
    expect_refused("86 groups");
    reg_write(ADDR_GROUPS, 32'd0);
    reg_check(ADDR_GROUPS, 32'd0);
    expect_refused("no group");
  endtask

  // Short group run

  task automatic run_short_group();
    logic [31:0] status;

    load_session("short_group");
    run_session("groups of 64 to 72 cycles", CTRL_START, status);
    expect_pass(status, "groups of 64 to 72 cycles");

    reg_write(ADDR_TABLE + 16'd4, 32'h0001_0003);
    expect_refused("group of 51 cycles");
    reg_write(ADDR_TABLE + 16'd4, 32'(case_table[1]));

    reg_write(ADDR_TABLE + 16'd8, 32'h0000_0000);
    expect_refused("group with no pattern");

    // A group with no pattern is refused with patterns of any length: at SHIFT_LEN 63 a pattern
    // lasts GROUP_MIN_CYCLES (64) cycles or more, so the table's other groups are long enough
    reg_write(ADDR_SHIFT_LEN, 32'd63);
    expect_refused("group with no pattern, SHIFT_LEN 63");
    reg_write(ADDR_SHIFT_LEN, 32'd255);
    reg_write(ADDR_TABLE + 16'd8, 32'h0003_0000);
    expect_refused("group with no pattern in phase 3, SHIFT_LEN 255");
    reg_write(ADDR_SHIFT_LEN, 32'(case_shift_len));
    reg_write(ADDR_TABLE + 16'd8, 32'(case_table[2]));

    reg_write(ADDR_SHIFT_LEN, 32'd20);
    reg_write(ADDR_TABLE, 32'h0000_0003);
    expect_refused("group of 63 cycles");
    reg_write(ADDR_SHIFT_LEN, 32'(case_shift_len));
    reg_write(ADDR_TABLE, 32'(case_table[0]));

    // Leave bad entries beyond GROUPS
    reg_write(ADDR_TABLE + 16'(4 * case_groups), 32'h0000_0000);
    reg_write(ADDR_TABLE + 16'(4 * (MAX_GROUPS - 1)), 32'h0003_0001);
    run_session("session after the refusals", CTRL_START, status);
    expect_pass(status, "session after the refusals");
  endtask

  // One group run

  task automatic run_one_group();
    logic [31:0] status;
    int output_cycles;

    load_session("one_group");
    if (case_groups != 1) begin
      fail($sformatf("case one_group holds %0d groups, expected 1", case_groups));
      finish_run();
    end

    // Check that no result stands before START
    reg_read(ADDR_STATUS, status);
    if (status[BUSY] || status[DONE] || status[PASS]) begin
      fail($sformatf("one group: STATUS %08h before START", status));
    end

    // Run the group and compare its signature in every tile
    note($sformatf("one group: phase %0d, %0d patterns, %0d cycles, golden %0h", case_table[0][17:16],
                   case_table[0][15:0], group_length[0], case_signatures[0]));
    run_session("one group", CTRL_START, status);
    expect_pass(status, "one group");

    // Count the output cycles of the session
    output_cycles = int'((last_output_ns - first_output_ns) / core_period + 0.5) + 1;
    if (output_cycles != group_length[0]) begin
      fail($sformatf("one group: %0d output cycles, expected %0d", output_cycles, group_length[0]));
    end else begin
      note($sformatf("one group: %0d output cycles from %0.1f to %0.1f ns", output_cycles, first_output_ns,
                     last_output_ns));
    end
    expect_quiet(100, "after the only group");
  endtask

  // Unknown bit run

  task automatic run_unknown();
    logic [31:0] status;

    load_session("unknown");
    run_session("unknown bits", CTRL_START, status);
    expect_pass(status, "unknown bits");

    // Flip one open bit of tile 3 in group 1
    inject_tile = 3;
    inject_group = 1;
    inject_cycle = 10;
    inject_bit = -1;
    for (int j = OBS_BITS - 1; j >= 0; j--) begin
      if (!group_masks[1][j]) begin
        inject_bit = j;
      end
    end
    inject_on = 1'b1;
    run_session("one bit flipped in tile 3", CTRL_START, status);
    inject_on = 1'b0;
    expect_failure(status, 8'h08, 1, "one bit flipped in tile 3");
  endtask

  // Same phase run

  task automatic run_same_phase();
    logic [31:0] status;
    logic [255:0] entry;

    load_session("same_phase");
    run_session("groups on one phase", CTRL_START, status);
    expect_pass(status, "groups on one phase");

    entry = 256'(case_signatures[2]);
    write_golden(2, entry ^ 256'h1);
    settle_writes("golden 2");
    run_session("wrong golden for group 2", CTRL_START, status);
    expect_failure(status, 8'hFF, 2, "wrong golden for group 2");

    write_golden(2, entry);
    settle_writes("golden 2");
    run_session("golden 2 restored", CTRL_START, status);
    expect_pass(status, "golden 2 restored");
  endtask

  // Poll run

  task automatic polled_session(input string label, output logic [31:0] status);
    int tickets [$];
    int ticket;
    int polls;
    logic [31:0] data;
    logic error;
    logic dropped;
    logic done_seen;

    arm(case_groups);
    ahb.issue(1'b1, ADDR_CTRL, CTRL_START, ticket);
    tickets.push_back(ticket);
    for (int n = 0; n < 6; n++) begin
      ahb.issue(1'b0, ADDR_STATUS, 32'h0, ticket);
      tickets.push_back(ticket);
    end
    ahb.collect(tickets.pop_front(), data, error, dropped);
    if (error || dropped) begin
      fail($sformatf("%s: START write not OKAY", label));
    end
    done_seen = 1'b0;
    polls = 0;
    while (tickets.size() > 0) begin
      ahb.collect(tickets.pop_front(), data, error, dropped);
      polls++;
      if (error || dropped) begin
        fail($sformatf("%s: STATUS poll %0d not OKAY", label, polls));
      end else if (!done_seen) begin
        if (data[DONE]) begin
          done_seen = 1'b1;
          status = data;
          if (data[BUSY] || !outputs_done) begin
            fail($sformatf("%s: poll %0d shows DONE with BUSY %0b, outputs ended %0b", label, polls, data[BUSY],
                           outputs_done));
          end
        end else if (!data[BUSY] || data[PASS]) begin
          fail($sformatf("%s: poll %0d after START shows STATUS %08h", label, polls, data));
        end
      end else if (!data[DONE]) begin
        fail($sformatf("%s: DONE dropped again at poll %0d", label, polls));
      end
      if (!done_seen && polls < 100000) begin
        ahb.issue(1'b0, ADDR_STATUS, 32'h0, ticket);
        tickets.push_back(ticket);
      end
    end
    if (!done_seen) begin
      fail($sformatf("%s: DONE never seen", label));
      finish_run();
    end
    note($sformatf("%s: %0d polls back to back from the first cycle after START", label, polls));
  endtask

  task automatic run_poll();
    logic [31:0] status;
    logic [255:0] entry;

    load_session("poll");
    run_session("first session", CTRL_START, status);
    expect_pass(status, "first session");

    // Fail the second session to expose a stale PASS
    entry = 256'(case_signatures[1]);
    write_golden(1, ~entry);
    settle_writes("golden 1");
    polled_session("second session, polled", status);
    expect_failure(status, 8'hFF, 1, "second session, polled");

    write_golden(1, entry);
    settle_writes("golden 1");
    polled_session("third session, polled", status);
    expect_pass(status, "third session, polled");

    // Send START while memory BIST runs
    start_during_mbist();
  endtask

  // Collision run

  task automatic run_collide();
    logic [31:0] status;
    logic [31:0] data;
    logic [48:0] captured;
    logic [63:0] scan;
    logic        error;
    logic        busy_seen;
    int          polls;
    int          order;
    real         tap_last_ns;
    real         ahb_last_ns;
    real         offset_ns;

    load_session("collide");
    tap_select(IR_REG_ACCESS);

    // Bisect the AHB write's offset to where the order flips
    // The last trials then meet in the same core cycle or the next.
    note("collide: SEED written from AHB and TAP together");
    tap_last_ns = -20.0;
    ahb_last_ns = 100.0;
    collide_once(ADDR_SEED, tap_last_ns, 0, order);
    if (order != 1) begin
      fail("collide: AHB write 20 ns before Update-DR landed after the TAP write");
    end
    collide_once(ADDR_SEED, ahb_last_ns, 1, order);
    if (order != 2) begin
      fail("collide: TAP write still pending 100 ns after Update-DR");
    end
    for (int k = 2; k < 8; k++) begin
      offset_ns = (tap_last_ns + ahb_last_ns) / 2.0;
      collide_once(ADDR_SEED, offset_ns, k, order);
      if (order == 1) begin
        tap_last_ns = offset_ns;
      end else begin
        ahb_last_ns = offset_ns;
      end
    end
    note($sformatf("collide: order flips between %0.1f and %0.1f ns after Update-DR", tap_last_ns, ahb_last_ns));
    tap.access(1'b0, ADDR_SEED, 32'h0, captured);
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    reg_read(ADDR_SEED, data);
    expect_equal("collide: SEED read from TAP and AHB", captured[31:0], data);
    reg_write(ADDR_SEED, case_seed);

    // Read SEED over the TAP and capture again from Run-Test/Idle at once
    // DONE may still be 0 there. If it is 1, the read has completed, so the data must be SEED.
    tap.shift_dr(49, {15'h0, 1'b0, ADDR_SEED, 32'h0}, scan);
    expect_equal("collide: ID read over REG_ACCESS", scan[33:0], {2'b01, ID_VALUE});
    tap.shift_dr(49, {15'h0, 1'b0, ADDR_ID, 32'h0}, scan);
    note($sformatf("collide: REG_ACCESS captured right after a read: DONE %0b, ERROR %0b, data %08h", scan[32],
                   scan[33], scan[31:0]));
    if (scan[32] && (scan[33] || scan[31:0] !== case_seed)) begin
      fail($sformatf("collide: early capture shows DONE with ERROR %0b and data %08h, but SEED holds %08h", scan[33],
                     scan[31:0], case_seed));
    end
    tap.steps(1'b0, 4);

    // Write the top word of one row from both ports
    note("collide: one SRAM row written from AHB and TAP together");
    for (int w = 0; w < 3; w++) begin
      reg_write(map_address(1, 100, w), 32'h0100_0000 * (w + 1) + 32'h55);
    end
    for (int k = 0; k < 2; k++) begin
      collide_once(map_address(1, 100, 3), k == 0 ? tap_last_ns : ahb_last_ns, 16 + k, order);
      for (int w = 0; w < 3; w++) begin
        reg_check(map_address(1, 100, w), 32'h0100_0000 * (w + 1) + 32'h55);
      end
    end

    // Read the word over the TAP while AHB writes it
    reg_read(map_address(1, 100, 3), data);
    fork
      tap.access(1'b0, map_address(1, 100, 3), 32'h0, captured);
      begin
        @(tap.last_shift);
        #(20.0 + (tap_last_ns + ahb_last_ns) / 2.0);
        ahb.write(map_address(1, 100, 3), 32'h600D_0001, error);
        if (error) begin
          fail("collide: AHB write during a TAP read answered ERROR");
        end
      end
    join
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    if (captured[31:0] != data && captured[31:0] != 32'h600D_0001) begin
      fail($sformatf("collide: TAP read %08h during an AHB write, neither old %08h nor new", captured[31:0], data));
    end
    reg_check(map_address(1, 100, 3), 32'h600D_0001);

    // Access registers and SRAMs during a session
    note("collide: accesses while a session runs");
    arm(case_groups);
    reg_write(ADDR_CTRL, CTRL_START);
    wait_outputs_started("session under accesses");
    fork
      begin
        tap.access(1'b1, ADDR_CTRL, CTRL_MBIST_START, captured);
        tap.access(1'b0, map_address(0, 0, 0), 32'h0, captured);
        if (captured[33:32] !== 2'b11) begin
          fail($sformatf("REG_ACCESS MBIST_START during a session: DONE %0b, ERROR %0b, expected both set", captured[32], captured[33]));
        end
        tap.access(1'b0, ADDR_ID, 32'h0, captured);
        if (!captured[33]) begin
          fail("REG_ACCESS read of a map word during a session: ERROR not set");
        end
      end
      begin
        reg_read(ADDR_STATUS, status);
        if (!status[BUSY]) begin
          fail($sformatf("STATUS %08h during a session", status));
        end
        reg_write(ADDR_GROUPS, 32'd1);
        reg_check(ADDR_GROUPS, 32'(case_groups));
        reg_write(ADDR_SHIFT_LEN, 32'd7);
        reg_check(ADDR_SHIFT_LEN, 32'(case_shift_len));
        reg_write(ADDR_SEED, 32'h0000_0001);
        reg_check(ADDR_SEED, case_seed);
        reg_write(ADDR_TABLE, 32'h0002_0100);
        reg_check(ADDR_TABLE, 32'(case_table[0]));
        expect_error(1'b0, map_address(2, 0, 1), "map read during a session");
        expect_error(1'b1, map_address(2, 0, 3), "map write during a session");
        expect_error(1'b0, gold_address(0, 0, 0), "golden read during a session");
        expect_error(1'b1, gold_address(1, 0, 1), "golden write during a session");
        reg_write(ADDR_CTRL, CTRL_START);
        ahb.write(ADDR_CTRL, CTRL_MBIST_START, error);
        if (!error) begin
          fail("AHB MBIST_START during a session answered OKAY, expected ERROR");
        end
        repeat (20) begin
          reg_read(ADDR_STATUS, status);
          if (status[MBIST_BUSY]) begin
            fail("MBIST_START during a session was not ignored");
          end
        end
        if (outputs_done) begin
          fail("session ended before the accesses were made");
        end
      end
    join
    wait_outputs_done("session under accesses");
    wait_done("session under accesses", status);
    expect_pass(status, "session under accesses");

    // Start a session through the TAP and send MBIST_START over AHB at once
    // The hclk copy of STATUS still shows no session, so only the ERROR answer tells the host.
    note("collide: MBIST_START over AHB right after a START through the TAP");
    arm(case_groups);
    tap.access(1'b1, ADDR_CTRL, CTRL_START, captured);
    ahb.write(ADDR_CTRL, CTRL_MBIST_START, error);
    if (!error) begin
      fail("AHB MBIST_START right after a TAP START answered OKAY, expected ERROR");
    end
    repeat (20) begin
      reg_read(ADDR_STATUS, status);
      if (status[MBIST_BUSY] || status[MBIST_DONE]) begin
        fail($sformatf("STATUS %08h after an MBIST_START answered ERROR", status));
      end
    end
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    if (captured[33:32] !== 2'b01) begin
      fail($sformatf("REG_ACCESS START: DONE %0b, ERROR %0b", captured[32], captured[33]));
    end
    wait_outputs_done("session started through the TAP");
    wait_done("session started through the TAP", status);
    expect_pass(status, "session started through the TAP");

    // Send START and MBIST_START in one write
    note("collide: START and MBIST_START in one write");
    arm(case_groups);
    reg_write(ADDR_CTRL, CTRL_START | CTRL_MBIST_START);
    polls = 0;
    busy_seen = 1'b0;
    do begin
      reg_read(ADDR_STATUS, status);
      busy_seen = busy_seen | status[MBIST_BUSY];
      polls++;
    end while (!(status[DONE] && !status[BUSY]) && polls < 20000);
    if (!outputs_done) begin
      fail("START with MBIST_START: no session ran");
    end
    if (busy_seen || status[MBIST_DONE]) begin
      fail($sformatf("START with MBIST_START also started MBIST (STATUS %08h)", status));
    end
    expect_pass(status, "START with MBIST_START");
  endtask

  // Write one address from both ports
  // The AHB write starts offset_ns after Update-DR. The order is 1 when the TAP write lands last.
  task automatic collide_once(input logic [15:0] addr, input real offset_ns, input int trial, output int order);
    logic [31:0] from_tap;
    logic [31:0] from_ahb;
    logic [31:0] data;
    logic [48:0] captured;
    logic        error;

    from_tap = 32'hA500_0000 | 32'(trial);
    from_ahb = 32'h5B00_0000 | 32'(trial);
    fork
      tap.access(1'b1, addr, from_tap, captured);
      begin
        @(tap.last_shift);
        #(20.0 + offset_ns);
        ahb.write(addr, from_ahb, error);
        if (error) begin
          fail($sformatf("collide %0d: AHB write of 0x%04h answered ERROR", trial, addr));
        end
      end
    join
    reg_read(addr, data);
    order = data == from_tap ? 1 : data == from_ahb ? 2 : 0;
    if (order == 0) begin
      fail($sformatf("collide %0d: 0x%04h reads %08h, neither write (%08h, %08h)", trial, addr, data, from_tap, from_ahb));
    end
  endtask

  // Core reset run

  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] word_before;
    logic [31:0] value;
    logic [48:0] captured;
    logic [63:0] scan;
    logic [7:0]  tap_bits;
    logic        error;
    logic        dropped;
    logic        done;
    logic        reset_seen;
    logic        ready_seen;
    int          ticket;
    int          tickets [$];
    int          polls;
    int          last_okay;

    load_session("reset");
    reg_write(map_address(3, 200, 0), 32'h0);
    reg_write(map_address(3, 200, 3), 32'h1357_2468);

    // Reset the core during group 1
    note("reset_core: core reset during group 1");
    arm(case_groups);
    reg_write(ADDR_CTRL, CTRL_START);
    wait_group(1);
    check_mode = FREE;
    #0.37;
    core_rst_n = 1'b0;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[CORE_RESET] && polls < 50);
    if (!status[CORE_RESET]) begin
      fail($sformatf("CORE_RESET not set with core_rst_n low (STATUS %08h)", status));
    end
    expect_error(1'b1, ADDR_SEED, "register write in core reset");
    expect_error(1'b0, map_address(0, 0, 0), "map read in core reset");
    reg_check(ADDR_ID, ID_VALUE);
    repeat (16) @(posedge core_clk);
    check_mode = QUIET;
    tap_write(map_address(3, 200, 3), 32'hDEAD_0001, done, error);
    if (!error) begin
      fail("REG_ACCESS write in core reset: ERROR not reported");
    end
    #0.21;
    core_rst_n = 1'b1;
    wait_core_ready("after core reset");
    reg_read(ADDR_STATUS, status);
    if (status[BUSY] || status[MBIST_BUSY]) begin
      fail($sformatf("core reset did not stop the session (STATUS %08h)", status));
    end
    reg_check(map_address(3, 200, 3), 32'h1357_2468);
    expect_quiet(100, "after core reset");

    // Rerun from the kept maps and goldens
    configure();
    run_session("session after core reset", CTRL_START, status);
    expect_pass(status, "session after core reset");

    // Reset the core while an AHB write crosses
    note("reset_core: core reset during AHB writes");
    for (int k = 0; k < 6; k++) begin
      reg_read(map_address(3, 201, 3), word_before);
      value = 32'hC0DE_0000 | 32'(k);
      ahb.issue(1'b1, map_address(3, 201, 3), value, ticket);
      repeat (k + 1) @(posedge hclk);
      #0.4;
      core_rst_n = 1'b0;
      ahb.collect(ticket, data, error, dropped);
      repeat (10) @(posedge core_clk);
      core_rst_n = 1'b1;
      wait_core_ready("after core reset");
      reg_read(map_address(3, 201, 3), data);
      if (!error && data != value) begin
        fail($sformatf("core reset %0d: write answered OKAY but the word reads %08h, not %08h", k, data, value));
      end else if (data != value && data != word_before) begin
        fail($sformatf("core reset %0d: word reads %08h", k, data));
      end
      reg_write(map_address(3, 201, 3), ~value);
      repeat (100) @(posedge core_clk);
      reg_check(map_address(3, 201, 3), ~value);
    end

    // Stream accesses across the release
    note("reset_core: accesses back to back across the release");
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    for (int i = 0; i < 48; i++) begin
      ahb.issue(1'b0, ADDR_STATUS, 32'h0, ticket);
      tickets.push_back(ticket);
      ahb.issue(1'b1, map_address(3, 202, 3), 32'hF000_0000 | 32'(i), ticket);
      tickets.push_back(ticket);
    end
    repeat (60) @(posedge hclk);
    #0.13;
    core_rst_n = 1'b1;
    reset_seen = 1'b0;
    ready_seen = 1'b0;
    last_okay = -1;
    for (int i = 0; i < 48; i++) begin
      ahb.collect(tickets.pop_front(), status, error, dropped);
      if (status[CORE_RESET]) begin
        reset_seen = 1'b1;
        if (ready_seen) begin
          fail("CORE_RESET set again after clearing");
        end
      end else if (reset_seen) begin
        ready_seen = 1'b1;
      end
      ahb.collect(tickets.pop_front(), data, error, dropped);
      if (!error) begin
        last_okay = i;
      end else if (ready_seen) begin
        fail($sformatf("write %0d after CORE_RESET cleared answered ERROR", i));
      end
    end
    if (!reset_seen || !ready_seen || last_okay < 0) begin
      fail($sformatf("back-to-back accesses: reset seen %0b, ready seen %0b", reset_seen, ready_seen));
    end else begin
      reg_check(map_address(3, 202, 3), 32'hF000_0000 | 32'(last_okay));
    end

    // Reset the core while a TAP access crosses
    note("reset_core: core reset during a REG_ACCESS write");
    reg_write(map_address(3, 203, 3), 32'h0000_A5A5);
    fork
      tap.access(1'b1, map_address(3, 203, 3), 32'h0000_5A5A, captured);
      begin
        @(tap.last_shift);
        #(27.0);
        core_rst_n = 1'b0;
        #(30.0);
        core_rst_n = 1'b1;
      end
    join
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    wait_core_ready("after core reset");
    reg_read(map_address(3, 203, 3), data);
    if (captured[32] && !captured[33] && data != 32'h0000_5A5A) begin
      fail($sformatf("REG_ACCESS write reported done but the word reads %08h", data));
    end else if (data != 32'h0000_5A5A && data != 32'h0000_A5A5) begin
      fail($sformatf("REG_ACCESS write across a core reset left %08h", data));
    end
    reg_write(map_address(3, 203, 3), 32'h0000_C3C3);
    repeat (20) tap.step(1'b0, 1'b0, done);
    reg_check(map_address(3, 203, 3), 32'h0000_C3C3);

    // Stop tck at three points of a request's crossing
    for (int k = 0; k < 3; k++) begin
      note($sformatf("reset_core: core reset with tck stopped %0d cycles after Update-DR", 1 + 2 * k));
      reg_write(map_address(3, 204 + k, 3), 32'h1111_0000 | 32'(k));
      tap.shift_dr(49, {15'h0, 1'b1, map_address(3, 204 + k, 3), 32'h2222_0000 | 32'(k)}, scan);
      tap.steps(1'b0, 2 * k);
      tap.stop();
      #100;
      reg_read(map_address(3, 204 + k, 3), data);
      note($sformatf("reset_core: word reads %08h with tck stopped", data));
      reg_write(map_address(3, 204 + k, 3), 32'h3333_0000 | 32'(k));
      #20;
      core_rst_n = 1'b0;
      #30;
      core_rst_n = 1'b1;
      wait_core_ready("after core reset");
      #100;
      reg_check(map_address(3, 204 + k, 3), 32'h3333_0000 | 32'(k));
      tap.start();
      tap.steps(1'b0, 10);
      reg_check(map_address(3, 204 + k, 3), 32'h3333_0000 | 32'(k));
    end
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    tap_write_ok(map_address(3, 204, 3), 32'h0000_4444, "REG_ACCESS after tck restarts");
    reg_check(map_address(3, 204, 3), 32'h0000_4444);
    reg_check(map_address(3, 205, 3), 32'h3333_0001);

    // Access over the TAP as soon as its STATUS shows the core ready
    note("reset_core: REG_ACCESS right after a core reset");
    core_rst_n = 1'b0;
    polls = 0;
    do begin
      tap_status(tap_bits);
      polls++;
    end while (!tap_bits[TAP_CORE_RESET] && polls < 10);
    if (!tap_bits[TAP_CORE_RESET]) begin
      fail("TAP STATUS: CORE_RESET not set in core reset");
    end
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      tap_status(tap_bits);
      polls++;
    end while (tap_bits[TAP_CORE_RESET] && polls < 10);
    tap_write_ok(ADDR_SEED, 32'h0BAD_CAFE, "REG_ACCESS right after core reset");
    reg_check(ADDR_SEED, 32'h0BAD_CAFE);

    // Reset the core for two cycles in the checkerboard half of March C-
    // Cycle 3000 falls in its (r0,w1) element (cycles 2816 to 3327), where neighbouring reads expect inverse words.
    // The macros are clean, so no log may show a failure, whatever reads the reset cuts short.
    note("reset_core: two-cycle core reset during March C-");
    lbist_sram_fault_pkg::clear_faults();
    reg_write(ADDR_CTRL, CTRL_MBIST_START);
    repeat (3000) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_core_ready("after core reset during March C-");
    reg_read(ADDR_STATUS, status);
    if (status[MBIST_BUSY] || status[MBIST_FAIL]) begin
      fail($sformatf("core reset during March C-: STATUS %08h, MBIST_BUSY %0b, MBIST_FAIL %0b", status,
                     status[MBIST_BUSY], status[MBIST_FAIL]));
    end
    for (int m = 0; m < 6; m++) begin
      reg_read(ADDR_MBIST_LOG + 16'(4 * m), data);
      if (data[12]) begin
        fail($sformatf("core reset during March C-: MBIST_LOG%0d %08h shows a failure", m, data));
      end
    end
  endtask

  // Fabric reset run

  task automatic run_reset_fabric();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] word_before;
    logic [31:0] value;
    logic        error;
    logic        dropped;
    int          ticket;
    int          first_ticket;
    int          tickets [$];

    load_session("reset");

    // Reset the fabric during group 1 with reads in flight
    note("reset_fabric: hresetn during group 1");
    arm(case_groups);
    reg_write(ADDR_CTRL, CTRL_START);
    wait_group(1);
    for (int n = 0; n < 4; n++) begin
      ahb.issue(1'b0, ADDR_SEED, 32'h0, ticket);
      tickets.push_back(ticket);
    end
    repeat (3) @(posedge hclk);
    #0.3;
    hresetn <= 1'b0;
    repeat (6) @(posedge hclk);

    // The master leaves reset with the slave and starts on the next edge
    release_fabric_reset();
    #0.1;
    ahb.issue(1'b0, ADDR_STATUS, 32'h0, first_ticket);
    while (tickets.size() > 0) begin
      ahb.collect(tickets.pop_front(), data, error, dropped);
    end
    ahb.collect(first_ticket, status, error, dropped);
    if (error || dropped || !status[BUSY]) begin
      fail($sformatf("first transfer after hresetn: error %0b, dropped %0b, STATUS %08h", error, dropped, status));
    end
    reg_check(ADDR_SEED, case_seed);
    wait_outputs_done("session across a fabric reset");
    wait_done("session across a fabric reset", status);
    expect_pass(status, "session across a fabric reset");

    // Reset the fabric while an SRAM write crosses
    note("reset_fabric: hresetn during AHB writes");
    for (int k = 0; k < 6; k++) begin
      reg_read(map_address(2, 210, 3), word_before);
      value = 32'hFAB0_0000 | 32'(k);
      ahb.issue(1'b1, map_address(2, 210, 3), value, ticket);
      repeat (k + 1) @(posedge hclk);
      #0.45;
      hresetn <= 1'b0;
      repeat (4) @(posedge hclk);
      release_fabric_reset();
      #0.1;
      ahb.issue(1'b1, ADDR_SEED, 32'h5EED_0000 | 32'(k), first_ticket);
      ahb.collect(ticket, data, error, dropped);
      ahb.collect(first_ticket, data, error, dropped);
      if (error || dropped) begin
        fail($sformatf("fabric reset %0d: first write after hresetn not carried", k));
      end
      reg_check(ADDR_SEED, 32'h5EED_0000 | 32'(k));
      reg_read(map_address(2, 210, 3), data);
      if (data != value && data != word_before) begin
        fail($sformatf("fabric reset %0d: word reads %08h", k, data));
      end
      reg_write(map_address(2, 210, 3), ~value);
      repeat (100) @(posedge core_clk);
      reg_check(map_address(2, 210, 3), ~value);
    end

    // Make a transfer in the first cycle after hresetn
    check_first_transfers();
  endtask

  // TAP reset run

  task automatic run_reset_tap();
    logic [31:0] status;
    logic [31:0] data;
    logic [48:0] captured;
    logic [63:0] scan;
    logic [7:0]  tap_bits;
    int          polls;

    load_session("reset");

    // Start a session from the TAP and pulse trst_n during group 1
    note("reset_tap: session started over REG_ACCESS, trst_n during group 1");
    tap_select(IR_REG_ACCESS);
    arm(case_groups);
    tap.access(1'b1, ADDR_CTRL, CTRL_START, captured);
    wait_group(1);
    #3.3;
    tap.pulse_trst(30.0);
    tap.leave_reset();
    tap_instruction = IR_IDCODE;
    tap_check_idcode("after trst_n");
    wait_outputs_done("session across a TAP reset");
    polls = 0;
    do begin
      tap_status(tap_bits);
      polls++;
    end while (!tap_bits[TAP_DONE] && polls < 20);
    if (!tap_bits[TAP_DONE] || !tap_bits[TAP_PASS] || tap_bits[TAP_BUSY]) begin
      fail($sformatf("TAP STATUS %08b after the session", tap_bits));
    end
    wait_done("session across a TAP reset", status);
    expect_pass(status, "session across a TAP reset");

    // Pulse trst_n with tck stopped
    note("reset_tap: trst_n with tck stopped");
    tap_select(IR_REG_ACCESS);
    tap.stop();
    #7;
    tap.pulse_trst(40.0);
    #5;
    tap.leave_reset();
    tap_instruction = IR_IDCODE;
    tap_check_idcode("trst_n with tck stopped");

    // Check BYPASS and an unlisted code
    tap_select(IR_BYPASS);
    tap.shift_dr(9, 64'h0B5, scan);
    expect_equal("BYPASS", scan[8:0], {8'hB5, 1'b0});
    tap_select(4'b0101);
    tap.shift_dr(9, 64'h14A, scan);
    expect_equal("unlisted instruction", scan[8:0], {8'h4A, 1'b0});

    // Pulse trst_n just after an Update-DR, then access at once
    note("reset_tap: trst_n just after a REG_ACCESS write");
    reg_write(map_address(1, 220, 3), 32'h0000_7777);
    tap_select(IR_REG_ACCESS);
    tap.shift_dr(49, {15'h0, 1'b1, map_address(1, 220, 3), 32'h0000_8888}, scan);
    #3;
    tap.pulse_trst(30.0);
    tap.leave_reset();
    tap_instruction = IR_IDCODE;
    tap_write_ok(ADDR_SEED, 32'h07A9_0001, "first REG_ACCESS after trst_n");
    reg_check(ADDR_SEED, 32'h07A9_0001);
    reg_read(map_address(1, 220, 3), data);
    if (data != 32'h0000_7777 && data != 32'h0000_8888) begin
      fail($sformatf("REG_ACCESS write across trst_n left %08h", data));
    end
    reg_write(map_address(1, 220, 3), 32'h0000_9999);
    tap.steps(1'b0, 20);
    reg_check(map_address(1, 220, 3), 32'h0000_9999);

    // Pulse trst_n in Shift-DR, then release it with TMS 0 on the first edge
    check_tdo_en_trst();
    check_trst_release();
  endtask

  // First transfer after hresetn

  // Pulse hresetn for three hclk cycles and start a transfer just after the edge that releases it
  // The transfer's address phase is then sampled by the first edge with hresetn high. Both change
  // 100 ps after the edge, because a change made on the edge itself races the slave's flops.
  task automatic first_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error, output int held, output int waits);
    ahb.manual = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn <= 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    hresetn <= 1'b1;
    ahb.drive_address(write, addr);
    ahb.finish_transfer(wdata, rdata, error, held, waits);
    ahb.manual = 1'b0;
  endtask

  function automatic string response_name(logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic check_first_transfers();
    logic [31:0] data;
    logic [31:0] seed;
    logic        error;
    int          held;
    int          waits;

    // Hold a known SEED, which hresetn leaves alone
    note("reset_fabric: SEED write with its address phase on the first edge with hresetn high");
    reg_write(ADDR_SEED, 32'h1111_1111);
    reg_check(ADDR_SEED, 32'h1111_1111);

    // Write SEED in the first cycle after hresetn
    first_transfer(1'b1, ADDR_SEED, 32'h2222_2222, data, error, held, waits);
    if (held != 0) begin
      fail($sformatf("reset_fabric: ahb_hreadyout low on the first %0d edges with hresetn high", held));
    end
    reg_read(ADDR_SEED, seed);
    if (seed != 32'h2222_2222) begin
      fail($sformatf("reset_fabric: SEED write in the first cycle after hresetn answered %s after %0d wait states, but SEED reads %08h, not 22222222",
                     response_name(error), waits, seed));
    end else if (error) begin
      fail("reset_fabric: SEED write in the first cycle after hresetn carried out but answered ERROR");
    end else begin
      note($sformatf("reset_fabric: SEED write carried out, %0d wait states", waits));
    end

    // Read SEED in the first cycle after a second pulse
    reg_write(ADDR_SEED, 32'h3333_3333);
    reg_check(ADDR_SEED, 32'h3333_3333);
    note("reset_fabric: SEED read with its address phase on the first edge with hresetn high");
    first_transfer(1'b0, ADDR_SEED, 32'h0, data, error, held, waits);
    if (held != 0) begin
      fail($sformatf("reset_fabric: ahb_hreadyout low on the first %0d edges with hresetn high", held));
    end
    if (error || data != 32'h3333_3333) begin
      fail($sformatf("reset_fabric: SEED read in the first cycle after hresetn returned %08h with %s after %0d wait states, but SEED holds 33333333",
                     data, response_name(error), waits));
    end else begin
      note($sformatf("reset_fabric: SEED read returned %08h, %0d wait states", data, waits));
    end
    reg_check(ADDR_SEED, 32'h3333_3333);
    reg_check(ADDR_ID, ID_VALUE);
  endtask

  // Memory BIST restarts

  task automatic wait_mbist_done(input string label, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!(status[MBIST_DONE] && !status[MBIST_BUSY]) && polls < 20000);
    if (!status[MBIST_DONE] || status[MBIST_BUSY]) begin
      fail($sformatf("%s: MBIST did not end (STATUS %08h)", label, status));
      finish_run();
    end
  endtask

  // Start March C- again once the last run has ended, with a STATUS read right behind the write
  task automatic restart_mbist(input int idle);
    logic [31:0] status;
    logic [31:0] data;
    logic        error;
    logic        dropped;
    logic        ended;
    logic        busy_seen;
    int          write_ticket;
    int          ticket;
    int          polls;
    int          stale_polls;
    real         written_ns;
    real         busy_first_ns;
    real         busy_last_ns;
    real         cycles;
    string       label;

    label = $sformatf("march_tap, MBIST_START %0d cycles after the last run ended", idle);
    repeat (idle) @(posedge hclk);
    #0.1;
    ahb.issue(1'b1, ADDR_CTRL, CTRL_MBIST_START, write_ticket);
    ahb.issue(1'b0, ADDR_STATUS, 32'h0, ticket);
    ahb.collect(write_ticket, data, error, dropped);
    if (error || dropped) begin
      fail($sformatf("%s: write not OKAY", label));
    end
    written_ns = $realtime;

    // Poll until this run ends
    // A read that shows a finished run before March C- can have ended carries the previous result.
    busy_seen = 1'b0;
    busy_first_ns = -1.0;
    busy_last_ns = -1.0;
    polls = 0;
    stale_polls = 0;
    do begin
      ahb.collect(ticket, status, error, dropped);
      polls++;
      if (error || dropped) begin
        fail($sformatf("%s: STATUS read %0d not OKAY", label, polls));
      end
      if (status[MBIST_BUSY]) begin
        if (!busy_seen) begin
          busy_first_ns = $realtime;
        end
        busy_seen = 1'b1;
        busy_last_ns = $realtime;
      end
      ended = status[MBIST_DONE] && !status[MBIST_BUSY];
      cycles = ($realtime - written_ns) / core_period;
      if (ended && (!busy_seen || cycles < 5120.0 - 16.0)) begin
        stale_polls++;
        if (stale_polls == 1) begin
          fail($sformatf("%s: STATUS read %0d, %0.0f core cycles after the write, shows MBIST_DONE 1 and MBIST_BUSY 0 (STATUS %08h), the previous run's result",
                         label, polls, cycles, status));
        end
      end
      if (!(busy_seen && ended) && polls < 20000) begin
        ahb.issue(1'b0, ADDR_STATUS, 32'h0, ticket);
      end
    end while (!(busy_seen && ended) && polls < 20000);
    if (!(busy_seen && ended)) begin
      fail($sformatf("%s: March C- did not end (STATUS %08h)", label, status));
      finish_run();
    end

    // Check the clean result
    check_mbist_length(label, busy_first_ns, busy_last_ns);
    if (status[MBIST_FAIL]) begin
      fail($sformatf("%s: MBIST_FAIL set (STATUS %08h)", label, status));
    end
    check_mbist_logs_ahb(label);
    note($sformatf("%s: ended after %0d reads, %0d showing the previous result (STATUS %08h)", label, polls, stale_polls,
                   status));
  endtask

  // START during memory BIST

  task automatic start_during_mbist();
    logic [31:0] status;
    logic [48:0] captured;
    int          polls;

    // Check both busy flags as a host does before START
    note("poll: MBIST_START over REG_ACCESS after a passing session, then START over AHB");
    reg_read(ADDR_STATUS, status);
    if (status[BUSY] || status[MBIST_BUSY]) begin
      fail($sformatf("poll: STATUS %08h before START, BUSY %0b, MBIST_BUSY %0b", status, status[BUSY],
                     status[MBIST_BUSY]));
    end

    // Start memory BIST from the TAP
    lbist_sram_fault_pkg::clear_faults();
    tap_select(IR_REG_ACCESS);
    tap.access(1'b1, ADDR_CTRL, CTRL_MBIST_START, captured);

    // Write START and poll, testing REFUSED ahead of DONE
    check_mode = QUIET;
    reg_write(ADDR_CTRL, CTRL_START);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[REFUSED] && !status[DONE] && polls < 20000);
    if (status[REFUSED]) begin
      note($sformatf("poll: START refused after %0d reads (STATUS %08h)", polls, status));
    end else if (status[DONE]) begin
      fail($sformatf("poll: START while memory BIST runs answered OKAY, and the poll ended on DONE with REFUSED 0 after %0d reads (STATUS %08h, PASS %0b), the previous session's result",
                     polls, status, status[PASS]));
    end else begin
      fail($sformatf("poll: neither DONE nor REFUSED after START during memory BIST (STATUS %08h)", status));
    end

    // Check that memory BIST ran and no session started
    tap.access(1'b0, ADDR_ID, 32'h0, captured);
    if (!captured[32] || captured[33]) begin
      fail($sformatf("poll: MBIST_START over REG_ACCESS: DONE %0b, ERROR %0b", captured[32], captured[33]));
    end
    wait_mbist_done("poll, memory BIST started from the TAP", status);
    if (status[BUSY] || status[MBIST_FAIL]) begin
      fail($sformatf("poll: STATUS %08h after memory BIST, BUSY %0b, MBIST_FAIL %0b", status, status[BUSY],
                     status[MBIST_FAIL]));
    end
    expect_quiet(100, "poll, after memory BIST");
  endtask

  // TAP reset release

  // Scan IDCODE straight after a trst_n pulse
  // The driver's edge check is held off for the scan and its counts are checked instead.
  task automatic idcode_after_trst(input string label);
    logic [63:0] captured;
    int          misses;
    int          edges;
    int          enabled;

    tap_instruction = IR_IDCODE;
    misses = tap.enable_misses;
    edges = tap.shift_edges;
    enabled = tap.shift_enabled;
    tap.checks_on = 1'b0;
    tap.shift_dr(32, 64'h0, captured);
    tap.checks_on = 1'b1;
    misses = tap.enable_misses - misses;
    edges = tap.shift_edges - edges;
    enabled = tap.shift_enabled - enabled;
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("reset_tap, %s: IDCODE scan after trst_n read %08h, expected %08h", label, captured[31:0],
                     IDCODE_VALUE));
    end
    if (misses != 0 || enabled != edges) begin
      fail($sformatf("reset_tap, %s: tdo_en high on %0d of %0d Shift-DR edges, wrong on %0d edges of the scan", label,
                     enabled, edges, misses));
    end
    if (captured[31:0] === IDCODE_VALUE && misses == 0) begin
      note($sformatf("reset_tap, %s: IDCODE read, tdo_en high in Shift-DR", label));
    end
  endtask

  task automatic check_trst_release();
    note("reset_tap: trst_n released while tck is high, TMS 0 on the next rising edge");
    tap.trst_running(3);
    idcode_after_trst("tck running");

    // Bring the controller back with TMS high on the first edge
    tap.pulse_trst(30.0);
    tap.leave_reset();
    tap_check_idcode("reset_tap, after a second trst_n");

    note("reset_tap: trst_n released with tck stopped low, TMS 0 before tck restarts");
    tap.trst_stopped(3);
    idcode_after_trst("tck stopped");
  endtask

  // tdo_en across trst_n

  // Watch tdo_en between tck edges
  // It may rise only on a falling edge in Shift-DR or Shift-IR. The driver samples it on rising edges only.
  logic enable_watch = 1'b0;

  always @(tdo_en) begin
    if (enable_watch && tdo_en !== 1'b0 && !tap.in_shift()) begin
      fail($sformatf("reset_tap: tdo_en rose to %0b outside Shift-DR and Shift-IR, in TAP state %s after trst_n (tck %0b)",
                     tdo_en, tap.state_name(), tck));
    end
  end

  task automatic check_tdo_en_trst();
    // Stop tck in Shift-DR of a BYPASS scan
    note("reset_tap: BYPASS scan, tck stopped low in Shift-DR, then trst_n");
    tap_select(IR_BYPASS);
    tap.steps(1'b1, 1);
    tap.steps(1'b0, 5);
    tap.stop();
    #1;
    if (tdo_en !== 1'b1) begin
      fail($sformatf("reset_tap: tdo_en %0b with tck stopped in Shift-DR", tdo_en));
    end

    // Pulse trst_n with tck stopped
    tap.hold_trst();
    #0.1;
    if (tdo_en !== 1'b0) begin
      fail($sformatf("reset_tap: tdo_en %0b just after trst_n fell in Shift-DR", tdo_en));
    end
    enable_watch = 1'b1;
    #60;
    tap.release_trst();
    #5;

    // Restart tck with TMS high and scan IDCODE
    note("reset_tap: tck restarts in Test-Logic-Reset");
    tap.leave_reset();
    tap_instruction = IR_IDCODE;
    tap_check_idcode("reset_tap, after trst_n in Shift-DR");
    enable_watch = 1'b0;
  endtask

  // REG_ACCESS refused in flight

  // Refuse START at the last table entry, and send a second REG_ACCESS while it is checked
  // The START is in flight for the whole table check of 85 entries, and it is refused, so no session runs.
  task automatic refuse_access_in_flight();
    logic [48:0] request;
    logic [63:0] scan;
    logic [31:0] status;
    logic        unused;

    // Empty the last entry of the loaded table
    note("groups85: START over REG_ACCESS, then a second Update-DR while it is in flight");
    reg_write(ADDR_TABLE + 16'(4 * (MAX_GROUPS - 1)), 32'h0);
    reg_check(ADDR_TABLE + 16'(4 * (MAX_GROUPS - 1)), 32'h0);
    check_mode = QUIET;
    tap_select(IR_REG_ACCESS);

    // Scan START and end in Update-DR
    request = {1'b1, ADDR_CTRL, CTRL_START};
    tap.steps(1'b1, 1);
    tap.steps(1'b0, 2);
    for (int i = 0; i < 49; i++) begin
      tap.step(i == 48, request[i], unused);
    end
    tap.steps(1'b1, 1);

    // Go straight round to Update-DR with the captured bits, a read of address 0
    tap.steps(1'b1, 1);
    tap.steps(1'b0, 1);
    tap.steps(1'b1, 2);

    // Enter Run-Test/Idle, stay 16 cycles and capture
    tap.steps(1'b0, 17);
    tap.shift_dr(49, {15'h0, 1'b0, ADDR_ID, 32'h0}, scan);
    if (!scan[32] || !scan[33]) begin
      fail($sformatf("groups85: REG_ACCESS refused while a START was in flight, but the next capture shows DONE %0b, ERROR %0b (data %08h)",
                     scan[32], scan[33], scan[31:0]));
    end else begin
      note("groups85: the refused access captured with DONE 1, ERROR 1");
    end
    tap.steps(1'b0, 4);

    // Check that the START itself was refused by the table check
    reg_read(ADDR_STATUS, status);
    if (!status[REFUSED] || status[BUSY]) begin
      fail($sformatf("groups85: START with entry 84 empty not refused (STATUS %08h)", status));
    end
    expect_quiet(100, "groups85, START refused at entry 84");

    // Restore the entry
    reg_write(ADDR_TABLE + 16'(4 * (MAX_GROUPS - 1)), 32'(case_table[MAX_GROUPS - 1]));
    reg_check(ADDR_TABLE + 16'(4 * (MAX_GROUPS - 1)), 32'(case_table[MAX_GROUPS - 1]));
  endtask

  real   watchdog_ns = 0.0;

  // Allow about twice each run's own length
  function automatic real run_limit_ns(string name);
    case (name)
      "groups85":   return 150000.0;
      "workload":   return 40000.0;
      "march_tap":  return 50000.0;
      "collide":    return 60000.0;
      "reset_core": return 60000.0;
      "reset_tap":  return 40000.0;
      default:      return 20000.0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_ns = run_limit_ns(test_name);
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    note($sformatf("run %s, core_clk %0.4f ns", test_name, core_period));
    power_on();
    case (test_name)
      "workload":     run_workload();
      "march_tap":    run_march_tap();
      "groups85":     run_groups85();
      "short_group":  run_short_group();
      "one_group":    run_one_group();
      "unknown":      run_unknown();
      "same_phase":   run_same_phase();
      "poll":         run_poll();
      "collide":      run_collide();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_tap":    run_reset_tap();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
