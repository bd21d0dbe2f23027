// Stub store for the fit issue

module dispatch_store
  import ff_pkg::*;
#(
  parameter int COPIES = 2
)(
  input  logic                                clk,

  // stub writes of the frame stages
  input  logic [NUM_LINKS-1:0]                we,
  input  logic [NUM_LINKS-1:0][8:0]           waddr,
  input  gstub_t [NUM_LINKS-1:0]              wdata,

  // one read per copy and cycle, the same address to every link
  input  logic [COPIES-1:0][8:0]              raddr,
  output logic [COPIES-1:0][NUM_LINKS-1:0][50:0] rdata
);

  // The layer field is left out because the merge knows the layer of every read
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar k = 0; k < NUM_LINKS; k++) begin : g_link
      dispatch_ram #(.WIDTH(51), .DEPTH(512)) u_ram (
        .clk   (clk),
        .we    (we[k]),
        .waddr (waddr[k]),
        .wdata (wdata[k][50:0]),
        .raddr (raddr[c]),
        .rdata (rdata[c][k])
      );
    end
  end

endmodule
