// AHB-Lite slave

module lbist_ahb
  import lbist_pkg::COMPACT_WIDTH;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [23:0] status,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CTRL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [31:0] ID_VALUE = {16'h4C42, 8'(COMPACT_WIDTH), 8'h01};
  localparam logic [23:0] STATUS_RESET = 24'h7F_0000;

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_DECIDE,
    SLAVE_WAIT,
    SLAVE_STATUS_WAIT,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_LAST
  } slave_state_t;

  typedef enum logic [1:0] {
    START_NONE,
    START_RESPONSE,
    START_SNAPSHOT
  } start_state_t;

  logic         reset_q;
  slave_state_t state;
  logic         take;
  logic         phase_write;
  logic [13:0]  phase_word;
  logic [15:2]  bus_word;
  logic         phase_legal;
  logic         phase_local;
  logic         ready_q;
  logic         request;
  logic         ready;
  logic         response;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         core_reset;
  logic [23:0]  status_copy;
  logic         status_valid;
  logic         status_updated;
  logic [23:0]  status_view;
  logic [31:0]  local_rdata;
  start_state_t start_state;
  logic         start_count;
  logic         start_write;
  logic         mbist_start_write;
  logic         start_mbist;

  // Take hresetn itself, which is released on an hclk edge, so that a transfer sampled by the
  // first edge after its release is taken. The core end of the crossing gets it through one flop.
  always_ff @(posedge hclk) begin
    reset_q <= hresetn;
  end

  assign ahb_hreadyout = ready_q;

  // Address phase
  assign take = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);

  always_ff @(posedge hclk) begin
    if (take && ahb_hreadyout) begin
      phase_write <= ahb_hwrite;
      phase_word <= ahb_haddr[15:2];
      phase_legal <= (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
    end
  end

  assign phase_local = (phase_word == WORD_ID) || (phase_word == WORD_STATUS);

  // Local registers
  always_comb begin
    status_view = status_copy;
    status_view[7] = core_reset;
    if (start_state != START_NONE && start_mbist) begin
      status_view[4] = 1'b1;
      status_view[6:5] = 2'b00;
    end else if (start_state != START_NONE) begin
      status_view[0] = 1'b1;
      status_view[3:1] = 3'b000;
      status_view[23:8] = 16'h7F00;
    end
    if (phase_write) begin
      local_rdata = 32'h0;
    end else if (phase_word == WORD_ID) begin
      local_rdata = ID_VALUE;
    end else begin
      local_rdata = {8'h00, status_view};
    end
  end

  // Data phase
  assign request = (state == SLAVE_DECIDE) && phase_legal && !phase_local && !core_reset && ready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= SLAVE_IDLE;
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'h0;
    end else begin
      case (state)
        SLAVE_DECIDE: begin
          if (!phase_legal) begin
            state <= SLAVE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!phase_local) begin
            if (core_reset || !ready) begin
              state <= SLAVE_ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= SLAVE_WAIT;
            end
          end else if (!phase_write && phase_word == WORD_STATUS && !status_valid && !core_reset) begin
            state <= SLAVE_STATUS_WAIT;
          end else begin
            state <= SLAVE_IDLE;
            ready_q <= 1'b1;
            ahb_hrdata <= local_rdata;
          end
        end
        SLAVE_STATUS_WAIT: begin
          if (status_valid || core_reset) begin
            state <= SLAVE_IDLE;
            ready_q <= 1'b1;
            ahb_hrdata <= local_rdata;
          end
        end
        SLAVE_WAIT: begin
          if (response && response_error) begin
            state <= SLAVE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (response) begin
            state <= SLAVE_IDLE;
            ready_q <= 1'b1;
            ahb_hrdata <= phase_write ? 32'h0 : response_rdata;
          end
        end
        SLAVE_ERROR_FIRST: begin
          state <= SLAVE_ERROR_LAST;
          ready_q <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            state <= SLAVE_DECIDE;
            ready_q <= 1'b0;
          end else begin
            state <= SLAVE_IDLE;
          end
        end
      endcase
    end
  end

  // Cross only the word address. Bits 1 and 0 are always 0 here, and as flops behind the crossing's
  // kept hierarchy they would stay in the netlist as constant registers.
  lbist_reg_crossing #(
    .ADDRESS_LSB (2)
  ) u_crossing (
    .far_clk            (hclk),
    .far_rst_n          (hresetn),
    .far_reset_source_n (reset_q),
    .request            (request),
    .request_write      (phase_write),
    .request_addr       (phase_word),
    .request_wdata      (ahb_hwdata),
    .ready              (ready),
    .response           (response),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .core_reset         (core_reset),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_word),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata)
  );

  assign bus_addr = {bus_word, 2'b00};

  // Status copy in the hclk domain
  lbist_status_crossing #(
    .WIDTH       (24),
    .RESET_VALUE (STATUS_RESET)
  ) u_status (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .status_in  (status),
    .dest_clk   (hclk),
    .dest_rst_n (hresetn),
    .hold_off   (core_reset),
    .status_out (status_copy),
    .valid      (status_valid),
    .updated    (status_updated)
  );

  // Show a START at once as a running session with no result, and follow the core again only
  // after two snapshots taken after the core answered it. An MBIST_START is shown as a running
  // memory BIST with no result in the same way, but only while the copy shows that it can be
  // taken: an ignored one must not show MBIST_BUSY, and it must not cut a START's override short.
  // A write that the core answers with ERROR ends either override at once.
  assign start_write = request && phase_write && (phase_word == WORD_CTRL) && ahb_hwdata[0];
  assign mbist_start_write = request && phase_write && (phase_word == WORD_CTRL) && !ahb_hwdata[0] && ahb_hwdata[8]
    && !status_copy[0] && !status_copy[4] && (start_state == START_NONE || start_mbist);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_state <= START_NONE;
      start_mbist <= 1'b0;
      start_count <= 1'b0;
    end else if (start_write || mbist_start_write) begin
      start_state <= START_RESPONSE;
      start_mbist <= mbist_start_write;
    end else begin
      case (start_state)
        START_RESPONSE: begin
          if (response && response_error) begin
            start_state <= START_NONE;
          end else if (response) begin
            start_state <= START_SNAPSHOT;
            start_count <= 1'b0;
          end
        end
        START_SNAPSHOT: begin
          if (status_updated) begin
            start_count <= 1'b1;
            if (start_count) begin
              start_state <= START_NONE;
            end
          end
        end
        default: begin
          start_state <= START_NONE;
        end
      endcase
    end
  end

endmodule
