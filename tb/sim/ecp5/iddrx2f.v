// Input DDR 4:1 gearing, simulation model

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire ALIGNWD,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire Q0,
  output wire Q1,
  output wire Q2,
  output wire Q3
);

  // Sample on both edges of the edge clock, older bit in bit 1
  reg [1:0] rise_bits;
  reg [1:0] fall_bits;
  reg [3:0] word;
  reg [3:0] q;

  initial begin
    rise_bits = 2'b00;
    fall_bits = 2'b00;
    word = 4'b0000;
    q = 4'b0000;
  end

  // Close a word at the edge clock rise on which SCLK rises. SCLK still
  // reads low here because the divider updates after this edge.
  always @(posedge ECLK) begin
    if (!SCLK) word <= {rise_bits[1], fall_bits[1], rise_bits[0], fall_bits[0]};
    rise_bits <= {rise_bits[0], D};
  end

  always @(negedge ECLK) fall_bits <= {fall_bits[0], D};

  always @(posedge SCLK or posedge RST) begin
    if (RST) q <= 4'b0000;
    else     q <= word;
  end

  // Q0 is the earliest bit
  assign {Q0, Q1, Q2, Q3} = q;

endmodule
