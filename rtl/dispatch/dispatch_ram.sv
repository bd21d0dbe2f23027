// Simple dual-port memory with a registered read

module dispatch_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 64,
  parameter bit FORWARD = 1'b0
)(
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  // FORWARD passes a write to the read of the same address in the same cycle, so that the walk
  // can start one cycle after the last directory write
  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    rdata <= (FORWARD && we && waddr == raddr) ? wdata : mem[raddr];
  end

endmodule
