// Two-clock block RAM

module mac_ram #(
  parameter int WIDTH  = 32,
  parameter int ADDR_W = 9
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,

  input  logic              rd_clk,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  logic [WIDTH-1:0] mem [1 << ADDR_W];

  always_ff @(posedge wr_clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
  end

  // Register the output once more in fabric, because the block RAM's own
  // clock-to-output delay leaves too little of a 165 MHz cycle for logic
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge rd_clk) begin
    read_word <= mem[rd_addr];
    rd_data   <= read_word;
  end

endmodule
