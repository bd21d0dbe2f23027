// Scan engine stub banks

module scan_stub_banks
  import ff_pkg::*;
(
  input  logic                   clk,

  input  logic   [3:0]           we,
  input  logic   [3:0][8:0]      waddr,
  input  gstub_t [3:0]           wdata,

  input  logic                   re,
  input  logic   [1:0]           rlink,
  input  logic   [STUB_ADDR_W-1:0] raddr,
  output gstub_t                 q
);

  gstub_t [3:0] word;

  for (genvar b = 0; b < NUM_LINKS; b++) begin : g_bank
    // The dispatcher never writes the buffer that the engine reads, so the attribute drops the
    // collision logic that would otherwise wrap every bank output.
    (* no_rw_check *)
    logic [$bits(gstub_t)-1:0] mem [2**STUB_ADDR_W];

    // Write from the dispatcher broadcast
    always_ff @(posedge clk)
      if (we[b]) mem[waddr[b]] <= wdata[b];

    // Read the part's bank and clear the others, so the link select is an OR
    always_ff @(posedge clk)
      if (re && rlink != 2'(b)) word[b] <= '0;
      else if (re)              word[b] <= mem[raddr];
  end

  assign q = word[0] | word[1] | word[2] | word[3];

endmodule
