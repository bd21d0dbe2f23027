// Tree scorer lane

module tree_lane #(
  parameter int LANE = 0
) (
  input  logic              clk,

  // table write, already split into tree and node
  input  logic              wr_valid,
  input  logic [5:0]        wr_tree,
  input  logic [5:0]        wr_node,
  input  logic [17:0]       wr_word,

  // root read address and tree at the root comparison
  input  logic [2:0]        root_tree,
  input  logic [2:0]        first_tree,
  input  logic              feat_load,
  input  logic [7:0][14:0]  feat_in,

  output logic signed [7:0] leaf
);

  localparam int LEVELS = 5;
  localparam int STEP   = 2;     // cycles per level

  // Decode table writes
  logic [5:0]  we;               // levels 0..4, leaf pairs
  logic [1:0]  be;
  logic [7:0]  waddr;
  logic [17:0] wdata;

  always_ff @(posedge clk) begin
    we    <= '0;
    be    <= 2'b11;
    waddr <= '0;
    wdata <= wr_word;
    if (wr_valid && wr_tree[5:3] == 3'(LANE)) begin
      if (wr_node[5]) begin
        we[5] <= 1'b1;
        be    <= wr_node[0] ? 2'b10 : 2'b01;
        waddr <= {1'b0, wr_tree[2:0], wr_node[4:1]};
        wdata <= {1'b0, wr_word[7:0], 1'b0, wr_word[7:0]};
      end else if (wr_node == 6'd0) begin
        we[0] <= 1'b1;
        waddr <= {5'b0, wr_tree[2:0]};
      end else if (wr_node <= 6'd2) begin
        we[1] <= 1'b1;
        waddr <= {4'b0, wr_tree[2:0], 1'(wr_node - 6'd1)};
      end else if (wr_node <= 6'd6) begin
        we[2] <= 1'b1;
        waddr <= {3'b0, wr_tree[2:0], 2'(wr_node - 6'd3)};
      end else if (wr_node <= 6'd14) begin
        we[3] <= 1'b1;
        waddr <= {2'b0, wr_tree[2:0], 3'(wr_node - 6'd7)};
      end else if (wr_node <= 6'd30) begin
        we[4] <= 1'b1;
        waddr <= {1'b0, wr_tree[2:0], 4'(wr_node - 6'd15)};
      end
    end
  end

  // Copy the features for each level as the track reaches it
  localparam int LOAD_LEN = STEP * (LEVELS - 1);

  logic [LOAD_LEN:1]            load;
  logic [LEVELS-1:0][7:0][14:0] feat;

  always_ff @(posedge clk) begin
    load <= {load[LOAD_LEN-1:1], feat_load};
    if (feat_load) feat[0] <= feat_in;
    for (int d = 1; d < LEVELS; d++)
      if (load[STEP*d]) feat[d] <= feat[d-1];
  end

  // Register every block RAM output
  logic [LEVELS:0][17:0] node;
  logic [LEVELS:0][17:0] node_q;

  always_ff @(posedge clk) begin
    node_q <= node;
  end

  // Compare each level
  logic [LEVELS-1:0] right;

  for (genvar d = 0; d < LEVELS; d++) begin : g_level
    assign right[d] = $signed(feat[d][node_q[d][17:15]]) >= $signed(node_q[d][14:0]);
  end

  // Carry tree and path two cycles per level
  logic [2:0] tree [LEVELS];
  logic [3:0] path [LEVELS];

  always_comb begin
    tree[0] = first_tree;
    path[0] = '0;
  end

  for (genvar d = 1; d < LEVELS; d++) begin : g_step
    logic [2:0] tree_mid;
    logic [3:0] path_mid;

    always_ff @(posedge clk) begin
      tree_mid <= tree[d-1];
      path_mid <= {path[d-1][2:0], right[d-1]};
      tree[d]  <= tree_mid;
      path[d]  <= path_mid;
    end
  end

  logic [LEVELS:0][8:0] raddr;

  always_comb begin
    raddr[0] = {6'b0, root_tree};
    raddr[1] = {5'b0, tree[0], right[0]};
    raddr[2] = {4'b0, tree[1], path[1][0], right[1]};
    raddr[3] = {3'b0, tree[2], path[2][1:0], right[2]};
    raddr[4] = {2'b0, tree[3], path[3][2:0], right[3]};
    raddr[5] = raddr[4];
  end

  // Share each block RAM between two memories
  logic [LEVELS:0][8:0] addr;

  always_comb begin
    for (int m = 0; m <= LEVELS; m++)
      addr[m] = we[m] ? {1'b0, waddr} : raddr[m];
  end

  tree_ram ram_04 (
    .clk, .wdata,
    .we_a(we[0]), .be_a(be), .addr_a(addr[0]), .rdata_a(node[0]),
    .we_b(we[4]), .be_b(be), .addr_b(addr[4]), .rdata_b(node[4])
  );

  tree_ram ram_13 (
    .clk, .wdata,
    .we_a(we[1]), .be_a(be), .addr_a(addr[1]), .rdata_a(node[1]),
    .we_b(we[3]), .be_b(be), .addr_b(addr[3]), .rdata_b(node[3])
  );

  tree_ram ram_2l (
    .clk, .wdata,
    .we_a(we[2]), .be_a(be), .addr_a(addr[2]), .rdata_a(node[2]),
    .we_b(we[5]), .be_b(be), .addr_b(addr[5]), .rdata_b(node[5])
  );

  // Pick the leaf from the pair read with the last level
  always_ff @(posedge clk)
    leaf <= right[LEVELS-1] ? node_q[LEVELS][16:9] : node_q[LEVELS][7:0];

endmodule
