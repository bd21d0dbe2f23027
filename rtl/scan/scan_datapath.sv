// Scan engine test pipeline

module scan_datapath
  import ff_pkg::*;
#(
  parameter int TAG_W = 17
)
(
  input  logic               clk,
  input  logic               rst,

  // seed stores, written by the inner stub loads
  input  logic [13:0]        load_r,
  input  logic signed [15:0] load_phi,
  input  logic signed [14:0] load_z,
  input  logic [6:0]         load_index,
  input  logic               seed_low_we,
  input  logic [3:0]         seed_low_waddr,
  input  logic               seed_high_we,
  input  logic [3:0]         seed_high_waddr,

  // window table, word offset {mtype, seed type, layer}
  input  table_wr_t          win_wr,

  // one test per cycle, three cycles after its bank read
  input  logic               issue_valid,
  input  logic [3:0]         issue_seed_low,
  input  logic [3:0]         issue_seed_high,
  input  logic [2:0]         issue_layer,
  input  logic               issue_mtype,
  input  logic [13:0]        issue_r,
  input  logic signed [15:0] issue_phi,
  input  logic signed [14:0] issue_z,
  input  logic [6:0]         issue_index,
  input  logic [1:0]         issue_type,
  input  logic               issue_first_test,
  input  logic               issue_last_test,
  input  logic               issue_first_seed,
  input  logic               issue_last_seed,
  input  logic [TAG_W-1:0]   issue_tag,

  // part result, six cycles after its last test was issued
  output logic               result_valid,
  output logic [1:0]         result_cls,
  output logic [5:0]         result_mask,
  output logic [5:0][6:0]    result_index,
  output logic [TAG_W-1:0]   result_tag
);

  typedef struct packed {
    logic [6:0]         index;
    logic [13:0]        r;
    logic signed [15:0] phi;
    logic signed [14:0] z;
  } seed_stub_t;

  typedef struct packed {
    logic             valid;
    logic [1:0]       seed_type;
    logic             first_test;
    logic             last_test;
    logic             first_seed;
    logic             last_seed;
    logic [TAG_W-1:0] tag;
  } op_t;

  // Seed stores
  // The low store holds layers 0 and 1 and the high store layers 1 and 2, each at address
  // {bank, select, position}.
  logic [$bits(seed_stub_t)-1:0] seed_low_mem  [16];
  logic [$bits(seed_stub_t)-1:0] seed_high_mem [16];
  seed_stub_t                    load_stub;

  assign load_stub = {load_index, load_r, load_phi, load_z};

  always_ff @(posedge clk) begin
    if (seed_low_we)  seed_low_mem[seed_low_waddr]   <= load_stub;
    if (seed_high_we) seed_high_mem[seed_high_waddr] <= load_stub;
  end

  // Window table, layers 2 to 5 only
  logic [31:0] window_mem [32];
  logic [15:0] window_offset;
  logic [4:0]  window_waddr;
  logic        window_we;

  assign window_offset = win_wr.addr;
  assign window_waddr  = {window_offset[5:3], window_offset[1:0] - 2'd2};
  assign window_we     = win_wr.we && !rst && window_offset[15:6] == 10'd0
                         && window_offset[2:0] >= 3'd2 && window_offset[2:0] <= 3'd5;

  always_ff @(posedge clk)
    if (window_we) window_mem[window_waddr] <= win_wr.wdata;

  // Stage 1: read stubs, differences
  // From here on a stub is carried only as its index, and the tested stub's layer and module type.
  seed_stub_t seed1_read, seed2_read;

  assign seed1_read = seed_low_mem[issue_seed_low];
  assign seed2_read = seed_high_mem[issue_seed_high];

  op_t                op1;
  logic [6:0]         seed1_1, seed2_1, stub3_1;
  logic [2:0]         layer_1;
  logic               mtype_1;
  logic signed [14:0] dr12_1, dr31_1;
  logic        [13:0] dr12_abs_1;
  logic signed [16:0] dp12_1, dp13_1;
  logic signed [15:0] dz12_1, dz13_1;

  logic signed [14:0] dr12_next;
  logic        [13:0] dr21_next;

  assign dr12_next = $signed({1'b0, seed1_read.r}) - $signed({1'b0, seed2_read.r});
  assign dr21_next = seed2_read.r - seed1_read.r;

  always_ff @(posedge clk) begin
    op1 <= {issue_valid, issue_type, issue_first_test, issue_last_test, issue_first_seed,
            issue_last_seed, issue_tag};
    seed1_1    <= seed1_read.index;
    seed2_1    <= seed2_read.index;
    stub3_1    <= issue_index;
    layer_1    <= issue_layer;
    mtype_1    <= issue_mtype;
    dr12_1     <= dr12_next;
    dr12_abs_1 <= dr12_next[14] ? dr21_next : dr12_next[13:0];
    dr31_1     <= $signed({1'b0, issue_r}) - $signed({1'b0, seed1_read.r});
    dp12_1     <= 17'(seed1_read.phi) - 17'(seed2_read.phi);
    dp13_1     <= 17'(seed1_read.phi) - 17'(issue_phi);
    dz12_1     <= 16'(seed1_read.z) - 16'(seed2_read.z);
    dz13_1     <= 16'(seed1_read.z) - 16'(issue_z);
    if (rst) op1.valid <= 1'b0;
  end

  // Stage 2: residual products, window lookup
  op_t                op2;
  logic [6:0]         seed1_2, seed2_2, stub3_2;
  logic [2:0]         layer_2;
  logic        [13:0] dr12_abs_2;
  logic signed [31:0] phi_a_2, phi_b_2;
  logic signed [30:0] z_a_2, z_b_2;
  window_t            window_2;
  logic [1:0]         tested_layer_1;
  logic [4:0]         window_raddr;

  assign tested_layer_1 = 2'(layer_1);
  assign window_raddr   = {mtype_1, op1.seed_type, tested_layer_1 - 2'd2};

  always_ff @(posedge clk) begin
    op2        <= op1;
    seed1_2    <= seed1_1;
    seed2_2    <= seed2_1;
    stub3_2    <= stub3_1;
    layer_2    <= layer_1;
    dr12_abs_2 <= dr12_abs_1;
    phi_a_2    <= dp12_1 * dr31_1;
    phi_b_2    <= dp13_1 * dr12_1;
    z_a_2      <= dz12_1 * dr31_1;
    z_b_2      <= dz13_1 * dr12_1;
    window_2   <= window_mem[window_raddr];
    if (rst) op2.valid <= 1'b0;
  end

  // Stage 3: sums, window products
  op_t                op3;
  logic [6:0]         seed1_3, seed2_3, stub3_3;
  logic [2:0]         layer_3;
  logic signed [32:0] s_rphi_3, s_rz_3;
  logic        [29:0] limit_rphi_3, limit_rz_3;

  always_ff @(posedge clk) begin
    op3          <= op2;
    seed1_3      <= seed1_2;
    seed2_3      <= seed2_2;
    stub3_3      <= stub3_2;
    layer_3      <= layer_2;
    s_rphi_3     <= 33'(phi_a_2) + 33'(phi_b_2);
    s_rz_3       <= 33'(z_a_2) + 33'(z_b_2);
    limit_rphi_3 <= window_2.w_rphi * dr12_abs_2;
    limit_rz_3   <= window_2.w_rz * dr12_abs_2;
    if (rst) op3.valid <= 1'b0;
  end

  // Stage 4: window test and magnitude
  // A magnitude is handled as its ones' complement plus the sign bit, so every compare below is a
  // single carry chain with the sign as carry-in. The best is kept as minus its magnitude.
  logic [32:0] mag_rphi_ones, mag_rz_ones;
  logic        sign_rphi, sign_rz;
  // Only the carry out of these sums is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] over_rphi, over_rz;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sign_rphi     = s_rphi_3[32];
  assign sign_rz       = s_rz_3[32];
  assign mag_rphi_ones = s_rphi_3 ^ {33{sign_rphi}};
  assign mag_rz_ones   = s_rz_3 ^ {33{sign_rz}};
  assign over_rphi     = {1'b0, mag_rphi_ones} + {1'b0, ~{3'b0, limit_rphi_3}} + 34'(sign_rphi);
  assign over_rz       = {1'b0, mag_rz_ones} + {1'b0, ~{3'b0, limit_rz_3}} + 34'(sign_rz);

  op_t         op4;
  logic [6:0]  seed1_4, seed2_4, stub3_4;
  logic        pass_4, sign_4;
  logic [32:0] mag_ones_4, neg_mag_4;
  logic [5:2]  hit_4;

  always_ff @(posedge clk) begin
    op4        <= op3;
    seed1_4    <= seed1_3;
    seed2_4    <= seed2_3;
    stub3_4    <= stub3_3;
    pass_4     <= !over_rphi[33] && !over_rz[33];
    sign_4     <= sign_rphi;
    mag_ones_4 <= mag_rphi_ones;
    neg_mag_4  <= ~mag_rphi_ones + 33'(!sign_rphi);
    for (int layer = 2; layer <= 5; layer++)
      hit_4[layer] <= op3.valid && layer_3 == 3'(layer);
    if (rst) op4.valid <= 1'b0;
  end

  // Stage 5: keep-best per tested layer, the only loop in the engine
  logic [5:2]        best_valid;
  logic [32:0]       best_neg [2:5];
  logic [6:0]        best_index [2:5];
  /* verilator lint_off UNUSEDSIGNAL */
  op_t               op5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]        seed1_5, seed2_5;

  for (genvar layer = 2; layer <= 5; layer++) begin : g_best
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] diff;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        better, update;

    assign diff   = {1'b0, mag_ones_4} + {best_neg[layer][32], best_neg[layer]} + 34'(sign_4);
    assign better = op4.first_test || !best_valid[layer] || diff[33];
    assign update = hit_4[layer] && pass_4 && better;

    always_ff @(posedge clk) begin
      if (op4.valid && op4.first_test)
        best_valid[layer] <= hit_4[layer] && pass_4;
      else if (update)
        best_valid[layer] <= 1'b1;
      if (update) begin
        best_neg[layer]   <= neg_mag_4;
        best_index[layer] <= stub3_4;
      end
      if (rst) best_valid[layer] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    op5     <= op4;
    seed1_5 <= seed1_4;
    seed2_5 <= seed2_4;
    if (rst) op5.valid <= 1'b0;
  end

  // Stage 6: seed class and the candidate kept for the part
  logic [5:0]      seed_mask, keep;
  logic [1:0]      seed_cls;
  logic [5:0][6:0] seed_index;
  logic [1:0]      inner_count, outer_count;
  logic            take;

  // Route each layer from its only possible sources, so that a dropped layer is a register clear
  always_comb begin
    seed_mask[0] = op5.seed_type != SEED_12;
    seed_mask[1] = op5.seed_type != SEED_02;
    seed_mask[2] = op5.seed_type != SEED_01 || best_valid[2];
    seed_mask[5:3] = best_valid[5:3];
    seed_index[0] = seed1_5;
    seed_index[1] = op5.seed_type == SEED_12 ? seed1_5 : seed2_5;
    seed_index[2] = op5.seed_type == SEED_01 ? best_index[2] : seed2_5;
    seed_index[3] = best_index[3];
    seed_index[4] = best_index[4];
    seed_index[5] = best_index[5];

    inner_count = 2'(seed_mask[0]) + 2'(seed_mask[1]) + 2'(seed_mask[2]);
    outer_count = 2'(seed_mask[3]) + 2'(seed_mask[4]) + 2'(seed_mask[5]);
    if (seed_mask == 6'b111111)                          seed_cls = CLASS_SIX;
    else if (inner_count == 2'd3 && outer_count == 2'd2) seed_cls = CLASS_3I2O;
    else if (inner_count == 2'd2 && outer_count == 2'd3) seed_cls = CLASS_2I3O;
    else                                                 seed_cls = CLASS_NONE;
    keep = seed_cls == CLASS_NONE ? 6'd0 : seed_mask;
  end

  // The first seed of a part always overwrites, so no clear is needed between parts
  assign take = op5.valid && op5.last_test && (op5.first_seed || seed_cls > result_cls);

  always_ff @(posedge clk) begin
    if (take) begin
      result_cls  <= seed_cls;
      result_mask <= keep;
      for (int layer = 0; layer < NUM_LAYERS; layer++)
        if (keep[layer]) result_index[layer] <= seed_index[layer];
        else             result_index[layer] <= '0;
    end
    result_valid <= op5.valid && op5.last_test && op5.last_seed;
    if (op5.valid && op5.last_test && op5.last_seed)
      result_tag <= op5.tag;
    if (rst) begin
      result_valid <= 1'b0;
      result_cls   <= CLASS_NONE;
      result_mask  <= '0;
      result_tag   <= '0;
    end
  end

endmodule
