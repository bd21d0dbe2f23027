// Gray-code asynchronous FIFO

module async_fifo #(
  parameter int WIDTH  = 32,
  parameter int ADDR_W = 4          // depth 2**ADDR_W
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,    // not full, low in reset
  output logic [ADDR_W:0]  wr_level,    // entries, pessimistic

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,    // not empty, low in reset
  output logic [WIDTH-1:0] rd_data,     // show-ahead
  input  logic             rd_ready,
  output logic [ADDR_W:0]  rd_level     // entries, pessimistic
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] mem [DEPTH];

  // Convert gray to binary
  function automatic logic [ADDR_W:0] gray_to_bin(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] bin;
    bin[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [ADDR_W:0] wr_bin, wr_gray, wr_rd_gray, wr_rd_bin;
  logic [ADDR_W:0] rd_bin, rd_gray, rd_wr_gray, rd_wr_bin;
  logic            wr_push, rd_pop;

  // Write side

  sync_level #(.WIDTH(ADDR_W + 1)) rd_ptr_sync (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(wr_rd_gray)
  );
  assign wr_rd_bin = gray_to_bin(wr_rd_gray);
  assign wr_level  = wr_bin - wr_rd_bin;

  // Hold off writes while the reset is asserted because the other side may
  // still be leaving its own reset.
  assign wr_ready = !wr_rst && (wr_level != DEPTH[ADDR_W:0]);
  assign wr_push  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_push) mem[wr_bin[ADDR_W-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
    end
  end

  // Read side

  sync_level #(.WIDTH(ADDR_W + 1)) wr_ptr_sync (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(rd_wr_gray)
  );
  assign rd_wr_bin = gray_to_bin(rd_wr_gray);
  assign rd_level  = rd_wr_bin - rd_bin;
  assign rd_valid  = !rd_rst && (rd_level != '0);
  assign rd_data   = mem[rd_bin[ADDR_W-1:0]];
  assign rd_pop    = rd_valid && rd_ready;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
    end
  end

endmodule
