// TAP driver of the top testbench

module lbist_top_tap (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  import lbist_top_bench_pkg::*;

  typedef enum logic [3:0] {
    RESET, IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  localparam real HALF_PERIOD = 10.0;

  logic   running = 1'b0;
  logic   checks_on = 1'b0;
  state_t state = RESET;
  int     enable_misses = 0;
  int     shift_edges = 0;
  int     shift_enabled = 0;
  event   last_shift;

  // trst_n falls at 1 ns, so that the TAP's asynchronous flag sees an edge whatever value a
  // two-state simulator gives the signals at the start, as the level would set it in silicon
  initial begin
    tck = 1'b0;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    #1;
    trst_n = 1'b0;
  end

  // Run tck while enabled, parked low
  always begin
    wait (running);
    #(HALF_PERIOD) tck = 1'b1;
    #(HALF_PERIOD) tck = 1'b0;
  end

  function automatic state_t next_state(state_t current, logic mode);
    case (current)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  // Follow the controller and check tdo_en
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      if (tdo_en !== in_shift()) begin
        enable_misses++;
        if (checks_on) begin
          fail($sformatf("tdo_en is %0b in TAP state %s", tdo_en, state.name()));
        end
      end
      if (in_shift()) begin
        shift_edges++;
        if (tdo_en === 1'b1) begin
          shift_enabled++;
        end
      end
      if (state == SHIFT_DR && tms) begin
        -> last_shift;
      end
      state <= next_state(state, tms);
    end
  end

  function automatic logic in_shift();
    return state == SHIFT_DR || state == SHIFT_IR;
  endfunction

  function automatic string state_name();
    return state.name();
  endfunction

  // Drive TMS and TDI on the falling edge, sample TDO on the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic steps(input logic mode, input int count);
    logic unused;
    repeat (count) step(mode, 1'b0, unused);
  endtask

  task automatic expect_state(state_t wanted, string where);
    #1;
    if (state != wanted) begin
      fail($sformatf("TAP driver in state %s, not %s, %s", state.name(), wanted.name(), where));
    end
  endtask

  // Shift an instruction from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    expect_state(IDLE, "before an IR scan");
    steps(1'b1, 2);
    steps(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  // Shift a data register of up to 64 bits, least significant bit first
  task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic out;
    expect_state(IDLE, "before a DR scan");
    captured = '0;
    steps(1'b1, 1);
    steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    steps(1'b1, 1);
    steps(1'b0, 1);
  endtask

  // Load an instruction and check the captured 0001
  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR captured %04b, expected 0001", captured));
    end
  endtask

  // Scan one REG_ACCESS request and idle four cycles
  // The capture returned belongs to the access before it.
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [48:0] captured);
    logic [63:0] out;
    shift_dr(49, {15'h0, write, addr, data}, out);
    captured = out[48:0];
    steps(1'b0, 4);
  endtask

  task automatic start();
    running = 1'b1;
  endtask

  // Pulse trst_n with TMS already high for the edges after it
  task automatic pulse_trst(input real low_ns);
    tms = 1'b1;
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
  endtask

  task automatic release_trst();
    tms = 1'b1;
    trst_n = 1'b1;
  endtask

  // TMS high on the first rising edge after trst_n, low on the second
  task automatic leave_reset();
    logic unused;
    tms = 1'b1;
    running = 1'b1;
    @(posedge tck);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic hold_trst();
    tms = 1'b1;
    trst_n = 1'b0;
  endtask

  // Pulse trst_n with tck running, asserted and released while tck is high
  // TMS is 1 at the release and 0 on the first rising edge after it, which leaves the
  // controller in Run-Test/Idle.
  task automatic trst_running(input int cycles);
    running = 1'b1;
    @(posedge tck);
    #(HALF_PERIOD / 2.0);
    hold_trst();
    repeat (cycles) @(posedge tck);
    #(HALF_PERIOD / 2.0);
    trst_n = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Pulse trst_n with tck parked low, and set TMS to 0 before tck restarts
  task automatic trst_stopped(input int cycles);
    stop();
    #(HALF_PERIOD / 2.0);
    hold_trst();
    #(2.0 * HALF_PERIOD * cycles);
    trst_n = 1'b1;
    #(HALF_PERIOD / 2.0);
    tms = 1'b0;
    #(HALF_PERIOD / 2.0);
    running = 1'b1;
    @(posedge tck);
  endtask

  // Park tck low after its current period
  task automatic stop();
    running = 1'b0;
    @(negedge tck);
  endtask

endmodule
