// Scan engine stub banks

module scan_stub_banks
  import ff_pkg::*;
(
  input  logic                   clk,

  input  logic   [3:0]           we,
  input  logic   [3:0][8:0]      waddr,
  input  gstub_t [3:0]           wdata,

  input  logic                   re,
  input  logic   [STUB_ADDR_W-1:0] raddr,
  output gstub_t [3:0]           q
);

  for (genvar b = 0; b < NUM_LINKS; b++) begin : g_bank
    logic [$bits(gstub_t)-1:0] mem [2**STUB_ADDR_W];
    logic [$bits(gstub_t)-1:0] read_word;

    // Write from the dispatcher broadcast
    always_ff @(posedge clk)
      if (we[b]) mem[waddr[b]] <= wdata[b];

    // Read with no bypass, because writes never target the slot being read
    always_ff @(posedge clk)
      if (re) read_word <= mem[raddr];

    assign q[b] = read_word;
  end

endmodule
