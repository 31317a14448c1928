// Session scheduler and core register file

module lbist_sched
  import lbist_pkg::COMPACT_WIDTH;
  import lbist_pkg::TILES;
  import lbist_pkg::SIG_BEATS;
  import lbist_pkg::SIG_BEAT_BITS;
  import lbist_pkg::MAP_BEAT_BITS;
  import lbist_pkg::CLUSTER_LATENCY;
  import lbist_pkg::MAX_GROUPS;
  import lbist_pkg::GROUP_MIN_CYCLES;
  import lbist_pkg::CMD_CLEAR;
  import lbist_pkg::CMD_SEED_LO;
  import lbist_pkg::CMD_SEED_HI;
  import lbist_pkg::CMD_SHIFT_LEN;
  import lbist_pkg::CMD_GROUP;
  import lbist_pkg::CMD_END;
  import lbist_pkg::STAT_MAP_INCOMPLETE;
  import lbist_pkg::STAT_CMD_ERROR;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,
  input  logic                                ahb_bus_req,
  input  logic                                ahb_bus_write,
  input  logic [15:0]                         ahb_bus_addr,
  input  logic [31:0]                         ahb_bus_wdata,
  output logic                                ahb_bus_done,
  input  logic                                tap_bus_req,
  input  logic                                tap_bus_write,
  input  logic [15:0]                         tap_bus_addr,
  input  logic [31:0]                         tap_bus_wdata,
  output logic                                tap_bus_done,
  output logic                                bus_error,
  output logic [31:0]                         bus_rdata,
  output logic [23:0]                         status,
  output logic                                cmd_valid,
  output logic [2:0]                          cmd_op,
  output logic [15:0]                         cmd_arg,
  output logic                                map_valid,
  output logic [4:0]                          map_index,
  output logic [MAP_BEAT_BITS-1:0]            map_data,
  input  logic [TILES-1:0]                    sig_valid,
  input  logic [TILES-1:0][SIG_BEAT_BITS-1:0] sig_data,
  output logic                                owner_mbist,
  output logic                                owner_host,
  output logic                                map_func_ce,
  output logic [7:0]                          map_func_addr,
  output logic                                gold_func_ce,
  output logic [7:0]                          gold_func_addr,
  output logic [3:0]                          map_host_ce,
  output logic [1:0]                          gold_host_ce,
  output logic                                host_we,
  output logic [7:0]                          host_addr,
  output logic [127:0]                        host_wd,
  input  logic [3:0][127:0]                   map_rd_data,
  input  logic [1:0][63:0]                    gold_rd_data,
  output logic                                mbist_start,
  input  logic                                mbist_busy,
  input  logic                                mbist_done,
  input  logic                                mbist_fail,
  input  logic [5:0][12:0]                    mbist_log
);

  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'(COMPACT_WIDTH), 8'h01};
  localparam int TABLE_BANKS = (MAX_GROUPS + 15) / 16;
  localparam int SRAM_LATENCY = 3;
  localparam int STREAM_STEPS = 28;
  localparam int STREAM_FIRST_BEAT = 4;
  localparam int MIN_BITS = $clog2(GROUP_MIN_CYCLES);
  localparam int HALF_BITS = MIN_BITS / 2;

  // Start the next map STREAM_WAIT + 1 cycles after its GROUP command. Its first beat
  // then reaches the tile ports in cycle t + 3 + L, t being the command's cycle there,
  // which is the earliest cycle in which a mask beat cannot overwrite a mask the tiles
  // have still to swap in.
  localparam int STREAM_WAIT = (CLUSTER_LATENCY > 3) ? CLUSTER_LATENCY - 3 : 0;

  // Readout leaves a tile 8 + L cycles after the command reaches it, and the broadcast adds two cycles each way
  localparam int READOUT_WAIT = 11 + CLUSTER_LATENCY;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_EXECUTE,
    BUS_TABLE,
    BUS_SRAM,
    BUS_CHECK,
    BUS_RESPOND
  } bus_state_t;

  typedef enum logic [2:0] {
    SESSION_IDLE,
    SESSION_SETUP,
    SESSION_FIRST,
    SESSION_RUN,
    SESSION_DRAIN
  } session_state_t;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_BUS,
    TAG_CHECK,
    TAG_SESSION
  } table_tag_t;

  // Configuration registers
  logic [6:0]                 groups_reg;
  logic [7:0]                 shift_len_reg;
  logic [31:0]                seed_reg;
  logic [MAX_GROUPS-1:0][17:0] table_reg;
  logic                        table_store;
  logic [17:0]                 table_data;
  logic [MAX_GROUPS-1:0]       table_clk;

  // Status flags
  logic             busy_flag;
  logic             done_flag;
  logic             pass_flag;
  logic             refused_flag;
  logic [TILES-1:0] tile_fail;
  logic [6:0]       fail_group;
  logic             map_error;

  // Register bus
  bus_state_t  bus_state;
  logic        access_tap;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_groups;
  logic        hit_shift;
  logic        hit_seed;
  logic        hit_log;
  logic        hit_table;
  logic        hit_map;
  logic        hit_gold;
  logic [2:0]  log_index;
  logic [6:0]  table_index;
  logic [1:0]  ram_macro;
  logic [7:0]  ram_row;
  logic [1:0]  ram_word;
  logic        ram_top_word;
  logic        ram_busy;
  logic [31:0] register_rdata;
  logic [2:0][31:0] staging;
  logic [127:0] host_map_row;
  logic [63:0]  host_gold_row;
  logic [1:0]  sram_wait;
  logic        table_bus_issued;
  logic        mbist_request;
  logic        mbist_refused;

  // Table read port
  logic                            table_request;
  logic [6:0]                      table_request_index;
  table_tag_t                      table_request_tag;
  logic [6:0]                      table_read_index;
  table_tag_t                      table_read_tag;
  logic [TABLE_BANKS-1:0][17:0]    table_bank;
  logic [2:0]                      table_bank_select;
  table_tag_t                      table_bank_tag;
  logic [17:0]                     table_word;
  table_tag_t                      table_word_tag;

  // START check
  logic [6:0]  check_issue;
  logic [6:0]  check_count;
  logic        check_any_bad;
  logic        check_stage1_valid;
  logic        check_stage1_zero;
  logic        check_stage1_big;
  logic [MIN_BITS-1:0] check_stage1_count;
  logic [MIN_BITS-1:0] check_stage1_factor;
  logic        check_stage2_valid;
  logic        check_stage2_zero;
  logic        check_stage2_big;
  logic [2*MIN_BITS-HALF_BITS-1:0] check_product_low;
  logic [2*MIN_BITS-1:0] check_product_high;
  logic [8:0]  check_factor;
  logic [2*MIN_BITS-1:0] check_product;
  logic        check_bad;
  logic        check_refuse_now;
  logic        session_accept;
  logic        start_blocked;

  // Session control
  session_state_t session_state;
  logic           session_peak;
  logic [6:0]     groups_total;
  logic [6:0]     group_index;
  logic [1:0]     setup_step;
  logic [8:0]     cycle_length;
  logic [8:0]     pattern_cycles_left;
  logic [15:0]    patterns_left;
  logic           cycles_zero;
  logic           patterns_zero;
  logic           length_zero;
  logic           next_length_zero;
  logic [15:0]    next_count;
  logic [1:0]     next_phase;
  logic           next_ready;
  logic           prefetch_request;
  logic [6:0]     prefetch_index;
  logic           group_end;
  logic           first_ready;
  logic           more_groups;

  // Map streaming
  logic       stream_scheduled;
  logic [3:0] stream_countdown;
  logic       stream_active;
  logic [4:0] stream_step;
  logic [4:0] stream_beat;
  logic [7:0] stream_row_base;
  logic       stream_request;
  logic [6:0] stream_group;
  logic [3:0] stream_delay;
  logic [127:0] stream_row;

  // Golden entry
  logic [COMPACT_WIDTH-1:0] golden_entry;
  logic [127:0]             gold_row;
  logic                     golden_clk;
  logic                     gold_request;
  logic [6:0]               gold_entry_index;
  logic                     gold_busy;
  logic [SRAM_LATENCY:0]    gold_row0_pipe;
  logic [SRAM_LATENCY:0]    gold_row1_pipe;
  logic [SIG_BEATS-1:0][SIG_BEAT_BITS-1:0] golden_beats;
  logic [3:0]                              golden_index;
  logic [SIG_BEAT_BITS-1:0]                golden_beat;

  // Readout compare
  logic             readout_armed;
  logic [4:0]       readout_timer;
  logic [6:0]       readout_group;
  logic             readout_last;
  logic             compare_active;
  logic [3:0]       compare_beat;
  logic [TILES-1:0] beat_bad;
  logic [TILES-1:0] beat_flag;
  logic [TILES-1:0] window_fail;
  logic             window_flag;
  logic             window_finish;

  assign status = {map_error, fail_group, tile_fail, 1'b0, mbist_fail, mbist_done, mbist_busy, refused_flag, pass_flag, done_flag, busy_flag};

  // Take one access at a time, fabric before TAP in the same cycle
  always_ff @(posedge core_clk) begin
    if (bus_state == BUS_IDLE) begin
      if (ahb_bus_req) begin
        access_tap <= 1'b0;
        access_write <= ahb_bus_write;
        access_addr <= ahb_bus_addr;
        access_wdata <= ahb_bus_wdata;
      end else begin
        access_tap <= 1'b1;
        access_write <= tap_bus_write;
        access_addr <= tap_bus_addr;
        access_wdata <= tap_bus_wdata;
      end
    end
  end

  // Decode the address; an address with its low two bits set is unlisted
  always_ff @(posedge core_clk) begin
    if (bus_state == BUS_DECODE) begin
      hit_id <= access_addr == 16'h0000;
      hit_ctrl <= access_addr == 16'h0004;
      hit_status <= access_addr == 16'h0008;
      hit_groups <= access_addr == 16'h000C;
      hit_shift <= access_addr == 16'h0010;
      hit_seed <= access_addr == 16'h0014;
      hit_log <= (access_addr[15:5] == 11'h001) && (access_addr[4:2] < 3'd6) && (access_addr[1:0] == 2'b00);
      hit_table <= (access_addr[15:9] == 7'h02) && (access_addr[8:2] < 7'(MAX_GROUPS)) && (access_addr[1:0] == 2'b00);
      hit_map <= (access_addr[15:14] == 2'b10) && (access_addr[1:0] == 2'b00);
      hit_gold <= (access_addr[15:12] == 4'hC) && (access_addr[1:0] == 2'b00);
      log_index <= access_addr[4:2];
      table_index <= access_addr[8:2];
      if (access_addr[15:14] == 2'b10) begin
        ram_macro <= access_addr[13:12];
        ram_row <= access_addr[11:4];
        ram_word <= access_addr[3:2];
        ram_top_word <= access_addr[3:2] == 2'd3;
      end else begin
        ram_macro <= {1'b0, access_addr[11]};
        ram_row <= access_addr[10:3];
        ram_word <= {1'b0, access_addr[2]};
        ram_top_word <= access_addr[2];
      end
    end
  end

  assign ram_busy = busy_flag | mbist_busy | mbist_start;

  always_comb begin
    if (access_write) begin
      register_rdata = 32'h0;
    end else if (hit_id) begin
      register_rdata = ID_VALUE;
    end else if (hit_status) begin
      register_rdata = {8'h00, status};
    end else if (hit_groups) begin
      register_rdata = {25'h0, groups_reg};
    end else if (hit_shift) begin
      register_rdata = {24'h0, shift_len_reg};
    end else if (hit_seed) begin
      register_rdata = seed_reg;
    end else if (hit_log) begin
      register_rdata = {19'h0, mbist_log[log_index]};
    end else begin
      register_rdata = 32'h0;
    end
  end

  // Pick the addressed macro's read data
  assign host_map_row = map_rd_data[ram_macro];
  assign host_gold_row = gold_rd_data[ram_macro[0]];

  // Sequence the access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_state <= BUS_IDLE;
      ahb_bus_done <= 1'b0;
      tap_bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= 32'h0;
      sram_wait <= 2'd0;
      table_bus_issued <= 1'b0;
    end else begin
      ahb_bus_done <= 1'b0;
      tap_bus_done <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (ahb_bus_req || tap_bus_req) begin
            bus_state <= BUS_DECODE;
          end
        end
        BUS_DECODE: begin
          bus_state <= BUS_EXECUTE;
        end
        BUS_EXECUTE: begin
          if ((hit_map || hit_gold) && ram_busy) begin
            bus_state <= BUS_RESPOND;
            ahb_bus_done <= !access_tap;
            tap_bus_done <= access_tap;
            bus_error <= 1'b1;
            bus_rdata <= 32'h0;
          end else if ((hit_map || hit_gold) && !access_write) begin
            bus_state <= BUS_SRAM;
            sram_wait <= 2'(SRAM_LATENCY);
          end else if (hit_table && !access_write) begin
            bus_state <= BUS_TABLE;
            table_bus_issued <= 1'b0;
          end else if (hit_ctrl && access_write && access_wdata[0] && !busy_flag && !mbist_busy) begin
            bus_state <= BUS_CHECK;
          end else if (mbist_refused) begin
            bus_state <= BUS_RESPOND;
            ahb_bus_done <= !access_tap;
            tap_bus_done <= access_tap;
            bus_error <= 1'b1;
            bus_rdata <= 32'h0;
          end else begin
            bus_state <= BUS_RESPOND;
            ahb_bus_done <= !access_tap;
            tap_bus_done <= access_tap;
            bus_error <= 1'b0;
            bus_rdata <= register_rdata;
          end
        end
        BUS_SRAM: begin
          sram_wait <= sram_wait - 2'd1;
          if (sram_wait == 2'd0) begin
            bus_state <= BUS_RESPOND;
            ahb_bus_done <= !access_tap;
            tap_bus_done <= access_tap;
            bus_error <= 1'b0;
            if (hit_map) begin
              bus_rdata <= host_map_row[32*ram_word +: 32];
            end else begin
              bus_rdata <= host_gold_row[32*ram_word[0] +: 32];
            end
          end
        end
        BUS_TABLE: begin
          if (table_request_tag == TAG_BUS) begin
            table_bus_issued <= 1'b1;
          end
          if (table_word_tag == TAG_BUS) begin
            bus_state <= BUS_RESPOND;
            ahb_bus_done <= !access_tap;
            tap_bus_done <= access_tap;
            bus_error <= 1'b0;
            bus_rdata <= {14'h0, table_word};
          end
        end
        BUS_CHECK: begin
          if (check_refuse_now || session_accept) begin
            bus_state <= BUS_RESPOND;
            ahb_bus_done <= !access_tap;
            tap_bus_done <= access_tap;
            bus_error <= 1'b0;
            bus_rdata <= 32'h0;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Write the configuration, which is frozen while a session runs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      groups_reg <= 7'd0;
      shift_len_reg <= 8'd1;
      seed_reg <= 32'd1;
    end else if (bus_state == BUS_EXECUTE && access_write && !busy_flag) begin
      if (hit_groups) begin
        groups_reg <= access_wdata[6:0];
      end
      if (hit_shift) begin
        shift_len_reg <= access_wdata[7:0];
      end
      if (hit_seed) begin
        seed_reg <= access_wdata;
      end
    end
  end

  // Store a TABLE entry through its own clock gate; reset opens every gate and clears the data
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_store <= 1'b0;
    end else begin
      table_store <= (bus_state == BUS_DECODE) && access_write && (access_addr[15:9] == 7'h02) && (access_addr[8:2] < 7'(MAX_GROUPS)) && (access_addr[1:0] == 2'b00) && !busy_flag;
    end
  end

  assign table_data = core_rst_n ? access_wdata[17:0] : 18'h0;

  for (genvar entry = 0; entry < MAX_GROUPS; entry++) begin : g_table
    lbist_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((table_store && table_index == 7'(entry)) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (table_clk[entry])
    );

    logic [17:0] stored;

    always_ff @(posedge table_clk[entry]) begin
      stored <= table_data;
    end

    assign table_reg[entry] = stored;
  end

  // Stage the lower words of an SRAM row
  always_ff @(posedge core_clk) begin
    if (bus_state == BUS_EXECUTE && access_write && (hit_map || hit_gold) && !ram_busy && !ram_top_word) begin
      staging[ram_word] <= access_wdata;
    end
  end

  // Drive the host port of the SRAMs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_host_ce <= 4'h0;
      gold_host_ce <= 2'h0;
      host_we <= 1'b0;
    end else begin
      map_host_ce <= 4'h0;
      gold_host_ce <= 2'h0;
      host_we <= 1'b0;
      if (bus_state == BUS_EXECUTE && (hit_map || hit_gold) && !ram_busy && (ram_top_word || !access_write)) begin
        if (hit_map) begin
          map_host_ce[ram_macro] <= 1'b1;
        end else begin
          gold_host_ce[ram_macro[0]] <= 1'b1;
        end
        host_we <= access_write;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_state == BUS_EXECUTE) begin
      host_addr <= ram_row;
      if (hit_map) begin
        host_wd <= {access_wdata, staging[2], staging[1], staging[0]};
      end else begin
        host_wd <= {64'h0, access_wdata, staging[0]};
      end
    end
  end

  // Start MBIST on its own, or with group 0 of the peak-power case
  assign mbist_request = (bus_state == BUS_EXECUTE) && access_write && hit_ctrl && !access_wdata[0] && access_wdata[8] && !busy_flag && !mbist_busy;

  // Answer an MBIST_START during a session with ERROR, so that its poll cannot end on an older result
  assign mbist_refused = (bus_state == BUS_EXECUTE) && access_write && hit_ctrl && !access_wdata[0] && access_wdata[8] && busy_flag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= mbist_request || (first_ready && session_peak);
    end
  end

  // Hand the SRAMs to MBIST, the session or the host; the constraints put case analysis on these two flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      owner_mbist <= 1'b0;
      owner_host <= 1'b1;
    end else if (mbist_start || mbist_busy) begin
      owner_mbist <= 1'b1;
      owner_host <= 1'b0;
    end else if (busy_flag) begin
      owner_mbist <= 1'b0;
      owner_host <= 1'b0;
    end else begin
      owner_mbist <= 1'b0;
      owner_host <= 1'b1;
    end
  end

  // Table read port, one index per cycle
  always_comb begin
    table_request_index = prefetch_index;
    table_request_tag = TAG_NONE;
    if (prefetch_request) begin
      table_request_tag = TAG_SESSION;
    end else if (bus_state == BUS_TABLE && !table_bus_issued) begin
      table_request_index = table_index;
      table_request_tag = TAG_BUS;
    end else if (bus_state == BUS_CHECK && check_issue < groups_reg) begin
      table_request_index = check_issue;
      table_request_tag = TAG_CHECK;
    end
  end

  assign table_request = table_request_tag != TAG_NONE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_read_tag <= TAG_NONE;
      table_bank_tag <= TAG_NONE;
      table_word_tag <= TAG_NONE;
    end else begin
      table_read_tag <= table_request_tag;
      table_bank_tag <= table_read_tag;
      table_word_tag <= table_bank_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_request) begin
      table_read_index <= table_request_index;
    end
  end

  // Select within each bank of sixteen, then between banks
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < TABLE_BANKS; bank++) begin
      table_bank[bank] <= 18'h0;
      for (int entry = 0; entry < 16; entry++) begin
        if (16 * bank + entry < MAX_GROUPS && table_read_index[3:0] == 4'(entry)) begin
          table_bank[bank] <= table_reg[16 * bank + entry];
        end
      end
    end
    table_bank_select <= table_read_index[6:4];
  end

  always_ff @(posedge core_clk) begin
    table_word <= table_bank[table_bank_select];
  end

  // START check: refuse a bad group count, a zero pattern count or a group shorter than GROUP_MIN_CYCLES
  always_ff @(posedge core_clk) begin
    if (bus_state != BUS_CHECK) begin
      check_issue <= 7'd0;
    end else if (table_request_tag == TAG_CHECK) begin
      check_issue <= check_issue + 7'd1;
    end
  end

  // Form the group length factor and the small operands
  assign check_factor = {1'b0, shift_len_reg} + {7'h0, table_word[17:16]} + 9'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_stage1_valid <= 1'b0;
      check_stage2_valid <= 1'b0;
    end else begin
      check_stage1_valid <= table_word_tag == TAG_CHECK;
      check_stage2_valid <= check_stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    check_stage1_zero <= table_word[15:0] == 16'h0;
    check_stage1_big <= (table_word[15:MIN_BITS] != '0) || (check_factor[8:MIN_BITS] != '0);
    check_stage1_count <= table_word[MIN_BITS-1:0];
    check_stage1_factor <= check_factor[MIN_BITS-1:0];
  end

  // Multiply in two halves to keep each stage short. The group length is compared in units of
  // 2^HALF_BITS cycles, so the low half's bottom bits, which can never carry, are not kept; this
  // is exact because GROUP_MIN_CYCLES is a power of two.
  always_ff @(posedge core_clk) begin
    check_stage2_zero <= check_stage1_zero;
    check_stage2_big <= check_stage1_big;
    check_product_low <= (2*MIN_BITS-HALF_BITS)'(((2*MIN_BITS)'(check_stage1_count) * (2*MIN_BITS)'(check_stage1_factor[HALF_BITS-1:0])) >> HALF_BITS);
    check_product_high <= (2*MIN_BITS)'(check_stage1_count) * (2*MIN_BITS)'(check_stage1_factor[MIN_BITS-1:HALF_BITS]);
  end

  assign check_product = (2*MIN_BITS)'(check_product_low) + check_product_high;
  assign check_bad = check_stage2_zero || (!check_stage2_big && check_product < (2*MIN_BITS)'(GROUP_MIN_CYCLES >> HALF_BITS));

  always_ff @(posedge core_clk) begin
    if (bus_state != BUS_CHECK) begin
      check_count <= 7'd0;
      check_any_bad <= 1'b0;
    end else if (check_stage2_valid) begin
      check_count <= check_count + 7'd1;
      check_any_bad <= check_any_bad | check_bad;
    end
  end

  // Refuse a START while memory BIST alone runs, so that a poll cannot end on an older pass
  assign start_blocked = (bus_state == BUS_EXECUTE) && access_write && hit_ctrl && access_wdata[0] && !busy_flag && mbist_busy;

  assign check_refuse_now = (bus_state == BUS_CHECK) && ((groups_reg == 7'd0) || (groups_reg > 7'(MAX_GROUPS)) || (check_count == groups_reg && check_any_bad));
  assign session_accept = (bus_state == BUS_CHECK) && !check_refuse_now && (check_count == groups_reg);

  // Session control
  assign group_end = (session_state == SESSION_RUN) && cycles_zero && patterns_zero;
  assign next_length_zero = (shift_len_reg == 8'd0) && (next_phase == 2'd0);
  assign more_groups = (group_index + 7'd1) < groups_total;
  assign first_ready = (session_state == SESSION_FIRST) && !prefetch_request && next_ready && !stream_request && !stream_scheduled && !stream_active && !gold_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      session_state <= SESSION_IDLE;
      session_peak <= 1'b0;
      groups_total <= 7'd0;
      group_index <= 7'd0;
      setup_step <= 2'd0;
      cycle_length <= 9'd0;
      pattern_cycles_left <= 9'd0;
      patterns_left <= 16'd0;
      cycles_zero <= 1'b1;
      patterns_zero <= 1'b1;
      length_zero <= 1'b1;
      cmd_valid <= 1'b0;
      cmd_op <= CMD_CLEAR;
      cmd_arg <= 16'h0;
      prefetch_request <= 1'b0;
      prefetch_index <= 7'd0;
      stream_request <= 1'b0;
      stream_group <= 7'd0;
      stream_delay <= 4'd0;
      readout_armed <= 1'b0;
      readout_group <= 7'd0;
      readout_last <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      prefetch_request <= 1'b0;
      stream_request <= 1'b0;
      if (readout_armed && readout_timer == 5'd0) begin
        readout_armed <= 1'b0;
      end
      case (session_state)
        SESSION_IDLE: begin
          if (session_accept) begin
            session_state <= SESSION_SETUP;
            session_peak <= access_wdata[1];
            groups_total <= access_wdata[1] ? 7'd1 : groups_reg;
            setup_step <= 2'd0;
          end
        end

        // Send CLEAR, the seed and the shift length, then fetch map 0, golden entry 0 and group 0
        SESSION_SETUP: begin
          cmd_valid <= 1'b1;
          setup_step <= setup_step + 2'd1;
          case (setup_step)
            2'd0: begin
              cmd_op <= CMD_CLEAR;
              cmd_arg <= 16'h0;
            end
            2'd1: begin
              cmd_op <= CMD_SEED_LO;
              cmd_arg <= seed_reg[15:0];
            end
            2'd2: begin
              cmd_op <= CMD_SEED_HI;
              cmd_arg <= seed_reg[31:16];
            end
            default: begin
              cmd_op <= CMD_SHIFT_LEN;
              cmd_arg <= {8'h0, shift_len_reg};
              session_state <= SESSION_FIRST;
              prefetch_request <= 1'b1;
              prefetch_index <= 7'd0;
              stream_request <= 1'b1;
              stream_group <= 7'd0;
              stream_delay <= 4'd0;
            end
          endcase
        end

        // Start group 0 once its map has been sent, its golden entry latched and its table entry read
        SESSION_FIRST: begin
          if (first_ready) begin
            session_state <= SESSION_RUN;
            cmd_valid <= 1'b1;
            cmd_op <= CMD_GROUP;
            cmd_arg <= {14'h0, next_phase};
            group_index <= 7'd0;
            cycle_length <= {1'b0, shift_len_reg} + {7'h0, next_phase};
            pattern_cycles_left <= {1'b0, shift_len_reg} + {7'h0, next_phase};
            patterns_left <= next_count - 16'd1;
            length_zero <= next_length_zero;
            cycles_zero <= next_length_zero;
            patterns_zero <= next_count == 16'd1;
            if (groups_total > 7'd1) begin
              prefetch_request <= 1'b1;
              prefetch_index <= 7'd1;
              stream_request <= 1'b1;
              stream_group <= 7'd1;
              stream_delay <= 4'(STREAM_WAIT);
            end
          end
        end

        // Count the patterns of the running group, and send the next command exactly when it ends.
        // The zero tests are kept in flops to keep the group end off the counters' carry chains.
        SESSION_RUN: begin
          if (!cycles_zero) begin
            pattern_cycles_left <= pattern_cycles_left - 9'd1;
            cycles_zero <= pattern_cycles_left == 9'd1;
          end else if (!patterns_zero) begin
            patterns_left <= patterns_left - 16'd1;
            patterns_zero <= patterns_left == 16'd1;
            pattern_cycles_left <= cycle_length;
            cycles_zero <= length_zero;
          end else begin
            cmd_valid <= 1'b1;
            readout_armed <= 1'b1;
            readout_group <= group_index;
            if (more_groups) begin
              cmd_op <= CMD_GROUP;
              cmd_arg <= {14'h0, next_phase};
              group_index <= group_index + 7'd1;
              cycle_length <= {1'b0, shift_len_reg} + {7'h0, next_phase};
              pattern_cycles_left <= {1'b0, shift_len_reg} + {7'h0, next_phase};
              patterns_left <= next_count - 16'd1;
              length_zero <= next_length_zero;
              cycles_zero <= next_length_zero;
              patterns_zero <= next_count == 16'd1;
              if (group_index + 7'd2 < groups_total) begin
                prefetch_request <= 1'b1;
                prefetch_index <= group_index + 7'd2;
                stream_request <= 1'b1;
                stream_group <= group_index + 7'd2;
                stream_delay <= 4'(STREAM_WAIT);
              end
            end else begin
              cmd_op <= CMD_END;
              cmd_arg <= 16'h0;
              readout_last <= 1'b1;
              session_state <= SESSION_DRAIN;
            end
          end
        end

        // Wait for the last readout
        SESSION_DRAIN: begin
          if (window_finish && readout_last) begin
            session_state <= SESSION_IDLE;
            readout_last <= 1'b0;
          end
        end

        default: begin
          session_state <= SESSION_IDLE;
        end
      endcase
    end
  end

  // Check that the next map and table entry were ready when the group ended
  always_ff @(posedge core_clk) begin
    if (core_rst_n && group_end && more_groups) begin
      assert (next_ready && !stream_scheduled && !stream_active);
    end
  end

  // Hold the prefetched table entry of the next group
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_ready <= 1'b0;
    end else if (table_word_tag == TAG_SESSION) begin
      next_ready <= 1'b1;
    end else if (prefetch_request) begin
      next_ready <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_word_tag == TAG_SESSION) begin
      next_count <= table_word[15:0];
      next_phase <= table_word[17:16];
    end
  end

  // Session status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_flag <= 1'b0;
      done_flag <= 1'b0;
      pass_flag <= 1'b0;
      refused_flag <= 1'b0;
      tile_fail <= '0;
      fail_group <= 7'h7F;
      map_error <= 1'b0;
    end else if (check_refuse_now || start_blocked) begin
      refused_flag <= 1'b1;
    end else if (session_accept) begin
      busy_flag <= 1'b1;
      done_flag <= 1'b0;
      pass_flag <= 1'b0;
      refused_flag <= 1'b0;
      tile_fail <= '0;
      fail_group <= 7'h7F;
      map_error <= 1'b0;
    end else if (window_finish) begin
      tile_fail <= tile_fail | window_fail;
      map_error <= map_error | window_flag;
      if (fail_group == 7'h7F && window_fail != '0) begin
        fail_group <= readout_group;
      end
      if (readout_last) begin
        busy_flag <= 1'b0;
        done_flag <= 1'b1;
        pass_flag <= (tile_fail | window_fail) == '0;
      end
    end
  end

  // Map streaming: rows 3g to 3g + 2 of the four map macros, eight beats per row read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stream_scheduled <= 1'b0;
      stream_countdown <= 4'd0;
      stream_active <= 1'b0;
      stream_step <= 5'd0;
      stream_beat <= 5'd0;
      stream_row_base <= 8'd0;
    end else if (stream_request) begin
      stream_scheduled <= 1'b1;
      stream_countdown <= stream_delay;
      stream_row_base <= 8'(stream_group) + {stream_group, 1'b0};
    end else if (stream_scheduled) begin
      stream_countdown <= stream_countdown - 4'd1;
      if (stream_countdown == 4'd0) begin
        stream_scheduled <= 1'b0;
        stream_active <= 1'b1;
        stream_step <= 5'd0;
        stream_beat <= 5'd0;
      end
    end else if (stream_active) begin
      stream_step <= stream_step + 5'd1;
      if (stream_step >= 5'(STREAM_FIRST_BEAT)) begin
        stream_beat <= stream_beat + 5'd1;
      end
      if (stream_step == 5'(STREAM_STEPS - 1)) begin
        stream_active <= 1'b0;
      end
    end
  end

  // Read one row of all four macros every eight steps
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_func_ce <= 1'b0;
    end else begin
      map_func_ce <= stream_active && (stream_step[2:0] == 3'd0) && (stream_step < 5'd24);
    end
  end

  always_ff @(posedge core_clk) begin
    map_func_addr <= stream_row_base + {6'h0, stream_step[4:3]};
  end

  // Send beat b from half b[0] of macro b[2:1] of the row just read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= stream_active && (stream_step >= 5'(STREAM_FIRST_BEAT));
    end
  end

  assign stream_row = map_rd_data[stream_beat[2:1]];

  always_ff @(posedge core_clk) begin
    map_index <= stream_beat;
    map_data <= stream_row[MAP_BEAT_BITS*stream_beat[0] +: MAP_BEAT_BITS];
  end

  // Golden entry g: rows 2g and 2g + 1 of both golden macros
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gold_request <= 1'b0;
      gold_entry_index <= 7'd0;
    end else begin
      gold_request <= 1'b0;
      if (session_state == SESSION_SETUP && setup_step == 2'd3) begin
        gold_request <= 1'b1;
        gold_entry_index <= 7'd0;
      end else if (window_finish && !readout_last) begin
        gold_request <= 1'b1;
        gold_entry_index <= readout_group + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gold_func_ce <= 1'b0;
      gold_row0_pipe <= '0;
      gold_row1_pipe <= '0;
    end else begin
      gold_func_ce <= gold_request || gold_row0_pipe[0];
      gold_row0_pipe <= {gold_row0_pipe[SRAM_LATENCY-1:0], gold_request};
      gold_row1_pipe <= {gold_row1_pipe[SRAM_LATENCY-1:0], gold_row0_pipe[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (gold_request) begin
      gold_func_addr <= {gold_entry_index, 1'b0};
    end else begin
      gold_func_addr <= {gold_entry_index, 1'b1};
    end
  end

  assign gold_busy = gold_request || (gold_row0_pipe != '0) || (gold_row1_pipe != '0);

  assign gold_row = {gold_rd_data[1], gold_rd_data[0]};

  lbist_clock_gate u_golden_gate (
    .clk         (core_clk),
    .enable      (gold_row0_pipe[SRAM_LATENCY]),
    .test_enable (scan_en),
    .gated_clk   (golden_clk)
  );

  if (COMPACT_WIDTH > 128) begin : g_wide_golden
    logic                     upper_clk;
    logic [127:0]             lower_half;
    logic [COMPACT_WIDTH-129:0] upper_half;

    lbist_clock_gate u_upper_gate (
      .clk         (core_clk),
      .enable      (gold_row1_pipe[SRAM_LATENCY]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge golden_clk) begin
      lower_half <= gold_row;
    end

    always_ff @(posedge upper_clk) begin
      upper_half <= gold_row[COMPACT_WIDTH-129:0];
    end

    assign golden_entry = {upper_half, lower_half};
  end else begin : g_narrow_golden
    logic unused_gold_row;

    always_ff @(posedge golden_clk) begin
      golden_entry <= gold_row[COMPACT_WIDTH-1:0];
    end

    assign unused_gold_row = ^{gold_row1_pipe[SRAM_LATENCY], gold_row};
  end

  assign golden_beats = golden_entry;

  // Readout compare against the golden entry, beat by beat in every tile
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      readout_timer <= 5'd0;
      compare_active <= 1'b0;
      compare_beat <= 4'd0;
      window_finish <= 1'b0;
    end else begin
      window_finish <= 1'b0;
      if (session_state == SESSION_RUN && group_end) begin
        readout_timer <= 5'(READOUT_WAIT);
      end else if (readout_timer != 5'd0) begin
        readout_timer <= readout_timer - 5'd1;
      end
      if (readout_armed && readout_timer == 5'd0) begin
        compare_active <= 1'b1;
        compare_beat <= 4'd0;
      end else if (compare_active) begin
        compare_beat <= compare_beat + 4'd1;
        if (compare_beat == 4'(SIG_BEATS)) begin
          compare_active <= 1'b0;
          window_finish <= 1'b1;
        end
      end
    end
  end

  // Load each golden beat one cycle ahead of its compare, to keep the beat multiplexer off the compare path.
  // golden_index counts one beat ahead of compare_beat and rests at 0.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      golden_index <= 4'd0;
    end else if (readout_armed && readout_timer == 5'd0) begin
      golden_index <= 4'd1;
    end else if (golden_index == 4'(SIG_BEATS - 1)) begin
      golden_index <= 4'd0;
    end else if (golden_index != 4'd0) begin
      golden_index <= golden_index + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    golden_beat <= golden_beats[golden_index[$clog2(SIG_BEATS)-1:0]];
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_compare
    assign beat_flag[tile] = sig_data[tile][STAT_CMD_ERROR:STAT_MAP_INCOMPLETE] != 3'h0;
    assign beat_bad[tile] = !sig_valid[tile] || ((compare_beat < 4'(SIG_BEATS)) ? (sig_data[tile] != golden_beat) : beat_flag[tile]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_fail <= '0;
      window_flag <= 1'b0;
    end else if (window_finish) begin
      window_fail <= '0;
      window_flag <= 1'b0;
    end else if (compare_active) begin
      window_fail <= window_fail | beat_bad;
      if (compare_beat == 4'(SIG_BEATS)) begin
        window_flag <= window_flag | ((beat_flag & sig_valid) != '0);
      end
    end
  end

endmodule
