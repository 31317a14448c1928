// Register access crossing into the core domain

module lbist_reg_crossing #(
  parameter int ADDRESS_LSB = 0
) (
  input  logic        far_clk,
  input  logic        far_rst_n,
  input  logic        far_reset_source_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:ADDRESS_LSB] request_addr,
  input  logic [31:0] request_wdata,
  output logic        ready,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        core_reset,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:ADDRESS_LSB] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    LINK_WAIT,
    LINK_ACK,
    LINK_OPEN
  } link_state_t;

  typedef enum logic [1:0] {
    CORE_CLOSED,
    CORE_IDLE,
    CORE_BUS,
    CORE_ACK
  } core_state_t;

  link_state_t link_state;
  logic        far_waiting;
  logic        reset_ack;
  logic        req;
  logic        held_write;
  logic [15:ADDRESS_LSB] held_addr;
  logic [31:0] held_wdata;
  logic        ack_far;
  logic        closed_far;
  logic        pending;
  logic        abort;
  logic        finish;
  logic        accept;

  core_state_t core_state;
  logic        far_reset_core_n;
  logic        core_end_rst_n;
  logic        closed;
  logic        core_reset_flag;
  logic        ack;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        req_core;
  logic        reset_ack_core;
  logic        far_waiting_core;

  // Far end: synchronizers
  lbist_sync u_ack_sync (
    .clk   (far_clk),
    .rst_n (far_rst_n),
    .d     (ack),
    .q     (ack_far)
  );

  lbist_sync u_closed_sync (
    .clk   (far_clk),
    .rst_n (far_rst_n),
    .d     (closed),
    .q     (closed_far)
  );

  lbist_sync u_core_reset_sync (
    .clk   (far_clk),
    .rst_n (far_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset)
  );

  // Far end: after its own reset, wait to see the core end closed, so that no request
  // is raised before the core end has dropped the old one
  always_ff @(posedge far_clk) begin
    if (!far_rst_n) begin
      link_state <= LINK_WAIT;
      far_waiting <= 1'b1;
      reset_ack <= 1'b0;
    end else begin
      case (link_state)
        LINK_WAIT: begin
          if (closed_far) begin
            link_state <= LINK_ACK;
            far_waiting <= 1'b0;
            reset_ack <= 1'b1;
          end
        end
        LINK_ACK: begin
          if (!closed_far) begin
            link_state <= LINK_OPEN;
            reset_ack <= 1'b0;
          end
        end
        default: begin
          if (closed_far) begin
            link_state <= LINK_ACK;
            reset_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // Far end: request and response
  assign abort = pending && (core_reset || (link_state == LINK_OPEN && closed_far));
  assign finish = req && ack_far;
  assign ready = !pending || abort || finish;
  assign accept = request && ready;

  always_ff @(posedge far_clk) begin
    if (!far_rst_n) begin
      pending <= 1'b0;
      req <= 1'b0;
      response <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response <= 1'b0;
      if (abort || finish) begin
        req <= 1'b0;
        response <= 1'b1;
        response_error <= abort | answer_error;
      end else if (pending && !req && link_state == LINK_OPEN && !closed_far && !ack_far) begin
        req <= 1'b1;
      end
      if (accept) begin
        pending <= 1'b1;
      end else if (abort || finish) begin
        pending <= 1'b0;
      end
    end
  end

  // Load the held request while req is down, since the core end samples it after req rises
  always_ff @(posedge far_clk) begin
    if (accept) begin
      held_write <= request_write;
      held_addr <= request_addr;
      held_wdata <= request_wdata;
    end
  end

  always_ff @(posedge far_clk) begin
    if (finish && !abort) begin
      response_rdata <= answer_rdata;
    end
  end

  // Core end: synchronizers
  lbist_reset_sync u_far_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (far_reset_source_n),
    .rst_n_out (far_reset_core_n)
  );

  assign core_end_rst_n = core_rst_n & far_reset_core_n;

  lbist_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_end_rst_n),
    .d     (req),
    .q     (req_core)
  );

  lbist_sync u_reset_ack_sync (
    .clk   (core_clk),
    .rst_n (core_end_rst_n),
    .d     (reset_ack),
    .q     (reset_ack_core)
  );

  lbist_sync u_far_waiting_sync (
    .clk   (core_clk),
    .rst_n (core_end_rst_n),
    .d     (far_waiting),
    .q     (far_waiting_core)
  );

  // Core end: stay closed after any reset until the far end has dropped its request and acknowledged
  always_ff @(posedge core_clk) begin
    if (!core_end_rst_n) begin
      core_state <= CORE_CLOSED;
      closed <= 1'b1;
      bus_req <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_CLOSED: begin
          if (reset_ack_core && !req_core && !far_waiting_core) begin
            core_state <= CORE_IDLE;
            closed <= 1'b0;
          end
        end
        CORE_IDLE: begin
          if (far_waiting_core) begin
            core_state <= CORE_CLOSED;
            closed <= 1'b1;
          end else if (req_core) begin
            core_state <= CORE_BUS;
            bus_req <= 1'b1;
          end
        end
        CORE_BUS: begin
          if (bus_done) begin
            core_state <= CORE_ACK;
            bus_req <= 1'b0;
            ack <= 1'b1;
          end
        end
        default: begin
          if (far_waiting_core) begin
            core_state <= CORE_CLOSED;
            closed <= 1'b1;
            ack <= 1'b0;
          end else if (!req_core) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Core reset alone raises the flag that the far end reports
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_state != CORE_CLOSED) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Sample the held request once req has been seen
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_core) begin
      bus_write <= held_write;
      bus_addr <= held_addr;
      bus_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUS && bus_done) begin
      answer_error <= bus_error;
      answer_rdata <= bus_rdata;
    end
  end

endmodule
