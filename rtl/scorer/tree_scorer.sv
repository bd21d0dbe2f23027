// Tree scorer

module tree_scorer
  import ff_pkg::*;
(
  input  logic      clk,
  input  logic      rst,

  // tree memories
  input  table_wr_t tree_wr,

  // at most one track every 8 cycles
  input  logic      in_valid,
  input  fitres_t   in_res,

  // fixed latency of 19 cycles
  output logic      out_valid,
  output graded_t   out_track
);

  localparam int LANES = 8;

  // Decode table writes into lane, block RAM, half, address and word
  // Every memory half holds tree k at {k, n + 1}, which for node n of level d
  // is {k, 1, position}, and leaf pair m at {k, 2'b01, m}, next to level 4.
  logic        wr_valid;
  logic [2:0]  wr_lane;
  logic [2:0]  wr_ram;           // levels 0/4, 1/3, 2/leaves
  logic        wr_upper;         // levels 3, 4 and leaves
  logic [8:0]  wr_addr;
  logic [1:0]  wr_be;
  logic [17:0] wr_word;
  logic [5:0]  wr_node;
  logic [4:0]  wr_slot;
  logic [4:0]  wr_level;
  logic [7:0]  wr_leaf;

  assign wr_node = tree_wr.addr[5:0];
  assign wr_leaf = tree_wr.wdata[7:0];

  // Count up the node in LUTs, which is cheaper than a carry chain this short
  assign wr_slot[0] = !wr_node[0];

  for (genvar b = 1; b < 5; b++) begin : g_slot
    assign wr_slot[b] = wr_node[b] ^ &wr_node[b-1:0];
  end

  assign wr_level[4] = wr_slot[4];
  assign wr_level[3] = wr_slot[4:3] == 2'b01;
  assign wr_level[2] = wr_slot[4:2] == 3'b001;
  assign wr_level[1] = wr_slot[4:1] == 4'b0001;
  assign wr_level[0] = wr_slot[4:1] == 4'b0000;

  // Take a write whatever the reset, because the register block has already
  // acknowledged it and a processing reset can follow it back to back.
  always_ff @(posedge clk) begin
    wr_valid <= tree_wr.we && tree_wr.addr[15:12] == 4'd0 && wr_node != 6'd31;
    wr_lane  <= tree_wr.addr[11:9];
    if (wr_node[5]) begin
      wr_ram   <= 3'b100;
      wr_upper <= 1'b1;
      wr_addr  <= {tree_wr.addr[8:6], 2'b01, wr_node[4:1]};
      wr_be    <= wr_node[0] ? 2'b10 : 2'b01;
      wr_word  <= {1'b0, wr_leaf, 1'b0, wr_leaf};
    end else begin
      wr_ram   <= {wr_level[2], wr_level[1] || wr_level[3], wr_level[0] || wr_level[4]};
      wr_upper <= wr_level[3] || wr_level[4];
      wr_addr  <= {tree_wr.addr[8:6], 1'b0, wr_slot};
      wr_be    <= 2'b11;
      wr_word  <= {tree_wr.wdata[18:16], tree_wr.wdata[14:0]};
    end
  end

  // Capture the track
  logic [7:0][14:0] feat_in;
  logic [1:0]       in_tag, held_tag;
  logic [5:0]       in_order, held_order;
  track_t           in_word, in_q, held;

  for (genvar f = 0; f < 8; f++) begin : g_feature
    assign feat_in[f] = in_res.feature[f][15:1];
  end

  always_comb begin
    in_word.sector    = in_res.sector;
    in_word.cls       = in_res.cls;
    in_word.mask      = in_res.mask;
    in_word.flags     = in_res.flags;
    in_word.grade     = '0;
    in_word.chi2_code = in_res.chi2_code;
    in_word.rinv      = in_res.rinv;
    in_word.phi_ref   = in_res.phi_ref;
    in_word.tanl      = in_res.tanl;
    in_word.z0        = in_res.z0;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_tag   <= in_res.slot_tag;
      in_order <= in_res.order;
      in_q     <= in_word;
    end
  end

  // Issue one tree per lane and cycle
  logic       issue_on;
  logic [2:0] issue_tree;
  logic [2:0] root_tree;
  logic [2:0] first_tree;

  // The root memory reads tree 0 while idle and tree 1 in the cycle of
  // in_valid, because a read takes two cycles and tree k is compared k
  // cycles after the track is sampled.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issue_on   <= 1'b0;
      issue_tree <= '0;
    end else if (in_valid) begin
      issue_on   <= 1'b1;
      issue_tree <= 3'd2;
    end else if (issue_on) begin
      issue_on   <= issue_tree != 3'd7;
      issue_tree <= issue_tree + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    first_tree <= in_valid ? 3'd0 : first_tree + 3'd1;
  end

  assign root_tree = in_valid ? 3'd1 : issue_tree;

  // Hold the features for the root level, the level 2 bypass and the stream
  logic [7:0][14:0] feat;

  always_ff @(posedge clk) begin
    if (in_valid) feat <= feat_in;
  end

  // Stream the features into the memories of levels 1 to 4, one per cycle
  // Feature 0 goes in straight from the input in the cycle of in_valid, so
  // that level 3 finds all eight when it first compares. Each track takes
  // the other half of the memories, so the last levels of the previous track
  // can still read its own features.
  logic        track_half;
  logic        stream_on;
  logic [2:0]  stream_count;
  logic        stream_we;
  logic [3:0]  stream_addr;
  logic [14:0] stream_data;
  logic [14:0] upper_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      track_half <= 1'b0;
      stream_on  <= 1'b0;
    end else if (in_valid) begin
      track_half <= !track_half;
      stream_on  <= 1'b1;
    end else if (stream_on) begin
      stream_on  <= stream_count != 3'd7;
    end
  end

  // Count from zero, where the count rests between tracks
  always_ff @(posedge clk or posedge rst) begin
    if (rst) stream_count <= '0;
    else     stream_count <= stream_we ? stream_count + 3'd1 : 3'd0;
  end

  assign stream_we   = in_valid || stream_on;
  assign stream_addr = {in_valid ? !track_half : track_half, stream_count};

  // Select features 0 to 3 and 4 to 7 side by side, and take the upper ones
  // four cycles later for the stream
  logic [14:0]      lower_data;
  logic [3:0][14:0] upper_late;

  feature_quad lower_select (
    .feat({feat[3:1], feat_in[0]}), .index(stream_count[1:0]), .value(lower_data)
  );

  feature_quad upper_select (
    .feat({feat[7:5], feat_in[4]}), .index(stream_count[1:0]), .value(upper_data)
  );

  always_ff @(posedge clk) begin
    upper_late <= {upper_late[2:0], upper_data};
  end

  assign stream_data = stream_count[2] ? upper_late[3] : lower_data;

  // Write level 4 two cycles behind the stream
  logic [1:0]       late_we;
  logic [1:0][3:0]  late_addr;
  logic [1:0][14:0] late_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) late_we <= '0;
    else     late_we <= {late_we[0], stream_we};
  end

  always_ff @(posedge clk) begin
    late_addr <= {late_addr[0], stream_addr};
    late_data <= {late_data[0], stream_data};
  end

  // Track the first and last tree of a track
  localparam int FIRST_SUM = 10;   // cycles from in_valid to the first leaf sum
  localparam int LAST_SUM  = 11;   // cycles from the last root read to the grade

  logic [FIRST_SUM:0] tree_first;
  logic [LAST_SUM:0]  tree_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tree_first <= '0;
      tree_last  <= '0;
    end else begin
      tree_first <= {tree_first[FIRST_SUM-1:0], in_valid};
      tree_last  <= {tree_last[LAST_SUM-1:0], issue_on && issue_tree == 3'd7};
    end
  end

  // Flag the first two trees at level 2, which take features 6 and 7 from
  // their registers
  logic bypass_tree;

  always_ff @(posedge clk) begin
    bypass_tree <= tree_first[4] || tree_first[5];
  end

  logic [LANES-1:0][1:0][7:0] leaf_pair;
  logic [LANES-1:0]            leaf_right;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tree_lane #(.LANE(l)) lane (
      .clk,
      .wr_valid, .wr_lane, .wr_ram, .wr_upper, .wr_addr, .wr_be, .wr_word,
      .root_tree, .first_tree, .first_half(track_half), .feat, .bypass_tree,
      .stream_we, .stream_addr, .stream_data, .upper_data,
      .late_we(late_we[1]), .late_addr(late_addr[1]), .late_data(late_data[1]),
      .leaf_pair(leaf_pair[l]), .leaf_right(leaf_right[l])
    );
  end

  // Add the leaves of each lane pair as the last decisions arrive
  // The pair adders continue the carry chain of the grade sum adders below,
  // which only carry registered values.
  logic [3:0][8:0] pair_sum;
  logic [3:0][8:0] pair_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]      pair_chain;   // open end at the last pair
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]      sum_chain;

  assign pair_chain[0] = sum_chain[3];

  for (genvar p = 0; p < 4; p++) begin : g_pair
    leaf_add pair_add (
      .first(leaf_pair[2*p]),    .first_right(leaf_right[2*p]),
      .second(leaf_pair[2*p+1]), .second_right(leaf_right[2*p+1]),
      .sum(pair_sum[p]), .chain_in(pair_chain[p]), .chain_out(pair_chain[p+1])
    );
  end

  always_ff @(posedge clk) begin
    pair_q <= pair_sum;
  end

  // Add the pairs of each cycle to the grade sum
  // The four adders form one carry chain, so they are placed side by side
  // and the chain has one open end.
  logic [9:0]         low_sum, high_sum;
  logic [10:0]        cycle_sum;
  logic signed [13:0] partial;
  logic signed [13:0] grade_sum;
  logic               sum_start;

  assign sum_start = 1'bx;

  chain_add #(.WIDTH(10)) low_add (
    .a(10'($signed(pair_q[0]))), .b(10'($signed(pair_q[1]))), .drop_b(1'b0), .sum(low_sum),
    .chain_in(sum_start), .chain_out(sum_chain[0])
  );

  chain_add #(.WIDTH(10)) high_add (
    .a(10'($signed(pair_q[2]))), .b(10'($signed(pair_q[3]))), .drop_b(1'b0), .sum(high_sum),
    .chain_in(sum_chain[0]), .chain_out(sum_chain[1])
  );

  chain_add #(.WIDTH(11)) cycle_add (
    .a(11'($signed(low_sum))), .b(11'($signed(high_sum))), .drop_b(1'b0), .sum(cycle_sum),
    .chain_in(sum_chain[1]), .chain_out(sum_chain[2])
  );

  // Start the sum afresh with the first pairs of a track
  chain_add #(.WIDTH(14)) grade_add (
    .a(14'($signed(cycle_sum))), .b(partial), .drop_b(tree_first[FIRST_SUM]), .sum(grade_sum),
    .chain_in(sum_chain[2]), .chain_out(sum_chain[3])
  );

  always_ff @(posedge clk) begin
    partial <= grade_sum;
  end

  // Hold the track fields past the next two captures
  logic [1:0] mid_tag;
  logic [5:0] mid_order;
  track_t     mid, word;

  always_ff @(posedge clk) begin
    if (tree_last[0]) begin
      mid_tag   <= in_tag;
      mid_order <= in_order;
      mid       <= in_q;
    end
    if (tree_last[8]) begin
      held_tag   <= mid_tag;
      held_order <= mid_order;
      held       <= mid;
    end
  end

  always_comb begin
    word       = held;
    word.grade = grade_sum[13:6];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= tree_last[LAST_SUM];
  end

  always_ff @(posedge clk) begin
    if (tree_last[LAST_SUM]) begin
      out_track.slot_tag  <= held_tag;
      out_track.order     <= held_order;
      out_track.grade_sum <= grade_sum;
      out_track.word      <= word;
    end
  end

`ifndef SYNTHESIS
  // Check the input spacing in simulation
  always @(posedge clk) begin
    if (in_valid && |tree_first[6:0])
      $error("tree_scorer: tracks less than 8 cycles apart");
  end
`endif

endmodule
