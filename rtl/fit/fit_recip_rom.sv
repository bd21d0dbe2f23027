// Reciprocal table

module fit_recip_rom (
  input  logic        clk,
  input  logic [9:0]  addr,
  output logic [16:0] data
);

  // Hold 2^33 over the midpoint of each interval of the 17-bit mantissa, rounded
  function automatic logic [16:0] recip(input int index);
    longint middle;
    middle = 65568 + 64 * index;
    return 17'(((64'sd1 <<< 33) + (middle >>> 1)) / middle);
  endfunction

  logic [16:0] rom [1024];

  initial
    for (int i = 0; i < 1024; i++) rom[i] = recip(i);

  // Register the data once more, because the block RAM output is slow
  logic [16:0] read;
  always_ff @(posedge clk) begin
    read <= rom[addr];
    data <= read;
  end

endmodule
