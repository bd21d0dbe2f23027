// ODDRX1F simulation model

/* verilator lint_off DECLFILENAME */

// D0 and D1 are sampled on the rising edge of SCLK. D0 is driven while SCLK
// is high and D1 while it is low, so a pair sampled at one rising edge
// leaves in the SCLK cycle that this edge starts. RST clears the outputs.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg first;
  reg second;
  reg second_low;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) second_low <= 1'b0;
    else     second_low <= second;
  end

  assign Q = SCLK ? first : second_low;

endmodule
