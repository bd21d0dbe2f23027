// Edge clock synchronizer, simulation model

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // Change the stop state only while the clock is low, so no runt pulse leaves
  reg stopped;

  initial begin
    stopped = 1'b0;
  end

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
