// Board trace delay

`timescale 1ns / 1fs

// Transport delay of a bus. The input is read 1 ps after it changes, so a
// value that a continuous assignment settles in the same time step is taken
// after it has settled.
module board_delay #(
  parameter int               WIDTH = 1,
  parameter real              DELAY = 1.0,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] y
);

  initial y = INIT;

`ifdef VERILATOR
  // This simulator evaluates the right side of a delayed assignment when it
  // matures, so every change gets its own process.
  task automatic launch(input logic [WIDTH-1:0] value);
    fork
      begin
        #(DELAY - 0.001);
        y = value;
      end
    join_none
  endtask

  always @(a) begin
    #0.001;
    launch(a);
  end
`else
  always @(a) begin
    #0.001;
    y <= #(DELAY - 0.001) a;
  end
`endif

endmodule
