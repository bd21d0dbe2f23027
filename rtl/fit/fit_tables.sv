// Fit weight and constant tables

module fit_tables
  import ff_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  table_wr_t         cfg_wr,

  // per-layer reads, index {mtype, bucket}
  input  logic [5:0][3:0]   index,
  output logic [5:0][31:0]  weight_word,
  output logic [5:0][31:0]  scale_word,

  // bend scales, index {mtype, layer}, and chi-square thresholds
  input  logic [2:0][3:0]   bend_addr,
  output logic [2:0][15:0]  bend_data,
  input  logic [3:0]        threshold_addr,
  output logic [16:0]       threshold_data,
  output logic [17:0]       remove_threshold
);

  logic write;
  assign write = cfg_wr.we && !rst;

  // Weight and scale words, one memory of 16 entries per layer and kind
  for (genvar layer = 0; layer < 6; layer++) begin : g_layer
    logic weight_we, scale_we;
    assign weight_we = write && cfg_wr.addr[15:7] == 9'h000 && cfg_wr.addr[5:3] == layer;
    assign scale_we  = write && cfg_wr.addr[15:7] == 9'h001 && cfg_wr.addr[5:3] == layer;

    fit_lutram u_weight (
      .clk, .we(weight_we), .waddr({cfg_wr.addr[6], cfg_wr.addr[2:0]}), .wdata(cfg_wr.wdata),
      .raddr(index[layer]), .rdata(weight_word[layer])
    );
    fit_lutram u_scale (
      .clk, .we(scale_we), .waddr({cfg_wr.addr[6], cfg_wr.addr[2:0]}), .wdata(cfg_wr.wdata),
      .raddr(index[layer]), .rdata(scale_word[layer])
    );
  end

  // Constants. Each bend lane has its own copy, and the removal threshold's write
  // also lands in the unused last threshold entry.
  for (genvar lane = 0; lane < 3; lane++) begin : g_bend
    fit_lutram #(.WIDTH(16)) u_bend (
      .clk, .we(write && cfg_wr.addr[15:4] == 12'h010), .waddr(cfg_wr.addr[3:0]),
      .wdata(cfg_wr.wdata[15:0]), .raddr(bend_addr[lane]), .rdata(bend_data[lane])
    );
  end

  fit_lutram #(.WIDTH(17)) u_threshold (
    .clk, .we(write && cfg_wr.addr[15:4] == 12'h011), .waddr(cfg_wr.addr[3:0]),
    .wdata(cfg_wr.wdata[16:0]), .raddr(threshold_addr), .rdata(threshold_data)
  );

  always_ff @(posedge clk)
    if (write && cfg_wr.addr[15:0] == 16'h011F)
      remove_threshold <= cfg_wr.wdata[17:0];

endmodule
