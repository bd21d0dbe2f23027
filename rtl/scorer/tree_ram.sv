// Tree memory pair

module tree_ram (
  input  logic        clk,

  input  logic        we_a,
  input  logic [1:0]  be_a,
  input  logic [8:0]  addr_a,
  output logic [17:0] rdata_a,

  input  logic        we_b,
  input  logic [1:0]  be_b,
  input  logic [8:0]  addr_b,
  output logic [17:0] rdata_b,

  input  logic [17:0] wdata
);

  // The fixed top address bit keeps the two halves apart, so synthesis can
  // prove that the ports never collide and maps the pair to one DP16KD.
  logic [17:0] ram [1024];

  initial begin
    for (int i = 0; i < 1024; i++) ram[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (we_a && be_a[0]) ram[{1'b0, addr_a}][8:0]  <= wdata[8:0];
    if (we_a && be_a[1]) ram[{1'b0, addr_a}][17:9] <= wdata[17:9];
    rdata_a <= ram[{1'b0, addr_a}];
  end

  always_ff @(posedge clk) begin
    if (we_b && be_b[0]) ram[{1'b1, addr_b}][8:0]  <= wdata[8:0];
    if (we_b && be_b[1]) ram[{1'b1, addr_b}][17:9] <= wdata[17:9];
    rdata_b <= ram[{1'b1, addr_b}];
  end

endmodule
