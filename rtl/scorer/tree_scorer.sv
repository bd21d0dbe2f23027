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

  // Decode table writes into lane, memory and word
  logic        wr_valid;
  logic [2:0]  wr_lane;
  logic [5:0]  wr_level;         // levels 0..4, leaf pairs
  logic [7:0]  wr_addr;
  logic [1:0]  wr_be;
  logic [17:0] wr_word;
  logic [5:0]  wr_node;
  logic [7:0]  wr_leaf;

  assign wr_node = tree_wr.addr[5:0];
  assign wr_leaf = tree_wr.wdata[7:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) wr_valid <= 1'b0;
    else     wr_valid <= tree_wr.we && tree_wr.addr[15:12] == 4'd0;
  end

  always_ff @(posedge clk) begin
    wr_lane  <= tree_wr.addr[11:9];
    wr_level <= '0;
    wr_be    <= 2'b11;
    wr_word  <= {tree_wr.wdata[18:16], tree_wr.wdata[14:0]};
    if (wr_node[5]) begin
      wr_level[5] <= 1'b1;
      wr_be       <= wr_node[0] ? 2'b10 : 2'b01;
      wr_word     <= {1'b0, wr_leaf, 1'b0, wr_leaf};
    end else if (wr_node == 6'd0) begin
      wr_level[0] <= 1'b1;
    end else if (wr_node <= 6'd2) begin
      wr_level[1] <= 1'b1;
    end else if (wr_node <= 6'd6) begin
      wr_level[2] <= 1'b1;
    end else if (wr_node <= 6'd14) begin
      wr_level[3] <= 1'b1;
    end else if (wr_node <= 6'd30) begin
      wr_level[4] <= 1'b1;
    end
  end

  // Place the node at its position within the level
  always_ff @(posedge clk) begin
    if (wr_node[5])             wr_addr <= {1'b0, tree_wr.addr[8:6], wr_node[4:1]};
    else if (wr_node == 6'd0)   wr_addr <= {5'b0, tree_wr.addr[8:6]};
    else if (wr_node <= 6'd2)   wr_addr <= {4'b0, tree_wr.addr[8:6], 1'(wr_node - 6'd1)};
    else if (wr_node <= 6'd6)   wr_addr <= {3'b0, tree_wr.addr[8:6], 2'(wr_node - 6'd3)};
    else if (wr_node <= 6'd14)  wr_addr <= {2'b0, tree_wr.addr[8:6], 3'(wr_node - 6'd7)};
    else                        wr_addr <= {1'b0, tree_wr.addr[8:6], 4'(wr_node - 6'd15)};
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

  // Copy the features for each level as the track reaches it
  localparam int LOAD_LEN = 6;

  logic [LOAD_LEN:1]      load;
  logic [3:0][7:0][14:0]  feat;

  always_ff @(posedge clk) begin
    load <= {load[LOAD_LEN-1:1], in_valid};
    if (in_valid) feat[0] <= feat_in;
    for (int d = 1; d < 4; d++)
      if (load[2*d]) feat[d] <= feat[d-1];
  end

  // Stream the features into the level 4 memories, one per cycle
  // Each track takes the other half of the memories, so the last level of
  // the previous track can still read its own features.
  logic        track_half;
  logic        stream_we;
  logic [3:0]  stream_addr;
  logic [14:0] stream_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      track_half <= 1'b0;
      stream_we  <= 1'b0;
    end else if (in_valid) begin
      track_half <= !track_half;
      stream_we  <= 1'b1;
    end else if (stream_we) begin
      stream_we  <= stream_addr[2:0] != 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) stream_addr <= {!track_half, 3'd0};
    else          stream_addr <= {stream_addr[3], stream_addr[2:0] + 3'd1};
  end

  feature_mux stream_select (.feat(feat[0]), .index(stream_addr[2:0]), .value(stream_data));

  logic [LANES-1:0][7:0] leaf;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tree_lane #(.LANE(l)) lane (
      .clk,
      .wr_valid, .wr_lane, .wr_level, .wr_addr, .wr_be, .wr_word,
      .root_tree, .first_tree, .first_half(track_half), .feat,
      .stream_we, .stream_addr, .stream_data,
      .leaf(leaf[l])
    );
  end

  // Track the first and last tree to the sum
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

  // Add the eight leaves of each cycle
  function automatic logic signed [10:0] wide(input logic [7:0] value);
    return 11'($signed(value));
  endfunction

  logic signed [10:0] cycle_sum;
  logic signed [13:0] partial;
  logic signed [13:0] grade_sum;

  always_ff @(posedge clk) begin
    cycle_sum <= ((wide(leaf[0]) + wide(leaf[1])) + (wide(leaf[2]) + wide(leaf[3])))
               + ((wide(leaf[4]) + wide(leaf[5])) + (wide(leaf[6]) + wide(leaf[7])));
    if (tree_first[FIRST_SUM])
      partial <= 14'(cycle_sum);
    else
      partial <= partial + 14'(cycle_sum);
  end

  assign grade_sum = partial + 14'(cycle_sum);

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
