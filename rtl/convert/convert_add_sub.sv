// Add or subtract on one carry chain

module convert_add_sub #(
  parameter int WIDTH         = 23,
  parameter bit SUBTRACT_WHEN = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             control,      // subtract when equal to SUBTRACT_WHEN
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  // Feed the control straight into the C input of every carry cell, which
  // then inverts B, and into a carry feed cell of its own. This needs no
  // LUT in front of the chain, which an inferred adder would spend on the
  // inversion and on the carry-in.
  localparam int          PAIRS    = (WIDTH + 1) / 2;
  localparam logic [15:0] ADD_INIT = SUBTRACT_WHEN ? 16'h96AA : 16'h69AA;
  localparam logic [15:0] FEED     = SUBTRACT_WHEN ? 16'h000A : 16'h0005;

  logic [2*PAIRS-1:0] a_pad, b_pad, sum_pad;
  logic [PAIRS:0]     carry;

  assign a_pad = (2*PAIRS)'(a);
  assign b_pad = (2*PAIRS)'(b);

  // Pass the control as carry-in, inverted when adding on a high control
  CCU2C #(
    .INIT0(FEED), .INIT1(16'h0F00), .INJECT1_0("NO"), .INJECT1_1("NO")
  ) feed_cell (
    .CIN(1'b0),
    .A0(control), .B0(1'b0), .C0(1'b0), .D0(1'b1),
    .A1(1'b0),    .B1(1'b0), .C1(1'b0), .D1(1'b1),
    .S0(), .S1(), .COUT(carry[0])
  );

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    CCU2C #(
      .INIT0(ADD_INIT), .INIT1(ADD_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(a_pad[2*i]),   .B0(b_pad[2*i]),   .C0(control), .D0(1'b1),
      .A1(a_pad[2*i+1]), .B1(b_pad[2*i+1]), .C1(control), .D1(1'b1),
      .S0(sum_pad[2*i]), .S1(sum_pad[2*i+1]), .COUT(carry[i+1])
    );
  end

  assign sum = sum_pad[WIDTH-1:0];
`else
  assign sum = (control == SUBTRACT_WHEN) ? a - b : a + b;
`endif

endmodule

`ifdef SYNTHESIS
// The scan datapath declares the same carry cell, and the image reads both files
`pragma diagnostic push
`pragma diagnostic ignore="-Wduplicate-definition"
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule
`pragma diagnostic pop
`endif
