// AHB-Lite master of the top testbench

module lbist_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic        hwrite,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import lbist_top_bench_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int SLOTS = 4096;

  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] data;
  } request_t;

  // Requests waiting for their address phase
  request_t queue [$];
  int issued = 0;
  int finished = 0;

  // Results by ticket, in issue order
  logic [31:0] result_data [SLOTS];
  logic        result_error [SLOTS];
  logic        result_dropped [SLOTS];

  // Bus phases
  logic     address_busy = 1'b0;
  request_t address_request = '0;
  logic     data_busy = 1'b0;
  logic     error_pending = 1'b0;
  logic     reset_seen = 1'b0;
  logic     checks_on = 1'b0;
  logic     manual = 1'b0;

  initial begin
    hsel <= 1'b0;
    hwrite <= 1'b0;
    haddr <= '0;
    htrans <= IDLE;
    hsize <= 3'd2;
    hburst <= 3'd0;
    hprot <= 4'b0011;
    hwdata <= '0;
  end

  function automatic void complete(logic [31:0] data, logic error, logic dropped);
    result_data[finished % SLOTS] = data;
    result_error[finished % SLOTS] = error;
    result_dropped[finished % SLOTS] = dropped;
    finished++;
  endfunction

  always @(posedge hclk) begin
    if (manual) begin
      reset_seen = 1'b0;
    end else if (!hresetn) begin
      // Drop every transfer, as a master in reset does
      if (data_busy) begin
        complete('0, 1'b0, 1'b1);
      end
      if (address_busy) begin
        complete('0, 1'b0, 1'b1);
      end
      while (queue.size() > 0) begin
        void'(queue.pop_front());
        complete('0, 1'b0, 1'b1);
      end
      data_busy = 1'b0;
      address_busy = 1'b0;
      error_pending = 1'b0;
      hsel <= 1'b0;
      htrans <= IDLE;

      // Skip the first reset edge, because the slave takes hresetn through one flop
      if (checks_on && reset_seen && !hreadyout) begin
        fail("ahb_hreadyout low while hresetn is low");
      end
      reset_seen = 1'b1;
    end else begin
      reset_seen = 1'b0;

      // Check the response signalling
      if (checks_on) begin
        if (error_pending && !(hresp && hreadyout)) begin
          fail("ERROR response not completed in its second cycle");
        end
        if (!data_busy && (!hreadyout || hresp)) begin
          fail($sformatf("slave not OKAY and ready with no transfer in its data phase (hreadyout %0b, hresp %0b)",
                         hreadyout, hresp));
        end
        if (data_busy && hresp && hreadyout && !error_pending) begin
          fail("ERROR response without its first cycle");
        end
      end
      error_pending = data_busy && hresp && !hreadyout;

      // Close the data phase and move the address phase on
      if (hreadyout) begin
        if (data_busy) begin
          complete(hrdata, hresp, 1'b0);
          data_busy = 1'b0;
        end
        if (address_busy) begin
          data_busy = 1'b1;
          hwdata <= address_request.write ? address_request.data : 32'h0;
          address_busy = 1'b0;
        end
      end

      // Start the next request
      if (!address_busy) begin
        if (queue.size() > 0) begin
          address_request = queue.pop_front();
          address_busy = 1'b1;
          hsel <= 1'b1;
          htrans <= NONSEQ;
          haddr <= address_request.addr;
          hwrite <= address_request.write;
          hsize <= address_request.size;
        end else begin
          hsel <= 1'b0;
          htrans <= IDLE;
          hwrite <= 1'b0;
          hsize <= 3'd2;
        end
      end
    end
  end

  // Queue one transfer of any size (HSIZE) and return its ticket
  task automatic issue_sized(input logic write, input logic [2:0] size, input logic [15:0] addr,
                             input logic [31:0] data, output int ticket);
    request_t request;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.data = data;
    ticket = issued;
    issued++;
    queue.push_back(request);
  endtask

  // Queue one word transfer and return its ticket
  task automatic issue(input logic write, input logic [15:0] addr, input logic [31:0] data, output int ticket);
    issue_sized(write, 3'd2, addr, data, ticket);
  endtask

  // Wait for a ticket's response
  task automatic collect(input int ticket, output logic [31:0] data, output logic error, output logic dropped);
    wait (finished > ticket);
    data = result_data[ticket % SLOTS];
    error = result_error[ticket % SLOTS];
    dropped = result_dropped[ticket % SLOTS];
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic error);
    int ticket;
    logic [31:0] unused;
    logic dropped;
    issue(1'b1, addr, data, ticket);
    collect(ticket, unused, error, dropped);
    if (dropped) begin
      fail($sformatf("AHB write to 0x%04h lost to a reset", addr));
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic error);
    int ticket;
    logic dropped;
    issue(1'b0, addr, 32'h0, ticket);
    collect(ticket, data, error, dropped);
    if (dropped) begin
      fail($sformatf("AHB read of 0x%04h lost to a reset", addr));
    end
  endtask

  // Drive an address phase by hand, outside the queue
  // Set manual first and call it just after an edge. The queue starts a transfer only on an edge
  // with hresetn high, so it can never place an address phase right after the edge that releases
  // hresetn.
  task automatic drive_address(input logic write, input logic [15:0] addr);
    hsel <= 1'b1;
    htrans <= NONSEQ;
    haddr <= addr;
    hwrite <= write;
  endtask

  // Finish a hand-driven transfer, counting the cycles that held its address and data phases
  // The response is sampled on the falling edge, and the bus changes 100 ps after the rising edge.
  task automatic finish_transfer(input logic [31:0] data, output logic [31:0] rdata, output logic error,
                                 output int held, output int waits);
    held = 0;
    @(negedge hclk);
    while (!hreadyout) begin
      held++;
      @(negedge hclk);
    end
    @(posedge hclk);
    #0.1;
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    hwdata <= data;

    waits = 0;
    @(negedge hclk);
    while (!hreadyout) begin
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #0.1;
  endtask

endmodule
