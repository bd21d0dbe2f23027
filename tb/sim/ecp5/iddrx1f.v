// IDDRX1F simulation model

/* verilator lint_off DECLFILENAME */

// D is sampled on both edges of SCLK. The bit taken at a rising edge and the
// bit taken at the falling edge after it leave together on Q0 and Q1 at the
// next rising edge. RST clears the outputs.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_bit;
  reg fall_bit;

  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;
  end

endmodule
