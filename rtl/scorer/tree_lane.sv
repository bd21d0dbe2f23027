// Tree scorer lane

module tree_lane #(
  parameter int LANE = 0
) (
  input  logic                   clk,

  // table write, already decoded into lane, memory and word
  input  logic                   wr_valid,
  input  logic [2:0]             wr_lane,
  input  logic [5:0]             wr_level,
  input  logic [7:0]             wr_addr,
  input  logic [1:0]             wr_be,
  input  logic [17:0]            wr_word,

  // root read address and tree at the root comparison
  input  logic [2:0]             root_tree,
  input  logic [2:0]             first_tree,
  input  logic                   first_half,

  // feature registers of levels 0 to 3
  input  logic [3:0][7:0][14:0]  feat,

  // feature stream into the level 4 memory
  input  logic                   stream_we,
  input  logic [3:0]             stream_addr,
  input  logic [14:0]            stream_data,

  output logic [7:0]             leaf
);

  localparam int LEVELS = 5;

  // Register the table write
  logic [5:0]  we;               // levels 0..4, leaf pairs
  logic        wr_cycle;
  logic [1:0]  be;
  logic [7:0]  waddr;
  logic [17:0] wdata;

  always_ff @(posedge clk) begin
    for (int m = 0; m <= LEVELS; m++)
      we[m] <= wr_valid && wr_lane == 3'(LANE) && wr_level[m];
    wr_cycle <= wr_valid;
    be       <= wr_be;
    waddr    <= wr_addr;
    wdata    <= wr_word;
  end

  // Register every block RAM output
  logic [LEVELS:0][17:0] node;
  logic [LEVELS:0][17:0] node_q;

  always_ff @(posedge clk) begin
    node_q <= node;
  end

  // Carry tree, memory half and path two cycles per level
  logic [2:0] tree [LEVELS];
  logic       half [LEVELS];
  logic [3:0] path [LEVELS];
  logic [LEVELS-1:0] right;

  always_comb begin
    tree[0] = first_tree;
    half[0] = first_half;
    path[0] = '0;
  end

  for (genvar d = 1; d < LEVELS; d++) begin : g_step
    logic [2:0] tree_mid;
    logic       half_mid;
    logic [3:0] path_mid;

    always_ff @(posedge clk) begin
      tree_mid <= tree[d-1];
      half_mid <= half[d-1];
      path_mid <= {path[d-1][2:0], right[d-1]};
      tree[d]  <= tree_mid;
      half[d]  <= half_mid;
      path[d]  <= path_mid;
    end
  end

  // Select the feature of levels 0 to 3 from registers
  logic [LEVELS-1:0][14:0] value;

  for (genvar d = 0; d < LEVELS - 1; d++) begin : g_select
    feature_mux select (.feat(feat[d]), .index(node_q[d][17:15]), .value(value[d]));
  end

  // Read the level 4 feature from the lane's own copy of the stream
  logic [14:0] level4_feat [16];

  always_ff @(posedge clk) begin
    if (stream_we) level4_feat[stream_addr] <= stream_data;
  end

  assign value[4] = level4_feat[{half[4], node_q[4][17:15]}];

  // Compare each level
  for (genvar d = 0; d < LEVELS; d++) begin : g_level
    assign right[d] = $signed(value[d]) >= $signed(node_q[d][14:0]);
  end

  // Form the read addresses
  logic [LEVELS:0][8:0] raddr;

  always_comb begin
    raddr[0] = {6'b0, root_tree};
    raddr[1] = {5'b0, tree[0], right[0]};
    raddr[2] = {4'b0, tree[1], path[1][0], right[1]};
    raddr[3] = {3'b0, tree[2], path[2][1:0], right[2]};
    raddr[4] = {2'b0, tree[3], path[3][2:0], right[3]};
    raddr[5] = raddr[4];
  end

  // Give every memory the write address in a write cycle
  // A write cycle moves the read of every lane, not only of the written one,
  // so that the address multiplexer is shared by all lanes.
  logic [LEVELS:0][8:0] addr;

  always_comb begin
    for (int m = 0; m <= LEVELS; m++)
      addr[m] = wr_cycle ? {1'b0, waddr} : raddr[m];
  end

  // Share each block RAM between two memories
  tree_ram ram_04 (
    .clk, .wdata,
    .we_a(we[0]), .be_a(2'b11), .addr_a(addr[0]), .rdata_a(node[0]),
    .we_b(we[4]), .be_b(2'b11), .addr_b(addr[4]), .rdata_b(node[4])
  );

  tree_ram ram_13 (
    .clk, .wdata,
    .we_a(we[1]), .be_a(2'b11), .addr_a(addr[1]), .rdata_a(node[1]),
    .we_b(we[3]), .be_b(2'b11), .addr_b(addr[3]), .rdata_b(node[3])
  );

  tree_ram ram_2l (
    .clk, .wdata,
    .we_a(we[2]), .be_a(2'b11), .addr_a(addr[2]), .rdata_a(node[2]),
    .we_b(we[5]), .be_b(be), .addr_b(addr[5]), .rdata_b(node[5])
  );

  // Pick the leaf from the pair read with the last level
  always_ff @(posedge clk)
    leaf <= right[LEVELS-1] ? node_q[LEVELS][16:9] : node_q[LEVELS][7:0];

endmodule

// Feature multiplexer

module feature_mux (
  input  logic [7:0][14:0] feat,
  input  logic [2:0]       index,
  output logic [14:0]      value
);

`ifdef SYNTHESIS
  // Map the eight-way multiplexer by hand, four LUT4 and three slice
  // multiplexers per bit, because abc9 takes about six LUT4. Every cell is
  // kept, because synthesis merges equal cells across bits where features
  // have equal bits, and a shared LUT or PFUMX cannot be packed.
  for (genvar b = 0; b < 15; b++) begin : g_bit
    logic [3:0] pair;
    logic [1:0] quad;

    for (genvar i = 0; i < 4; i++) begin : g_pair
      (* keep *) LUT4 #(.INIT(16'hCACA)) pick (
        .A(feat[2*i][b]), .B(feat[2*i+1][b]), .C(index[0]), .D(1'b0), .Z(pair[i])
      );
    end

    (* keep *) PFUMX low  (.ALUT(pair[1]), .BLUT(pair[0]), .C0(index[1]), .Z(quad[0]));
    (* keep *) PFUMX high (.ALUT(pair[3]), .BLUT(pair[2]), .C0(index[1]), .Z(quad[1]));
    (* keep *) L6MUX21 top (.D1(quad[1]), .D0(quad[0]), .SD(index[2]), .Z(value[b]));
  end
`else
  assign value = feat[index];
`endif

endmodule

`ifdef SYNTHESIS
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule

(* blackbox *)
module PFUMX (
  input  ALUT,
  input  BLUT,
  input  C0,
  output Z
);
endmodule

(* blackbox *)
module L6MUX21 (
  input  D0,
  input  D1,
  input  SD,
  output Z
);
endmodule
`endif
