// Register bus host

`timescale 1ps/1ps

module host_bus
  import ff_pkg::*;
#(
  parameter int TIMEOUT = 200000
) (
  input  wire       clk,
  output bus_req_t  req,
  output logic      req_valid,
  input  wire       req_ready,
  input  wire       rsp_valid,
  input  bus_rsp_t  rsp
);
  bit     busy = 1'b0;
  longint accesses = 0;
  longint timeouts = 0;

  // Cycle in which the last request was accepted
  real    accept_time = 0.0;

  // Count the rising edges of the bus clock, to tell at which edge a request was taken
  longint edges = 0;

  always @(posedge clk) edges <= edges + 1;

  initial begin
    req_valid = 1'b0;
    req = '0;
  end

  // Hold one request until it is accepted, then wait for its response
  task automatic access(input logic write, input logic [19:0] addr, input logic [31:0] wdata,
                        output logic error, output logic [31:0] rdata, output bit ok);
    int wait_cycles = 0;
    while (busy) @(posedge clk);
    busy = 1'b1;
    ok = 1'b0;
    error = 1'b1;
    rdata = '0;
    @(negedge clk);
    req.write = write;
    req.addr  = addr;
    req.wdata = wdata;
    req_valid = 1'b1;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!req_ready && wait_cycles < TIMEOUT);
    accept_time = $realtime;
    #1;
    req_valid = 1'b0;
    if (wait_cycles >= TIMEOUT) begin
      timeouts++;
      busy = 1'b0;
      return;
    end
    wait_cycles = 0;
    while (!rsp_valid && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    if (rsp_valid) begin
      error = rsp.error;
      rdata = rsp.rdata;
      ok = 1'b1;
      @(posedge clk);
    end else begin
      timeouts++;
    end
    accesses++;
    busy = 1'b0;
  endtask

  // Issue two writes back to back. The second request is offered in the response cycle of the first,
  // so it is taken at the next edge that can take a request. Both edge numbers are returned.
  task automatic write_pair(input logic [19:0] addr0, input logic [31:0] data0,
                            input logic [19:0] addr1, input logic [31:0] data1,
                            output logic error0, output logic error1,
                            output longint edge0, output longint edge1, output bit ok);
    int wait_cycles = 0;
    while (busy) @(posedge clk);
    busy = 1'b1;
    ok = 1'b0;
    error0 = 1'b1;
    error1 = 1'b1;
    edge0 = -1;
    edge1 = -1;

    // Offer the first write
    @(negedge clk);
    req.write = 1'b1;
    req.addr  = addr0;
    req.wdata = data0;
    req_valid = 1'b1;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!req_ready && wait_cycles < TIMEOUT);
    #1;
    edge0 = edges;
    req_valid = 1'b0;
    if (wait_cycles >= TIMEOUT) begin
      timeouts++;
      busy = 1'b0;
      return;
    end

    // Offer the second write in the cycle that carries the first response
    wait_cycles = 0;
    while (!rsp_valid && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    if (!rsp_valid) begin
      timeouts++;
      busy = 1'b0;
      return;
    end
    error0 = rsp.error;
    req.addr  = addr1;
    req.wdata = data1;
    req_valid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!req_ready && wait_cycles < TIMEOUT);
    accept_time = $realtime;
    #1;
    edge1 = edges;
    req_valid = 1'b0;
    if (wait_cycles >= TIMEOUT) begin
      timeouts++;
      busy = 1'b0;
      return;
    end

    // Take the second response
    wait_cycles = 0;
    while (!rsp_valid && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    if (rsp_valid) begin
      error1 = rsp.error;
      ok = 1'b1;
      @(posedge clk);
    end else begin
      timeouts++;
    end
    accesses += 2;
    busy = 1'b0;
  endtask

endmodule
