// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,       // active high, any clock
  output logic rst         // active high, asserted at once, released on clk
);

  logic [STAGES-1:0] chain;

  // Start in reset. A reset that is already asserted when simulation starts
  // makes no edge, and the domain's clock may not run before its PLL locks.
  initial chain = '1;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
