// Playback prefetch buffer

module sram_prefetch (
  input  logic            wr_clk,
  input  logic            wr_en,
  input  logic [1:0]      wr_link,
  input  logic [8:0]      wr_addr,        // {half, position}
  input  logic [23:0]     wr_data,

  input  logic            rd_clk,
  input  logic [8:0]      rd_addr,
  output logic [3:0][23:0] rd_data
);

  // One block RAM per link, so that all four links are read in one cycle
  for (genvar k = 0; k < 4; k++) begin : bank
    logic [23:0] mem [512];

    always_ff @(posedge wr_clk) begin
      if (wr_en && wr_link == 2'(k)) mem[wr_addr] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      rd_data[k] <= mem[rd_addr];
    end
  end

endmodule
