// Clock divider, simulation model

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  initial begin
    if (DIV != "2.0") $display("CLKDIVF model: DIV %s is not modeled, dividing by 2", DIV);
  end

  // Divide by two. A high ALIGNWD holds the output for one input cycle,
  // which slips the word boundary by two bits.
  reg divided;

  initial begin
    divided = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST)           divided <= 1'b0;
    else if (!ALIGNWD) divided <= ~divided;
  end

  assign CDIVX = divided;

endmodule
