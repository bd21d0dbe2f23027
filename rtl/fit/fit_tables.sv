// Fit weight and constant tables

module fit_tables
  import ff_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  table_wr_t         cfg_wr,

  // per-layer weight reads, index {mtype, bucket}
  input  logic [5:0][3:0]   index,
  output logic [5:0][31:0]  weight_word,

  // scale words and thresholds, one cycle after the address
  input  logic [6:0]        scale_addr,
  output logic [31:0]       scale_data,
  input  logic [3:0]        threshold_addr,
  output logic [16:0]       threshold_data,

  // bend scales, index {mtype, layer}
  input  logic [2:0][3:0]   bend_addr,
  output logic [2:0][15:0]  bend_data,
  output logic [17:0]       remove_threshold
);

  logic write;
  assign write = cfg_wr.we && !rst;

  // Weight words, one memory of 16 entries per layer, all read in one cycle
  for (genvar layer = 0; layer < 6; layer++) begin : g_layer
    logic weight_we;
    assign weight_we = write && cfg_wr.addr[15:7] == 9'h000 && cfg_wr.addr[5:3] == layer;

    fit_lutram u_weight (
      .clk, .we(weight_we), .waddr({cfg_wr.addr[6], cfg_wr.addr[2:0]}), .wdata(cfg_wr.wdata),
      .raddr(index[layer]), .rdata(weight_word[layer])
    );
  end

  // Scale words at 0 to 127 and thresholds at 144 to 159 of one block RAM. Port A
  // takes the host writes, which come only while no candidate is in flight.
  (* no_rw_check *)
  logic [31:0] block [256];
  logic        block_we;
  logic [7:0]  address_a;
  assign block_we  = write && (cfg_wr.addr[15:7] == 9'h001 || cfg_wr.addr[15:4] == 12'h011);
  assign address_a = block_we ? {cfg_wr.addr[8], cfg_wr.addr[6:0]} : {1'b0, scale_addr};

  always_ff @(posedge clk) begin
    if (block_we) block[address_a] <= cfg_wr.wdata;
    else          scale_data <= block[address_a];
  end

  always_ff @(posedge clk)
    threshold_data <= block[{4'h9, threshold_addr}][16:0];

  // Bend scales, one copy for each bend lane
  for (genvar lane = 0; lane < 3; lane++) begin : g_bend
    fit_lutram #(.WIDTH(16)) u_bend (
      .clk, .we(write && cfg_wr.addr[15:4] == 12'h010), .waddr(cfg_wr.addr[3:0]),
      .wdata(cfg_wr.wdata[15:0]), .raddr(bend_addr[lane]), .rdata(bend_data[lane])
    );
  end

  always_ff @(posedge clk)
    if (write && cfg_wr.addr[15:0] == 16'h011F)
      remove_threshold <= cfg_wr.wdata[17:0];

endmodule
