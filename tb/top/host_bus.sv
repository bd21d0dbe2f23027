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

endmodule
