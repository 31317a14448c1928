// IEEE 1149.1 test access port

module lbist_tap (
  input  logic        tck,
  input  logic        trst_n,
  output logic        trst_hold_n,
  input  logic        tck_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [6:0]  status,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_REG_ACCESS = 4'b0010;
  localparam logic [3:0] IR_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h4C42_5401;
  localparam int DR_BITS = 49;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic               trst_hold;
  logic [3:0]         state_q;
  logic [3:0]         state;
  logic [3:0]         next_state;
  logic [3:0]         ir_q;
  logic [3:0]         ir;
  logic [3:0]         ir_shift;
  logic [DR_BITS-1:0] dr_shift;
  logic               tdo_q;
  logic               tdo_en_q;
  logic               access_request;
  logic               access_ready;
  logic               access_done;
  logic               access_error;
  logic               access_refused;
  logic               access_write;
  logic [31:0]        last_rdata;
  logic               response;
  logic               response_error;
  logic [31:0]        response_rdata;
  logic               core_reset;
  logic [6:0]         status_tck;
  logic               status_valid;
  logic               status_updated;
  logic               unused_status;

  // trst_n must reset the controller without a tck edge, which a synchronous reset
  // cannot do. This flag is therefore asynchronous: trst_n sets it at once, the first
  // tck edge after release clears it, and while it is set the state, instruction and
  // access request are forced to their reset values. The reset synchronizers of the
  // tck end and the core end take it instead of trst_n.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      trst_hold <= 1'b1;
    end else begin
      trst_hold <= 1'b0;
    end
  end

  assign trst_hold_n = ~trst_hold;
  assign state = trst_hold ? TEST_LOGIC_RESET : state_q;
  assign ir = trst_hold ? IR_IDCODE : ir_q;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // While the flag is set, state already reads Test-Logic-Reset, so the first edge after trst_n
  // rises follows TMS
  always_ff @(posedge tck) begin
    state_q <= next_state;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (trst_hold || state == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir_q <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Data registers share one shifter, entered at the selected register's length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {17'h0, IDCODE_VALUE};
        IR_REG_ACCESS: dr_shift <= {15'h0, access_error, access_done, last_rdata};
        IR_STATUS: dr_shift <= {41'h0, status_tck[3], status_tck[6:4], status_tck[2:0], core_reset};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {17'h0, tdi, dr_shift[31:1]};
        IR_REG_ACCESS: dr_shift <= {tdi, dr_shift[DR_BITS-1:1]};
        IR_STATUS: dr_shift <= {41'h0, tdi, dr_shift[7:1]};
        default: dr_shift <= {48'h0, tdi};
      endcase
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck) begin
    if (!tck_rst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
    end
  end

  // Clear the output enable with trst_n at once. No falling edge may follow while tck is
  // stopped, and the first rising edge clears the flag half a cycle before this register
  // would load again.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en_q <= 1'b0;
    end else if (!tck_rst_n) begin
      tdo_en_q <= 1'b0;
    end else begin
      tdo_en_q <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q & ~trst_hold;

  // Register access: Update-DR starts it, and a request the crossing cannot take is refused
  assign access_request = (state == UPDATE_DR) && (ir == IR_REG_ACCESS);

  // Keep a refusal until the next access is taken, so that the response of the access in
  // flight cannot hide it
  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_refused <= 1'b0;
      access_write <= 1'b0;
    end else if (access_request && access_ready) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_refused <= 1'b0;
      access_write <= dr_shift[48];
    end else if (access_request) begin
      access_done <= 1'b1;
      access_error <= 1'b1;
      access_refused <= 1'b1;
    end else if (response) begin
      access_done <= 1'b1;
      access_error <= response_error | access_refused;
    end
  end

  always_ff @(posedge tck) begin
    if (!tck_rst_n) begin
      last_rdata <= 32'h0;
    end else if (response && !response_error && !access_write) begin
      last_rdata <= response_rdata;
    end
  end

  // Crossing into the core domain
  lbist_reg_crossing u_crossing (
    .far_clk            (tck),
    .far_rst_n          (tck_rst_n),
    .far_reset_source_n (trst_hold_n),
    .request            (access_request),
    .request_write      (dr_shift[48]),
    .request_addr       (dr_shift[47:32]),
    .request_wdata      (dr_shift[31:0]),
    .ready              (access_ready),
    .response           (response),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .core_reset         (core_reset),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata)
  );

  // Status copy in the tck domain
  lbist_status_crossing #(
    .WIDTH       (7),
    .RESET_VALUE (7'h00)
  ) u_status (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .status_in  (status),
    .dest_clk   (tck),
    .dest_rst_n (tck_rst_n),
    .hold_off   (core_reset),
    .status_out (status_tck),
    .valid      (status_valid),
    .updated    (status_updated)
  );

  assign unused_status = status_valid ^ status_updated;

endmodule
