// Scan engine test pipeline

module scan_datapath
  import ff_pkg::*;
#(
  parameter int TAG_W = 17
)
(
  input  logic               clk,
  input  logic               rst,

  // seed store write, {layer, position}, data on the stub ports
  input  logic               store_we,
  input  logic [3:0]         store_waddr,

  // window table, word offset {mtype, seed type, layer}
  input  table_wr_t          win_wr,

  // stub register one cycle late, the tested outer stub or an inner stub to store
  input  logic [2:0]         stub_layer,
  input  logic               stub_mtype,
  input  logic [13:0]        stub_r,
  input  logic signed [15:0] stub_phi,
  input  logic signed [14:0] stub_z,
  input  logic [6:0]         stub_index,

  // one test per cycle, three cycles after its bank read
  input  logic               issue_valid,
  input  logic [1:0]         issue_type,
  input  logic [1:0]         issue_seed1,
  input  logic [1:0]         issue_seed2,
  input  logic               issue_outer,
  input  logic [1:0]         issue_l2,
  input  logic               issue_first_test,
  input  logic               issue_last_test,
  input  logic               issue_first_seed,
  input  logic               issue_last_seed,
  input  logic [TAG_W-1:0]   issue_tag,

  // part result, seven cycles after its last test was issued
  output logic               result_valid,
  output logic [1:0]         result_cls,
  output logic [5:0]         result_mask,
  output logic [5:0][6:0]    result_index,
  output logic [TAG_W-1:0]   result_tag
);

  typedef struct packed {
    logic               mtype;
    logic [6:0]         index;
    logic [13:0]        r;
    logic signed [15:0] phi;
    logic signed [14:0] z;
  } inner_stub_t;

  typedef struct packed {
    logic [2:0]         layer;
    logic               mtype;
    logic [6:0]         index;
    logic [13:0]        r;
    logic signed [15:0] phi;
    logic signed [14:0] z;
  } test_stub_t;

  typedef struct packed {
    logic             valid;
    logic [1:0]       seed_type;
    logic             first_test;
    logic             last_test;
    logic             first_seed;
    logic             last_seed;
    logic [TAG_W-1:0] tag;
  } op_t;

  // Seed store, address {layer, position}
  logic [$bits(inner_stub_t)-1:0] store_mem [16];

  always_ff @(posedge clk)
    if (store_we) store_mem[store_waddr] <= {stub_mtype, stub_index, stub_r, stub_phi, stub_z};

  // Window table, layers 2 to 5 only
  logic [31:0] window_mem [32];
  logic [15:0] window_offset;
  logic [4:0]  window_waddr;
  logic        window_we;

  assign window_offset = win_wr.addr;
  assign window_waddr  = {window_offset[5:3], window_offset[1:0] - 2'd2};
  assign window_we     = win_wr.we && window_offset[15:6] == 10'd0
                         && window_offset[2:0] >= 3'd2 && window_offset[2:0] <= 3'd5;

  always_ff @(posedge clk)
    if (window_we) window_mem[window_waddr] <= win_wr.wdata;

  // Stage S: read seed 1 at the first test of a seed, or the tested layer 2 stub
  // Stage 1 reads seed 2 through the same port, only at a first test. The test behind it is then the
  // second test of the seed, which is an outer one, so the two reads never meet.
  inner_stub_t store_read;
  logic [3:0]  store_raddr;
  logic        read_s;

  op_t         ops;
  // The module type of a seed stub is never used
  /* verilator lint_off UNUSEDSIGNAL */
  inner_stub_t seed1_s;
  /* verilator lint_on UNUSEDSIGNAL */
  test_stub_t  tested_s;
  logic [3:0]  seed2_raddr_s;

  assign read_s      = issue_valid && (issue_first_test || !issue_outer);
  assign store_raddr = !read_s         ? seed2_raddr_s
                     : issue_first_test ? {issue_type == SEED_12 ? 2'd1 : 2'd0, issue_seed1}
                     :                    {2'd2, issue_l2};
  assign store_read  = store_mem[store_raddr];

  always_ff @(posedge clk) begin
    ops <= {issue_valid, issue_type, issue_first_test, issue_last_test, issue_first_seed,
            issue_last_seed, issue_tag};
    if (issue_valid && issue_first_test) seed1_s <= store_read;
    if (issue_outer) tested_s <= {stub_layer, stub_mtype, stub_index, stub_r, stub_phi, stub_z};
    else             tested_s <= {3'd2, store_read};
    seed2_raddr_s <= {issue_type == SEED_01 ? 2'd1 : 2'd2, issue_seed2};
    if (rst) ops.valid <= 1'b0;
  end

  // Stage 1: read seed 2 at a first test, differences
  // The seed's own differences are held from its first test. From here on a stub is carried only
  // as its index, and the tested stub's layer and module type.
  op_t                op1;
  logic [6:0]         seed1_1, seed2_1, stub3_1;
  logic [2:0]         layer_1;
  logic               mtype_1;
  logic signed [14:0] dr12_1, dr31_1;
  logic signed [16:0] dp12_1, dp13_1;
  logic signed [15:0] dz12_1, dz13_1;

  always_ff @(posedge clk) begin
    op1     <= ops;
    seed1_1 <= seed1_s.index;
    stub3_1 <= tested_s.index;
    layer_1 <= tested_s.layer;
    mtype_1 <= tested_s.mtype;
    if (ops.valid && ops.first_test) begin
      seed2_1 <= store_read.index;
      dr12_1  <= $signed({1'b0, seed1_s.r}) - $signed({1'b0, store_read.r});
      dp12_1  <= 17'(seed1_s.phi) - 17'(store_read.phi);
      dz12_1  <= 16'(seed1_s.z) - 16'(store_read.z);
    end
    dr31_1 <= $signed({1'b0, tested_s.r}) - $signed({1'b0, seed1_s.r});
    dp13_1 <= 17'(seed1_s.phi) - 17'(tested_s.phi);
    dz13_1 <= 16'(seed1_s.z) - 16'(tested_s.z);
    if (rst) op1.valid <= 1'b0;
  end

`ifndef SYNTHESIS
  // Flag a cycle in which both stages need the seed store
  always @(posedge clk)
    if (!rst && read_s && ops.valid && ops.first_test)
      $error("scan_datapath: seed store read by stage S and stage 1 in one cycle");
`endif

  // Stage 2: residual products, window lookup
  op_t                op2;
  logic [6:0]         seed1_2, seed2_2, stub3_2;
  logic [2:0]         layer_2;
  logic        [13:0] dr12_abs_next, dr12_abs_2;
  logic signed [31:0] phi_a_2, phi_b_2;
  logic signed [30:0] z_a_2, z_b_2;
  window_t            window_2;
  logic [1:0]         tested_layer_1;
  logic [4:0]         window_raddr;

  assign tested_layer_1 = 2'(layer_1);
  assign window_raddr   = {mtype_1, op1.seed_type, tested_layer_1 - 2'd2};

  scan_add_sub #(.WIDTH(14), .SUBTRACT_WHEN(1'b1)) u_dr12_abs (
    .a       ('0),
    .b       (dr12_1[13:0]),
    .control (dr12_1[14]),
    .sum     (dr12_abs_next)
  );

  always_ff @(posedge clk) begin
    op2        <= op1;
    seed1_2    <= seed1_1;
    seed2_2    <= seed2_1;
    stub3_2    <= stub3_1;
    layer_2    <= layer_1;
    dr12_abs_2 <= dr12_abs_next;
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
  // A sum that does not fit 31 bits fails both windows, because no limit reaches 2^30. The room left
  // in a window is limit - |s|, formed on one carry chain that the sign of s turns into an add.
  logic               fits_rphi, fits_rz;
  // Only the sign of the room is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] room_rphi, room_rz;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [29:0] mag_rphi;

  assign fits_rphi = s_rphi_3[32:30] == {3{s_rphi_3[32]}};
  assign fits_rz   = s_rz_3[32:30] == {3{s_rz_3[32]}};

  scan_add_sub #(.WIDTH(31), .SUBTRACT_WHEN(1'b0)) u_room_rphi (
    .a       ({1'b0, limit_rphi_3}),
    .b       (s_rphi_3[30:0]),
    .control (s_rphi_3[32]),
    .sum     (room_rphi)
  );

  scan_add_sub #(.WIDTH(31), .SUBTRACT_WHEN(1'b0)) u_room_rz (
    .a       ({1'b0, limit_rz_3}),
    .b       (s_rz_3[30:0]),
    .control (s_rz_3[32]),
    .sum     (room_rz)
  );

  // Only a passing stub is kept, and its magnitude fits 30 bits
  scan_add_sub #(.WIDTH(30), .SUBTRACT_WHEN(1'b1)) u_magnitude (
    .a       ('0),
    .b       (s_rphi_3[29:0]),
    .control (s_rphi_3[32]),
    .sum     (mag_rphi)
  );

  op_t         op4;
  logic [6:0]  seed1_4, seed2_4, stub3_4;
  logic        pass_4;
  logic [29:0] mag_4;
  logic [1:0]  slot_4;
  logic [5:2]  hit_4;

  always_ff @(posedge clk) begin
    op4     <= op3;
    seed1_4 <= seed1_3;
    seed2_4 <= seed2_3;
    stub3_4 <= stub3_3;
    pass_4  <= fits_rphi && !room_rphi[30] && fits_rz && !room_rz[30];
    mag_4   <= mag_rphi;
    slot_4  <= layer_3[1:0];
    for (int layer = 2; layer <= 5; layer++)
      hit_4[layer] <= op3.valid && layer_3 == 3'(layer);
    if (rst) op4.valid <= 1'b0;
  end

  // Stage 5: keep-best per tested layer, the only loop in the engine
  // The best magnitudes sit in one small RAM at the low two layer bits, so a single compare serves
  // every layer. A write is read back in the next cycle, which a test of the same layer needs.
  logic [29:0]       best_mag [4];
  logic [29:0]       best_read;
  logic [5:2]        best_valid;
  logic [6:0]        best_index [2:5];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0]       diff;
  op_t               op5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]        seed1_5, seed2_5;
  logic              better, kept;

  assign best_read = best_mag[slot_4];
  assign diff      = {1'b0, mag_4} - {1'b0, best_read};
  assign better    = op4.first_test || (best_valid & hit_4) == 4'd0 || diff[30];
  assign kept      = pass_4 && better;

  always_ff @(posedge clk)
    if (hit_4 != 4'd0 && kept) best_mag[slot_4] <= mag_4;

  for (genvar layer = 2; layer <= 5; layer++) begin : g_best
    logic update;

    assign update = hit_4[layer] && kept;

    always_ff @(posedge clk) begin
      if (op4.valid && op4.first_test)
        best_valid[layer] <= hit_4[layer] && pass_4;
      else if (update)
        best_valid[layer] <= 1'b1;
      if (update) best_index[layer] <= stub3_4;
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

// Add or subtract on one carry chain

module scan_add_sub #(
  parameter int WIDTH         = 31,
  parameter bit SUBTRACT_WHEN = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             control,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  // Drive the control into the C input of every carry cell, which inverts B there, and into the
  // carry-in. An inferred adder would spend a LUT per bit on the inversion. The chain starts from a
  // signal, so place and route adds its own carry feed cell, and a hand-placed one would be a second.
  localparam int          PAIRS    = (WIDTH + 1) / 2;
  localparam logic [15:0] ADD_INIT = SUBTRACT_WHEN ? 16'h96AA : 16'h69AA;

  logic [2*PAIRS-1:0] a_pad, b_pad, sum_pad;
  logic [PAIRS:0]     carry;

  assign a_pad    = (2*PAIRS)'(a);
  assign b_pad    = (2*PAIRS)'(b);
  assign carry[0] = control == SUBTRACT_WHEN;

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    CCU2C #(
      .INIT0(ADD_INIT), .INIT1(ADD_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(a_pad[2*i]),   .B0(b_pad[2*i]),   .C0(control), .D0(1'b1),
      .A1(a_pad[2*i+1]), .B1(b_pad[2*i+1]), .C1(control), .D1(1'b1),
      .S0(sum_pad[2*i]), .S1(sum_pad[2*i+1]), .COUT(carry[i+1])
    );
  end

  assign sum = sum_pad[WIDTH-1:0];
`else
  assign sum = control == SUBTRACT_WHEN ? a - b : a + b;
`endif

endmodule

`ifdef SYNTHESIS
// The conversion unit declares the same carry cell, and the image reads both files
`pragma diagnostic push
`pragma diagnostic ignore="-Wduplicate-definition"
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
endmodule
`pragma diagnostic pop
`endif
