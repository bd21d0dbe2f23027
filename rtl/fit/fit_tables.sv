// Fit weight and constant tables

module fit_tables
  import ff_pkg::*;
(
  input  logic              clk,
  input  table_wr_t         cfg_wr,

  // per-layer gain codes, index {mtype, bucket}, r-z code in bits 7:4
  input  logic [5:0][3:0]   index,
  output logic [5:0][7:0]   weight_code,

  // weight and scale words and thresholds, one cycle after the address
  input  logic [8:0]        word_addr,
  output logic [31:0]       word_data,
  input  logic [3:0]        threshold_addr,
  output logic [16:0]       threshold_data,

  // bend scales, index {mtype, layer}
  input  logic [3:0]        bend_addr,
  output logic [15:0]       bend_data,
  output logic [17:0]       remove_threshold
);

  logic write;
  assign write = cfg_wr.we;

  // Keep the gain code 16 - bitlen(w) of every weight, and 15 for a zero weight,
  // which then never sets the gain. A fit whose weights are all zero has zero
  // sums whatever its gain.
  function automatic logic [3:0] gain_code(input logic [15:0] weight);
    logic [3:0] code;
    code = 4'd15;
    for (int i = 0; i < 16; i++)
      if (weight[i]) code = 4'(15 - i);
    return code;
  endfunction

  logic [7:0] code_word;
  assign code_word = {gain_code(cfg_wr.wdata[31:16]), gain_code(cfg_wr.wdata[15:0])};

  // The r-z codes of the outer layers are never read, and synthesis drops them
  for (genvar layer = 0; layer < 6; layer++) begin : g_layer
    logic code_we;
    assign code_we = write && cfg_wr.addr[15:7] == 9'h000 && cfg_wr.addr[5:3] == layer;

    fit_lutram #(.WIDTH(8)) u_code (
      .clk, .we(code_we), .waddr({cfg_wr.addr[6], cfg_wr.addr[2:0]}), .wdata(code_word),
      .raddr(index[layer]), .rdata(weight_code[layer])
    );
  end

  // Weight words at 256 to 383, scale words at 0 to 127 and thresholds at 144 to
  // 159 of one block RAM. Port A takes the host writes, which come only while no
  // candidate is in flight.
  (* no_rw_check *)
  logic [31:0] block [512];
  logic        block_we;
  logic [8:0]  address_a;
  assign block_we  = write && (cfg_wr.addr[15:8] == 8'h00 || cfg_wr.addr[15:4] == 12'h011);
  assign address_a = block_we ? {~cfg_wr.addr[8] & ~cfg_wr.addr[7], cfg_wr.addr[8], cfg_wr.addr[6:0]}
                              : word_addr;

  always_ff @(posedge clk) begin
    if (block_we) block[address_a] <= cfg_wr.wdata;
    else          word_data <= block[address_a];
  end

  always_ff @(posedge clk)
    threshold_data <= block[{5'h09, threshold_addr}][16:0];

  // Bend scales
  fit_lutram #(.WIDTH(16)) u_bend (
    .clk, .we(write && cfg_wr.addr[15:4] == 12'h010), .waddr(cfg_wr.addr[3:0]),
    .wdata(cfg_wr.wdata[15:0]), .raddr(bend_addr), .rdata(bend_data)
  );

  always_ff @(posedge clk)
    if (write && cfg_wr.addr[15:0] == 16'h011F)
      remove_threshold <= cfg_wr.wdata[17:0];

endmodule
