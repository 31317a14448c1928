// Tile testbench

`timescale 1ns / 1ps

module lbist_tile_tb;
  import lbist_pkg::*;

  localparam int W = COMPACT_WIDTH;
  localparam int L = CLUSTER_LATENCY;
  localparam int READOUT_BEATS = SIG_BEATS + 1;
  localparam int FOLDS = (OBS_BITS + W - 1) / W;
  localparam logic [W-1:0] POLY = misr_poly();
  localparam int CASE_GROUPS = 16;
  localparam int INSTANCES = 64;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MISMATCH_LIMIT = 10;

  // Tile ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [OBS_BITS-1:0] obs_in;
  logic [CP_BITS-1:0] cp_out;
  logic [CHANNELS-1:0] chan_out;
  logic chan_se;
  logic map_valid = 1'b0;
  logic [4:0] map_index = '0;
  logic [MAP_BEAT_BITS-1:0] map_data = '0;
  logic cmd_valid = 1'b0;
  logic [2:0] cmd_op = '0;
  logic [15:0] cmd_arg = '0;
  logic sig_valid;
  logic [SIG_BEAT_BITS-1:0] sig_data;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // Cluster controls
  logic [OBS_BITS-1:0] unknown_bits = '0;
  logic [31:0] random_seed = 32'd1;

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

  lbist_cluster_model cluster (
    .clk      (core_clk),
    .cp_out   (cp_out),
    .chan_out (chan_out),
    .chan_se  (chan_se),
    .unknown  (unknown_bits),
    .seed     (random_seed),
    .obs_in   (obs_in)
  );

  // Clock
  real period_ns = 0.8888;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns given, clock at %0.4f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Contract rules

  function automatic logic [PRPG_BITS-1:0] prpg_next(input logic [PRPG_BITS-1:0] state);
    return {state[PRPG_BITS-2:0], 1'b0} ^ (state[PRPG_BITS-1] ? PRPG_POLY : '0);
  endfunction

  function automatic logic [CHANNELS-1:0] channels(input logic [PRPG_BITS-1:0] state);
    logic [CHANNELS-1:0] chan;
    for (int c = 0; c < CHANNELS; c++) begin
      int a;
      int b;
      int d;
      a = c % 32;
      b = (a + 5 + 2 * (c / 32)) % 32;
      d = (a + 13 + 3 * (c / 32)) % 32;
      chan[c] = state[a] ^ state[b] ^ state[d];
    end
    return chan;
  endfunction

  function automatic logic [CP_BITS-1:0] control_points(input logic [CHANNELS-1:0] chan,
                                                       input logic [CP_BITS-1:0] enables);
    logic [CP_BITS-1:0] points;
    for (int i = 0; i < CP_BITS; i++) begin
      points[i] = enables[i] & (chan[i % 128] ^ chan[(i % 128 + 17 + 32 * (i / 128)) % 128]);
    end
    return points;
  endfunction

  function automatic logic [W-1:0] fold(input logic [OBS_BITS-1:0] word);
    logic [FOLDS*W-1:0] wide;
    logic [W-1:0] folded;
    wide = (FOLDS * W)'(word);
    folded = '0;
    for (int k = 0; k < FOLDS; k++) begin
      folded ^= wide[k*W +: W];
    end
    return folded;
  endfunction

  function automatic logic [W-1:0] misr_next(input logic [W-1:0] state, input logic [W-1:0] data);
    return {state[W-2:0], 1'b0} ^ (state[W-1] ? POLY : '0) ^ data;
  endfunction

  // Case files from the reference model
  string case_dir;
  logic [31:0] case_params [0:2];
  logic [17:0] case_table [0:CASE_GROUPS-1];
  logic [MAP_BEAT_BITS-1:0] case_beats [0:CASE_GROUPS*MAP_BEATS-1];
  logic [OBS_BITS-1:0] case_unknown [0:CASE_GROUPS-1];
  logic [W-1:0] case_signatures [0:CASE_GROUPS-1];
  logic [31:0] case_lengths [0:CASE_GROUPS-1];
  int case_groups;
  int case_next_group;

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    case_params = '{default: 'x};
    $readmemh({case_dir, "/params.hex"}, case_params);
    $readmemh({case_dir, "/table.hex"}, case_table);
    $readmemh({case_dir, "/beats.hex"}, case_beats);
    $readmemh({case_dir, "/unknown.hex"}, case_unknown);
    $readmemh({case_dir, "/signatures.hex"}, case_signatures);
    $readmemh({case_dir, "/lengths.hex"}, case_lengths);
    if ($isunknown(case_params[2]) || case_params[2] == 0 || case_params[2] > CASE_GROUPS) begin
      $display("BENCH FAIL: cannot read case %s (group count %h)", case_dir, case_params[2]);
      $finish;
    end
    case_groups = int'(case_params[2]);
    case_next_group = 0;
    $display("case %s: seed %h, shift_len %0d, %0d groups", case_dir, case_params[0], case_params[1], case_groups);
  endtask

  // Mismatch reporting
  int mismatches = 0;
  string first_mismatch = "";
  int cycle = 0;
  bit checking = 1'b0;

  task automatic mismatch(input string text);
    string line;
    line = $sformatf("cycle %0d %s", cycle, text);
    mismatches++;
    if (mismatches == 1) begin
      first_mismatch = line;
    end
    if (mismatches <= MISMATCH_LIMIT) begin
      $display("MISMATCH %s", line);
    end
    if (mismatches == MISMATCH_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches, first at %s", mismatches, first_mismatch);
      $finish;
    end
  endtask

  task automatic compare_bits(input string signal, input logic [1023:0] expected, input logic [1023:0] got,
                              input int width);
    int differ;
    int first;
    if ((got ^ expected) == '0) return;
    differ = 0;
    first = -1;
    for (int i = 0; i < width; i++) begin
      if (got[i] !== expected[i]) begin
        differ++;
        if (first < 0) first = i;
      end
    end
    if (differ > 0) begin
      mismatch($sformatf("%s[%0d]: expected %b, got %b (%0d of %0d bits differ)",
                         signal, first, expected[first], got[first], differ, width));
    end
  endtask

  // Reference state of the tile, kept at the command ports
  logic [PRPG_BITS-1:0] ref_prpg = 32'd1;
  int ref_shift_len = 1;
  logic [MAP_BITS-1:0] shadow_map = '0;
  logic [MAP_BEATS-1:0] arrived = '0;
  logic [CP_BITS-1:0] active_enables = '0;
  logic [OBS_BITS-1:0] active_masks = '0;
  logic [2:0] flags = '0;
  int running = -1;
  int pending_group = -1;
  int pending_until = -1;
  int next_instance = 0;

  // Group instances
  int inst_phase [INSTANCES];
  logic [CP_BITS-1:0] inst_enables [INSTANCES];
  logic [OBS_BITS-1:0] inst_masks [INSTANCES];
  logic [OBS_BITS-1:0] inst_unknown [INSTANCES];
  logic [W-1:0] inst_model [INSTANCES];
  bit inst_has_model [INSTANCES];
  int inst_case_group [INSTANCES];
  bit inst_alive [INSTANCES];
  int inst_previous [INSTANCES];
  bit inst_ended_by_end [INSTANCES];
  logic [15:0] inst_status [INSTANCES];
  int inst_words [INSTANCES];
  int inst_head [INSTANCES];
  int inst_tail [INSTANCES];
  logic [W-1:0] chain_now [INSTANCES][3];
  logic [W-1:0] chain_back1 [INSTANCES][3];
  logic [W-1:0] chain_back2 [INSTANCES][3];
  logic [W-1:0] readout_sig [INSTANCES];

  // Events seen at the outputs, keyed by cycle
  int start_at [int];
  bit stop_at [int];
  bit reset_at [int];
  int word_group [int];
  int status_at [int];
  logic [15:0] seed_low_at [int];
  logic [15:0] seed_high_at [int];
  int shift_len_at [int];
  int beat_group [int];
  int beat_number [int];

  // Session results
  logic [W-1:0] slice_state [PHASES];
  bit slice_exact [PHASES];
  int readouts = 0;
  int expected_readouts = 0;
  int switch_idle = 0;
  int other_idle = 0;
  bit exact_signatures = 1'b1;

  // Timing records
  int output_starts [$];
  int output_stops [$];
  int readout_starts [$];
  int readout_lengths [$];

  task automatic end_group(input int t, input bit with_readout);
    if (running < 0) return;
    if (with_readout) begin
      status_at[t + 4 + L] = running;
      for (int k = 0; k < READOUT_BEATS; k++) begin
        beat_group[t + 8 + L + k] = running;
        beat_number[t + 8 + L + k] = k;
      end
      expected_readouts++;
    end else begin
      inst_alive[running] = 1'b0;
    end
    running = -1;
  endtask

  task automatic note_command(input logic [2:0] op, input logic [15:0] arg);
    int t;
    t = cycle;
    case (op)
      CMD_CLEAR: begin
        end_group(t, 1'b0);
        stop_at[t + 4] = 1'b1;
        flags = '0;
        arrived = '0;
        active_enables = '0;
        active_masks = '0;
        pending_group = -1;
        for (int p = 0; p < PHASES; p++) begin
          slice_state[p] = '0;
          slice_exact[p] = 1'b1;
        end
      end
      CMD_SEED_LO: seed_low_at[t + 3] = arg;
      CMD_SEED_HI: seed_high_at[t + 3] = arg;
      CMD_SHIFT_LEN: shift_len_at[t + 3] = int'(arg[7:0]);
      CMD_GROUP: begin
        int id;
        id = next_instance % INSTANCES;
        next_instance++;

        // Swap the map only when complete
        if (&arrived) begin
          active_enables = shadow_map[CP_BITS-1:0];
          active_masks = shadow_map[MAP_BITS-1:CP_BITS];
          arrived = '0;
          pending_group = id;
          pending_until = t + 2 + L;
        end else begin
          flags[STAT_MAP_INCOMPLETE] = 1'b1;
          pending_group = -1;
        end

        inst_phase[id] = int'(arg[1:0]);
        inst_enables[id] = active_enables;
        inst_masks[id] = active_masks;
        inst_unknown[id] = '0;
        inst_has_model[id] = 1'b0;
        inst_case_group[id] = -1;
        if (case_next_group < case_groups) begin
          inst_unknown[id] = case_unknown[case_next_group];
          inst_model[id] = case_signatures[case_next_group];
          inst_has_model[id] = 1'b1;
          inst_case_group[id] = case_next_group;
          if (int'(case_table[case_next_group][17:16]) != inst_phase[id]) begin
            $display("BENCH FAIL: bench sent phase %0d for case group %0d", inst_phase[id], case_next_group);
            $finish;
          end
          case_next_group++;
        end
        inst_alive[id] = 1'b1;
        inst_previous[id] = running;
        inst_ended_by_end[id] = 1'b0;
        inst_words[id] = 0;
        inst_head[id] = 0;
        inst_tail[id] = 0;
        for (int h = 0; h < 3; h++) begin
          chain_now[id][h] = '0;
          chain_back1[id][h] = '0;
          chain_back2[id][h] = '0;
        end

        end_group(t, 1'b1);
        running = id;
        start_at[t + 4] = id;
      end
      CMD_END: begin
        if (running >= 0) inst_ended_by_end[running] = 1'b1;
        end_group(t, 1'b1);
        stop_at[t + 4] = 1'b1;
      end
      default: flags[STAT_CMD_ERROR] = 1'b1;
    endcase
  endtask

  task automatic note_beat(input int index, input logic [MAP_BEAT_BITS-1:0] data);
    if (index >= MAP_BEATS) return;
    shadow_map[MAP_BEAT_BITS*index +: MAP_BEAT_BITS] = data;
    if (index >= MAP_CP_BEATS && pending_group >= 0 && cycle <= pending_until) begin
      // A mask beat before the pending swap still reaches the swapped masks
      inst_masks[pending_group][MAP_BEAT_BITS*(index-MAP_CP_BEATS) +: MAP_BEAT_BITS] = data;
      flags[STAT_MAP_OVERRUN] = 1'b1;
    end else begin
      arrived[index] = 1'b1;
    end
  endtask

  task automatic note_reset(input bit first);
    int t;
    int later [$];
    t = cycle;
    if (running >= 0) inst_alive[running] = 1'b0;
    running = -1;

    // Drop every event after the first reset edge, which is t + 2 because
    // each unit registers core_rst_n once
    later = {};
    foreach (start_at[c]) if (c > t + 1) later.push_back(c);
    foreach (later[k]) start_at.delete(later[k]);
    later = {};
    foreach (stop_at[c]) if (c > t + 1) later.push_back(c);
    foreach (later[k]) stop_at.delete(later[k]);
    later = {};
    foreach (seed_low_at[c]) if (c > t) later.push_back(c);
    foreach (later[k]) seed_low_at.delete(later[k]);
    later = {};
    foreach (seed_high_at[c]) if (c > t) later.push_back(c);
    foreach (later[k]) seed_high_at.delete(later[k]);
    later = {};
    foreach (shift_len_at[c]) if (c > t) later.push_back(c);
    foreach (later[k]) shift_len_at.delete(later[k]);
    later = {};
    foreach (status_at[c]) if (c > t + 1) later.push_back(c);
    foreach (later[k]) status_at.delete(later[k]);
    later = {};
    foreach (beat_group[c]) if (c > t + 1) later.push_back(c);
    foreach (later[k]) begin
      if (beat_number[later[k]] == READOUT_BEATS - 1) expected_readouts--;
      inst_alive[beat_group[later[k]]] = 1'b0;
      beat_group.delete(later[k]);
      beat_number.delete(later[k]);
    end

    if (first) reset_at[t + 2] = 1'b1;
    flags = '0;
    arrived = '0;
    active_enables = '0;
    active_masks = '0;
    pending_group = -1;
    for (int p = 0; p < PHASES; p++) begin
      slice_state[p] = '0;
      slice_exact[p] = 1'b1;
    end
  endtask

  // Stimulus
  typedef struct packed {
    logic [4:0] index;
    logic [MAP_BEAT_BITS-1:0] data;
  } beat_t;

  beat_t beat_plan [int];

  task automatic send_beat(input int index, input logic [MAP_BEAT_BITS-1:0] data);
    map_valid = 1'b1;
    map_index = 5'(index);
    map_data = data;
  endtask

  task automatic send_command(input logic [2:0] op, input logic [15:0] arg);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_arg = arg;
  endtask

  // Advance one cycle, with junk on idle inputs so that only the valid bits count
  // Inputs change a quarter period after the edge, because Verilator can let a
  // flop see a nonblocking write made by a process that resumes on its own edge.
  task automatic tick();
    @(posedge core_clk);
    #(period_ns / 4.0);
    cycle++;
    cmd_valid = 1'b0;
    cmd_op = 3'($urandom);
    cmd_arg = 16'($urandom);
    map_valid = 1'b0;
    map_index = 5'($urandom);
    map_data = {$urandom, $urandom};
    if (beat_plan.exists(cycle)) begin
      send_beat(int'(beat_plan[cycle].index), beat_plan[cycle].data);
      beat_plan.delete(cycle);
    end
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) tick();
  endtask

  task automatic reset_tile(input int cycles);
    tick();
    core_rst_n = 1'b0;
    beat_plan.delete();
    $display("cycle %0d: core_rst_n low for %0d cycles", cycle, cycles);
    repeat (cycles - 1) tick();
    tick();
    core_rst_n = 1'b1;
  endtask

  // Plan one map of the case, starting at a cycle
  task automatic plan_map(input int group, input int first_beat, input int last_beat, input int start,
                          input bit masks_first);
    int slot;
    slot = start;
    for (int k = 0; k < MAP_BEATS; k++) begin
      int index;
      index = masks_first ? (k + MAP_CP_BEATS) % MAP_BEATS : k;
      if (index >= first_beat && index <= last_beat) begin
        beat_plan[slot] = '{index: 5'(index), data: case_beats[group * MAP_BEATS + index]};
        slot++;
      end
    end
  endtask

  // Session options, set by each test before calling run_session
  bit opt_clear;
  bit opt_setup;
  bit opt_first_map;
  bit opt_masks_first;
  int opt_stream_group [CASE_GROUPS];
  int opt_stream_first [CASE_GROUPS];
  int opt_stream_last [CASE_GROUPS];
  int opt_overrun_group;
  bit opt_ignored_beats;
  int opt_reserved_group;
  int opt_reserved_op;
  int opt_abort_group;
  int opt_abort_offset;
  bit opt_doubled_map;

  task automatic default_options();
    opt_clear = 1'b1;
    opt_setup = 1'b1;
    opt_first_map = 1'b1;
    opt_masks_first = 1'b1;
    for (int g = 0; g < CASE_GROUPS; g++) begin
      opt_stream_group[g] = g + 1;
      opt_stream_first[g] = 0;
      opt_stream_last[g] = MAP_BEATS - 1;
    end
    opt_overrun_group = -1;
    opt_ignored_beats = 1'b0;
    opt_reserved_group = -1;
    opt_reserved_op = 6;
    opt_abort_group = -1;
    opt_abort_offset = 0;
    opt_doubled_map = 1'b0;
  endtask

  int last_end_cycle;

  task automatic run_session();
    int t;
    if (opt_clear) begin
      tick();
      send_command(CMD_CLEAR, 16'($urandom));
    end
    if (opt_setup) begin
      tick();
      send_command(CMD_SEED_LO, case_params[0][15:0]);
      tick();
      send_command(CMD_SEED_HI, case_params[0][31:16]);
      tick();
      send_command(CMD_SHIFT_LEN, {8'($urandom), case_params[1][7:0]});
    end

    // Load map 0
    if (opt_first_map && opt_doubled_map) begin
      for (int index = 0; index < MAP_BEATS; index++) begin
        beat_plan[cycle + 1 + 2 * index] = '{index: 5'(index), data: {$urandom, $urandom}};
        beat_plan[cycle + 2 + 2 * index] = '{index: 5'(index), data: case_beats[index]};
      end
      wait_until(cycle + 2 * MAP_BEATS + 2);
    end else if (opt_first_map) begin
      plan_map(0, 0, MAP_BEATS - 1, cycle + 1, opt_masks_first);
      wait_until(cycle + MAP_BEATS + 2);
    end

    for (int g = 0; g < case_groups; g++) begin
      tick();
      t = cycle;
      send_command(CMD_GROUP, {14'($urandom), case_table[g][17:16]});
      $display("cycle %0d: GROUP phase %0d, case group %0d, %0d cycles", t, case_table[g][17:16], g,
               case_lengths[g]);

      // Plan the next map after the mask swap
      if (opt_stream_group[g] < case_groups) begin
        plan_map(opt_stream_group[g], opt_stream_first[g], opt_stream_last[g], t + 3 + L, opt_masks_first);
      end
      if (opt_overrun_group == g) begin
        beat_plan[t + 2 + L] = '{index: 5'(MAP_CP_BEATS), data: case_beats[g * MAP_BEATS + MAP_CP_BEATS]};
        $display("cycle %0d: mask beat %0d repeated at t+2+L, inside the window", t + 2 + L, MAP_CP_BEATS);
      end

      // Beat numbers 24 to 31 must be ignored, even inside the overrun window
      if (opt_ignored_beats) begin
        for (int k = 0; k < 32 - MAP_BEATS; k++) begin
          int slot;
          slot = (k < L + 2) ? t + 1 + k : t + 3 + L + MAP_BEATS + k;
          beat_plan[slot] = '{index: 5'(MAP_BEATS + k), data: {$urandom, $urandom}};
        end
      end

      if (opt_abort_group == g) begin
        wait_until(t + opt_abort_offset);
        return;
      end
      if (opt_reserved_group == g) begin
        wait_until(t + int'(case_lengths[g]) / 2 - 1);
        tick();
        send_command(3'(opt_reserved_op), 16'($urandom));
        $display("cycle %0d: reserved command code %0d", cycle, opt_reserved_op);
      end
      wait_until(t + int'(case_lengths[g]) - 1);
    end

    tick();
    send_command(CMD_END, 16'($urandom));
    last_end_cycle = cycle;
    $display("cycle %0d: END", cycle);
    wait_until(cycle + 8 + L + READOUT_BEATS + 2);
  endtask

  // Output and readout checks, in the middle of each cycle
  int out_group = -1;
  int out_step = 0;
  logic out_active_before = 1'b0;
  int sig_run = 0;

  task automatic evaluate_readout(input int id, input logic [15:0] status);
    int phase;
    int words;
    int match_head;
    int match_tail;
    logic [W-1:0] advanced [5];
    logic [W-1:0] candidate;
    logic [W-1:0] no_drop;
    logic [W-1:0] got;
    int base;

    phase = inst_phase[id];
    words = inst_words[id];
    got = readout_sig[id];
    readouts++;

    // Advance the slice's starting state over the group's words
    base = words > 4 ? words - 4 : 0;
    advanced[0] = slice_state[phase];
    for (int s = 0; s < base; s++) advanced[0] = misr_next(advanced[0], '0);
    for (int k = 1; k < 5; k++) advanced[k] = misr_next(advanced[k-1], '0);

    // Try no dropped word first, then one, then two
    match_head = -1;
    match_tail = -1;
    no_drop = '0;
    for (int total = 0; total <= 4; total++) begin
      for (int h = 0; h <= 2; h++) begin
        int d;
        int steps;
        d = total - h;
        steps = words - h - d;
        if (d < 0 || d > 2 || steps < 0) continue;
        candidate = (d == 0) ? chain_now[id][h] : (d == 1) ? chain_back1[id][h] : chain_back2[id][h];
        candidate ^= advanced[steps - base];
        if (total == 0) no_drop = candidate;
        if (match_head < 0 && candidate == got) begin
          match_head = h;
          match_tail = d;
        end
      end
    end

    $display("cycle %0d: readout of case group %0d (phase %0d, %0d words): %h status %h%s",
             cycle, inst_case_group[id], phase, words, got, status,
             match_head > 0 || match_tail > 0 ? $sformatf(", matches with %0d first and %0d last words dropped",
                                                          match_head, match_tail) : "");

    // Blame the bench only while the outputs and this slice's earlier readouts matched
    if (inst_has_model[id] && no_drop !== inst_model[id] && mismatches == 0 && slice_exact[phase]) begin
      $display("BENCH FAIL: testbench compaction %h disagrees with the model file %h for case group %0d",
               no_drop, inst_model[id], inst_case_group[id]);
      $finish;
    end
    if (inst_has_model[id] && exact_signatures && got !== inst_model[id]) begin
      mismatch($sformatf("sig_data signature of case group %0d: expected %h, got %h%s", inst_case_group[id],
                         inst_model[id], got,
                         match_head >= 0 ? $sformatf(" (matches with %0d first and %0d last words dropped)",
                                                     match_head, match_tail) : ""));
    end
    if (match_head < 0) begin
      mismatch($sformatf("sig_data signature of case group %0d matches no candidate (expected %h, got %h)",
                         inst_case_group[id], no_drop, got));
    end
    if (status !== inst_status[id]) begin
      mismatch($sformatf("sig_data status of case group %0d: expected %h, got %h", inst_case_group[id],
                         inst_status[id], status));
    end

    // Count the dropped words at each switch
    // The tail of a group ended by GROUP is counted with the next group's head
    slice_exact[phase] = inst_has_model[id] && got === inst_model[id];
    if (match_head >= 0) begin
      slice_state[phase] = got;
      inst_head[id] = match_head;
      inst_tail[id] = match_tail;
      if (inst_previous[id] >= 0) begin
        int at_switch;
        at_switch = match_head + inst_tail[inst_previous[id]];
        if (at_switch > switch_idle) switch_idle = at_switch;
      end else if (match_head > other_idle) begin
        other_idle = match_head;
      end
      if (inst_ended_by_end[id] && match_tail > other_idle) other_idle = match_tail;
    end else begin
      slice_state[phase] = no_drop;
    end
  endtask

  // Bookkeeping runs here rather than in the stimulus tasks, because Verilator
  // copies a task into every call site of a process that waits on the clock.
  logic reset_before = 1'b1;

  always @(negedge core_clk) begin
    logic [CHANNELS-1:0] expected_chan;
    logic [CP_BITS-1:0] expected_cp;
    logic expected_se;
    logic [PRPG_BITS-1:0] prpg_stepped;
    bit active;

    // Note what the bench drives in this cycle
    if (core_rst_n === 1'b0) note_reset(reset_before);
    reset_before = core_rst_n;
    if (cmd_valid) note_command(cmd_op, cmd_arg);
    if (map_valid) note_beat(int'(map_index), map_data);

    // Apply events at the outputs
    if (reset_at.exists(cycle)) begin
      reset_at.delete(cycle);
      out_group = -1;
      ref_prpg = 32'd1;
      ref_shift_len = 1;
    end
    if (stop_at.exists(cycle)) begin
      stop_at.delete(cycle);
      out_group = -1;
    end
    if (start_at.exists(cycle)) begin
      out_group = start_at[cycle];
      out_step = 0;
      start_at.delete(cycle);
    end

    // Predict the outputs of this cycle
    if (out_group >= 0) begin
      expected_chan = channels(ref_prpg);
      expected_cp = control_points(expected_chan, inst_enables[out_group]);
      expected_se = out_step < ref_shift_len;
      word_group[cycle] = out_group;
      unknown_bits = inst_unknown[out_group];
      prpg_stepped = prpg_next(ref_prpg);
      out_step = (out_step + 1 == ref_shift_len + inst_phase[out_group] + 1) ? 0 : out_step + 1;
    end else begin
      expected_chan = '0;
      expected_cp = '0;
      expected_se = 1'b0;
      unknown_bits = '0;
      prpg_stepped = ref_prpg;
    end

    // Load settings at the end of this cycle, a seed half in place of the step
    if (seed_low_at.exists(cycle)) begin
      prpg_stepped = {ref_prpg[31:16], seed_low_at[cycle]};
      seed_low_at.delete(cycle);
    end
    if (seed_high_at.exists(cycle)) begin
      prpg_stepped = {seed_high_at[cycle], ref_prpg[15:0]};
      seed_high_at.delete(cycle);
    end
    ref_prpg = prpg_stepped;
    if (shift_len_at.exists(cycle)) begin
      ref_shift_len = shift_len_at[cycle];
      shift_len_at.delete(cycle);
    end

    // Sample the flags for a readout
    if (status_at.exists(cycle)) begin
      inst_status[status_at[cycle]] = {11'b0, 2'(inst_phase[status_at[cycle]]), flags};
      status_at.delete(cycle);
    end

    if (checking) begin
      compare_bits("cp_out", 1024'(expected_cp), 1024'(cp_out), CP_BITS);
      compare_bits("chan_out", 1024'(expected_chan), 1024'(chan_out), CHANNELS);
      if (chan_se !== expected_se) mismatch($sformatf("chan_se: expected %b, got %b", expected_se, chan_se));
    end

    // Record when the outputs start and stop
    active = (cp_out != '0) || (chan_out != '0) || chan_se;
    if (active && !out_active_before) output_starts.push_back(cycle);
    if (!active && out_active_before) output_stops.push_back(cycle);
    out_active_before = active;

    // Compact the word answering the outputs of cycle - L
    if (word_group.exists(cycle - L)) begin
      int id;
      int n;
      logic [W-1:0] folded;
      id = word_group[cycle - L];
      word_group.delete(cycle - L);
      if (inst_alive[id]) begin
        n = inst_words[id];
        folded = fold(obs_in & ~inst_masks[id]);
        for (int h = 0; h < 3; h++) begin
          if (n >= h) begin
            chain_back2[id][h] = chain_back1[id][h];
            chain_back1[id][h] = chain_now[id][h];
            chain_now[id][h] = misr_next(chain_now[id][h], folded);
          end
        end
        inst_words[id] = n + 1;
      end
    end

    // Collect readout beats
    if (sig_valid === 1'b1) begin
      if (sig_run == 0) readout_starts.push_back(cycle);
      sig_run++;
    end else if (sig_run > 0) begin
      readout_lengths.push_back(sig_run);
      sig_run = 0;
    end
    if (beat_group.exists(cycle)) begin
      int id;
      int k;
      id = beat_group[cycle];
      k = beat_number[cycle];
      beat_group.delete(cycle);
      beat_number.delete(cycle);
      if (sig_valid !== 1'b1) begin
        mismatch($sformatf("sig_valid: expected 1 (readout beat %0d of case group %0d), got %b", k,
                           inst_case_group[id], sig_valid));
      end
      if (k < SIG_BEATS) begin
        readout_sig[id][SIG_BEAT_BITS*k +: SIG_BEAT_BITS] = sig_data;
      end else if (inst_alive[id]) begin
        evaluate_readout(id, sig_data);
      end
    end else if (checking && sig_valid !== 1'b0) begin
      mismatch($sformatf("sig_valid: expected 0, got %b (sig_data %h)", sig_valid, sig_data));
    end else if (checking && sig_data !== '0) begin
      mismatch($sformatf("sig_data: expected 0 with sig_valid 0, got %h", sig_data));
    end
  end

  // Tests

  task automatic test_workload();
    load_case("tile_workload");
    default_options();
    exact_signatures = 1'b0;
    run_session();
  endtask

  task automatic test_phases();
    int shift_cycles;

    load_case("tile_phases");
    default_options();
    opt_masks_first = 1'b0;
    run_session();

    // Load map 0 again for groups that switch in mid-pattern
    plan_map(0, 0, MAP_BEATS - 1, cycle + 1, 1'b0);
    wait_until(cycle + MAP_BEATS + 1);

    // Cut a phase 3 group three cycles into its third pattern
    shift_cycles = int'(case_params[1]);
    tick();
    send_command(CMD_GROUP, {14'($urandom), 2'd3});
    $display("cycle %0d: GROUP phase 3, %0d-cycle patterns", cycle, shift_cycles + 4);
    wait_until(cycle + 2 * (shift_cycles + 4) + 2);
    tick();
    send_command(CMD_GROUP, {14'($urandom), 2'd0});
    $display("cycle %0d: GROUP phase 0 in mid-pattern, patterns restart at t+4", cycle);

    // Stop one cycle into the fifth pattern, then start again from a whole pattern
    wait_until(cycle + 4 * (shift_cycles + 1));
    tick();
    send_command(CMD_END, 16'($urandom));
    $display("cycle %0d: END in mid-pattern", cycle);
    wait_until(cycle + 8 + L + READOUT_BEATS + 5);
    tick();
    send_command(CMD_GROUP, {14'($urandom), 2'd1});
    $display("cycle %0d: GROUP phase 1 after a cut pattern", cycle);
    wait_until(cycle + 3 * (shift_cycles + 2) + 1);
    tick();
    send_command(CMD_END, 16'($urandom));
    $display("cycle %0d: END", cycle);
    wait_until(cycle + 8 + L + READOUT_BEATS + 2);
  endtask

  task automatic test_same_phase();
    load_case("tile_same_phase");
    default_options();
    run_session();
  endtask

  task automatic test_unknown();
    load_case("tile_unknown");

    // Check that the case opens unknown bits in the next group
    for (int g = 0; g + 1 < case_groups; g++) begin
      logic [OBS_BITS-1:0] next_masks;
      int open_bits;
      for (int b = 0; b < OBS_BITS / MAP_BEAT_BITS; b++) begin
        next_masks[MAP_BEAT_BITS*b +: MAP_BEAT_BITS] = case_beats[(g + 1) * MAP_BEATS + MAP_CP_BEATS + b];
      end
      open_bits = $countones(case_unknown[g] & ~next_masks);
      $display("case group %0d: %0d unknown bits, %0d of them open in group %0d", g,
               $countones(case_unknown[g]), open_bits, g + 1);
      if (case_unknown[g] != '0 && open_bits == 0) begin
        $display("BENCH FAIL: case tile_unknown opens no unknown bit of group %0d in the next group", g);
        $finish;
      end
    end

    default_options();
    run_session();
  endtask

  task automatic test_incomplete();
    load_case("tile_incomplete");
    default_options();

    // Send beats 0 to 9 of map 2 in group 0 and the rest in group 1
    opt_stream_group[0] = 2;
    opt_stream_last[0] = 9;
    opt_stream_group[1] = 2;
    opt_stream_first[1] = 10;
    opt_masks_first = 1'b0;
    run_session();
    if (inst_enables[1] !== inst_enables[0]) begin
      mismatch("reference: group 1 should keep the enables of group 0");
    end
    $display("incomplete switch: group 1 ran on the enables and masks of group 0, MAP_INCOMPLETE expected from then on");
  endtask

  task automatic test_overrun();
    load_case("tile_overrun");
    default_options();
    $display("session 1: first mask beat of the next map at exactly t+3+L");
    run_session();
    if (flags[STAT_MAP_OVERRUN]) mismatch("reference: MAP_OVERRUN set by a beat at t+3+L");

    load_case("tile_overrun");
    default_options();
    opt_overrun_group = 0;
    $display("session 2: an extra mask beat at t+2+L");
    run_session();
    if (!flags[STAT_MAP_OVERRUN]) mismatch("reference: MAP_OVERRUN not set by a beat at t+2+L");

    load_case("tile_overrun");
    default_options();
    opt_doubled_map = 1'b1;
    $display("session 3: every beat of map 0 twice in consecutive cycles, the later one from the case");
    run_session();
  endtask

  task automatic test_latency();
    load_case("tile_latency");
    default_options();
    output_starts.delete();
    readout_starts.delete();
    readout_lengths.delete();
    run_session();

    // Check that the outputs start at t+4 after the first GROUP
    if (output_starts.size() != 1 || output_stops.size() == 0) begin
      mismatch($sformatf("outputs started %0d and stopped %0d times, expected once each",
                         output_starts.size(), output_stops.size()));
    end else begin
      int t_first;
      t_first = last_end_cycle;
      for (int g = case_groups - 1; g >= 0; g--) t_first -= int'(case_lengths[g]);
      $display("latency: GROUP at cycle %0d, first output cycle %0d (t+%0d)", t_first, output_starts[0],
               output_starts[0] - t_first);
      $display("latency: END at cycle %0d, outputs 0 from cycle %0d (t+%0d)", last_end_cycle,
               output_stops[output_stops.size() - 1], output_stops[output_stops.size() - 1] - last_end_cycle);
      $display("FIGURE group_to_output_cycles %0d", output_starts[0] - t_first);
      if (output_starts[0] - t_first != 4) mismatch("outputs did not start at t+4");
      if (output_stops[output_stops.size() - 1] - last_end_cycle != 4) mismatch("outputs did not stop at t+4");
    end

    // Check one readout per group, from t+8+L and W/16+1 beats long
    if (readout_starts.size() != case_groups || readout_lengths.size() != case_groups) begin
      mismatch($sformatf("%0d readouts seen, %0d expected", readout_starts.size(), case_groups));
    end else begin
      int t_end_of_group;
      t_end_of_group = last_end_cycle;
      for (int g = case_groups - 1; g >= 0; g--) begin
        $display("latency: group %0d ended at cycle %0d, readout from cycle %0d (t+%0d), %0d beats", g,
                 t_end_of_group, readout_starts[g], readout_starts[g] - t_end_of_group, readout_lengths[g]);
        if (readout_starts[g] - t_end_of_group != 8 + L) mismatch("readout did not start at t+8+L");
        if (readout_lengths[g] != READOUT_BEATS) mismatch("readout is not W/16+1 beats long");
        t_end_of_group -= int'(case_lengths[g]);
      end
      $display("FIGURE readout_start_cycles %0d", readout_starts[case_groups - 1] - last_end_cycle);
    end
  endtask

  task automatic test_reset();
    load_case("tile_reset");
    default_options();
    opt_abort_group = 0;
    opt_abort_offset = 3 + L + 10;
    run_session();

    // Reset in mid-group and mid-map
    reset_tile(6);
    $display("cycle %0d: first cycle after reset, SEED_LO", cycle);
    send_command(CMD_SEED_LO, case_params[0][15:0]);
    tick();
    send_command(CMD_SEED_HI, case_params[0][31:16]);
    tick();
    send_command(CMD_SHIFT_LEN, {8'($urandom), case_params[1][7:0]});
    load_case("tile_reset");
    default_options();
    opt_clear = 1'b0;
    opt_setup = 1'b0;
    run_session();

    // Send enable beats that the next reset must forget
    load_case("tile_reset_defaults");
    plan_map(1, 0, MAP_CP_BEATS - 1, cycle + 1, 1'b0);
    wait_until(cycle + MAP_CP_BEATS + 1);
    reset_tile(4);
    $display("cycle %0d: first cycle after reset, mask beats of map 1 from here on", cycle);
    send_beat(MAP_CP_BEATS, case_beats[MAP_BEATS + MAP_CP_BEATS]);
    plan_map(1, MAP_CP_BEATS + 1, MAP_BEATS - 1, cycle + 1, 1'b0);
    wait_until(cycle + MAP_BEATS);

    // Group 0 finds the map incomplete, group 1 gets the rest of it
    default_options();
    opt_clear = 1'b0;
    opt_setup = 1'b0;
    opt_first_map = 1'b0;
    opt_stream_last[0] = MAP_CP_BEATS - 1;
    opt_masks_first = 1'b0;
    run_session();

    // Reset for the shortest time allowed while a CLEAR is in its first stages
    tick();
    send_command(CMD_GROUP, {14'($urandom), 2'd3});
    $display("cycle %0d: GROUP on the last map", cycle);
    wait_until(cycle + 30);
    tick();
    send_command(CMD_CLEAR, 16'($urandom));
    $display("cycle %0d: CLEAR, reset from the next cycle", cycle);
    reset_tile(2);

    // Run the case again from the first cycle after reset
    load_case("tile_reset");
    $display("cycle %0d: first cycle after reset, SEED_LO", cycle);
    send_command(CMD_SEED_LO, case_params[0][15:0]);
    tick();
    send_command(CMD_SEED_HI, case_params[0][31:16]);
    tick();
    send_command(CMD_SHIFT_LEN, {8'($urandom), case_params[1][7:0]});
    default_options();
    opt_clear = 1'b0;
    opt_setup = 1'b0;
    run_session();

    // Reset for two cycles while a readout goes out
    tick();
    send_command(CMD_GROUP, {14'($urandom), 2'd1});
    $display("cycle %0d: GROUP with no map sent", cycle);
    wait_until(cycle + 40);
    tick();
    send_command(CMD_END, 16'($urandom));
    $display("cycle %0d: END, reset low from readout beat 3", cycle);
    wait_until(cycle + 8 + L + 2);
    reset_tile(2);
    wait_until(cycle + 8 + L + READOUT_BEATS + 2);
  endtask

  task automatic test_commands();
    load_case("tile_commands");
    default_options();

    // Seed in halves, with the low half written twice
    tick();
    send_command(CMD_CLEAR, 16'hFFFF);
    tick();
    send_command(CMD_SEED_LO, 16'hFFFF);
    tick();
    send_command(CMD_SEED_HI, case_params[0][31:16]);
    tick();
    send_command(CMD_SEED_LO, case_params[0][15:0]);
    tick();
    send_command(CMD_SHIFT_LEN, {8'h3C, case_params[1][7:0]});
    opt_clear = 1'b0;
    opt_setup = 1'b0;
    opt_reserved_group = 0;
    opt_reserved_op = 6;
    opt_ignored_beats = 1'b1;
    run_session();

    // CLEAR drops the flags and the map, and keeps the shift length
    load_case("tile_commands_clear");
    tick();
    send_command(CMD_CLEAR, 16'($urandom));
    $display("cycle %0d: CLEAR", cycle);
    tick();
    send_command(CMD_SEED_LO, case_params[0][15:0]);
    tick();
    send_command(CMD_SEED_HI, case_params[0][31:16]);
    default_options();
    opt_clear = 1'b0;
    opt_setup = 1'b0;
    opt_first_map = 1'b0;
    opt_reserved_group = 0;
    opt_reserved_op = 7;
    run_session();

    // Load a seed in mid-group, then CLEAR with outputs 0 from t+4 and no readout
    tick();
    send_command(CMD_GROUP, {14'($urandom), 2'd0});
    $display("cycle %0d: GROUP on the old map, seed loaded in mid-group, then CLEAR", cycle);
    wait_until(cycle + 20);
    tick();
    send_command(CMD_SEED_HI, 16'h8001);
    tick();
    send_command(CMD_SEED_LO, 16'h0880);
    wait_until(cycle + 30);
    tick();
    send_command(CMD_CLEAR, 16'($urandom));
    $display("cycle %0d: CLEAR", cycle);
    wait_until(cycle + 8 + L + READOUT_BEATS + 10);
  endtask

  // Run
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", random_seed));
    $display("lbist_tile_tb: test %s, W = %0d, L = %0d, period %0.4f ns", test_name, W, L, period_ns);
    for (int p = 0; p < PHASES; p++) begin
      slice_state[p] = '0;
      slice_exact[p] = 1'b1;
    end

    // Reset, then judge the outputs from the first reset edge on
    tick();
    tick();
    checking = 1'b1;
    reset_tile(6);

    case (test_name)
      "workload": test_workload();
      "phases": test_phases();
      "same_phase": test_same_phase();
      "unknown": test_unknown();
      "incomplete": test_incomplete();
      "overrun": test_overrun();
      "latency": test_latency();
      "reset": test_reset();
      "commands": test_commands();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    if (readouts != expected_readouts) mismatch($sformatf("%0d readouts checked, %0d expected", readouts,
                                                          expected_readouts));
    if (beat_group.size() != 0) mismatch("readout beats still outstanding at the end");
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE switch_idle_cycles %0d", switch_idle);
    $display("FIGURE other_idle_cycles %0d", other_idle);
    $display("%0d readouts checked, %0d mismatches", readouts, mismatches);
    if (mismatches > 0) begin
      $display("BENCH FAIL: %0d mismatches, first at %s", mismatches, first_mismatch);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
