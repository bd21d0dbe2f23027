// Fit engine

module fit_engine
  import ff_pkg::*;
(
  input  logic      clk,
  input  logic      rst,

  // weights and constants
  input  table_wr_t cfg_wr,

  // on the 16-cycle issue grid
  input  logic      in_valid,
  // the candidate's index field does not enter the result
  /* verilator lint_off UNUSEDSIGNAL */
  input  tcand_t    in_cand,
  /* verilator lint_on UNUSEDSIGNAL */

  // fixed latency, at most FIT_LATENCY_MAX
  output logic      out_valid,
  output fitres_t   out_res
);

  localparam int LATENCY = 56;

  // Every register below is written at a fixed offset after in_valid and read
  // within the next 16 cycles, before the next candidate can overwrite it.
  // Values needed later are copied forward. Candidates in flight are a multiple
  // of 16 cycles apart, so a unit is shared by steps of distinct phases.

  function automatic int bitlen(input logic [39:0] value);
    int length;
    length = 0;
    for (int i = 0; i < 40; i++)
      if (value[i]) length = i + 1;
    return length;
  endfunction

  // Small counts and sums are written as gates. Yosys maps every + and - to a carry
  // chain, and the placer then adds a feed-in and a feed-out cell to each chain,
  // which costs more than the LUTs of a few-bit sum.
  function automatic logic [5:0] top_bit(input logic [35:0] value);
    logic [5:0] top;
    top = 6'd63;
    for (int i = 0; i < 36; i++)
      if (value[i]) top = 6'(i);
    return top;
  endfunction

  function automatic logic [7:0] bitlen_less14(input logic [13:0] value);
    logic [7:0] length;
    length = 8'(-14);
    for (int i = 0; i < 14; i++)
      if (value[i]) length = 8'(i - 13);
    return length;
  endfunction

  // Left shift that brings the leading one of a magnitude to bit width - 1
  function automatic logic [4:0] headroom(input logic [15:0] value, input int width);
    logic [4:0] room;
    room = 5'(width);
    for (int i = 0; i < 16; i++)
      if (value[i]) room = 5'(width - 1 - i);
    return room;
  endfunction

  function automatic logic [3:0] add_gates(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 4; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = a[i] & b[i] | carry & (a[i] ^ b[i]);
    end
    return sum;
  endfunction

  function automatic logic [3:0] count_ones(input logic [14:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 15; i++) count = add_gates(count, {3'd0, bits[i]});
    return count;
  endfunction

  // Saturate to a width given as a constant
  function automatic logic signed [39:0] sat_width(input logic signed [39:0] value, input int width);
    logic fits;
    fits = 1'b1;
    for (int i = 0; i < 39; i++)
      if (i >= width - 1) fits &= value[i] == value[39];
    if (!fits)
      return value[39] ? -(40'sd1 <<< (width - 1)) : (40'sd1 <<< (width - 1)) - 40'sd1;
    return value;
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [39:0] value);
    return 18'(sat_width(value, 18));
  endfunction

  function automatic logic [4:0] clamp31(input logic signed [7:0] value);
    return value[7] ? 5'd0 : |value[6:5] ? 5'd31 : value[4:0];
  endfunction

  function automatic logic signed [19:0] quadruple(input logic signed [15:0] ordinate);
    return 20'(ordinate) * 20'sd4;
  endfunction

  // The difference 4 o - b - (m x >> 12) fits 20 bits, because |4 o - b| < 2^18
  // and |m x| <= 2^30
  function automatic logic signed [17:0] residual(input logic [19:0] difference);
    return sat18(40'(signed'(difference)));
  endfunction

`ifndef SYNTHESIS
  // Check the issue spacing. A candidate must follow the one before by a multiple of
  // 16 cycles, or by at least the latency, when nothing is left in flight.
  int since_issue;
  always @(posedge clk)
    if (rst) since_issue <= LATENCY;
    else if (in_valid) begin
      if (since_issue < LATENCY && since_issue % 16 != 0)
        $error("fit_engine: in_valid %0d cycles after the previous candidate breaks the issue grid",
               since_issue);
      since_issue <= 1;
    end else if (since_issue < LATENCY)
      since_issue <= since_issue + 1;
`endif

  // Link the carry chains of related adders into one column, which spares the
  // placer's feed cells between them. A linked chain makes its own carry-in and
  // ignores the carry from below, but the timing analysis still follows it, so
  // only short groups that end in registers are linked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] chain_end;
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage strobes
  logic [LATENCY:0] s;
  assign s[0] = in_valid;
  always_ff @(posedge clk)
    if (rst) s[LATENCY:1] <= '0;
    else     s[LATENCY:1] <= s[LATENCY-1:0];

  // Multipliers, with the product register inside every MULT18X18D. M0 to M3 also
  // keep their operand registers inside. M4 to M11 take their operands from fabric
  // registers, because the residual and rounding paths that feed them would
  // otherwise end at the multiplier pins and miss the clock. Either way ma and mb are
  // the operand selects and the product follows them by two cycles.
  logic signed [17:0] ma [12];
  logic signed [17:0] mb [12];
  logic signed [35:0] mp [12];

  for (genvar i = 0; i < 12; i++) begin : g_mult
    localparam INPUT_CLOCK = i < 4 ? "CLK0" : "NONE";
    logic signed [17:0] pin_a, pin_b;

    if (i < 4) begin : g_inside
      assign pin_a = ma[i];
      assign pin_b = mb[i];
    end else begin : g_fabric
      always_ff @(posedge clk) begin
        pin_a <= ma[i];
        pin_b <= mb[i];
      end
    end

    // Leave the unused pins open, because tying them to constants leaves the
    // constant net unroutable
    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK(INPUT_CLOCK), .REG_INPUTA_CE("CE0"), .REG_INPUTA_RST("RST0"),
      .REG_INPUTB_CLK(INPUT_CLOCK), .REG_INPUTB_CE("CE0"), .REG_INPUTB_RST("RST0"),
      .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
      .GSR("DISABLED"), .RESETMODE("SYNC")
    ) u_mult (
      .A17(pin_a[17]), .A16(pin_a[16]), .A15(pin_a[15]), .A14(pin_a[14]), .A13(pin_a[13]),
      .A12(pin_a[12]), .A11(pin_a[11]), .A10(pin_a[10]), .A9(pin_a[9]), .A8(pin_a[8]),
      .A7(pin_a[7]), .A6(pin_a[6]), .A5(pin_a[5]), .A4(pin_a[4]), .A3(pin_a[3]), .A2(pin_a[2]),
      .A1(pin_a[1]), .A0(pin_a[0]),
      .B17(pin_b[17]), .B16(pin_b[16]), .B15(pin_b[15]), .B14(pin_b[14]), .B13(pin_b[13]),
      .B12(pin_b[12]), .B11(pin_b[11]), .B10(pin_b[10]), .B9(pin_b[9]), .B8(pin_b[8]),
      .B7(pin_b[7]), .B6(pin_b[6]), .B5(pin_b[5]), .B4(pin_b[4]), .B3(pin_b[3]), .B2(pin_b[2]),
      .B1(pin_b[1]), .B0(pin_b[0]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
      .P35(mp[i][35]), .P34(mp[i][34]), .P33(mp[i][33]), .P32(mp[i][32]), .P31(mp[i][31]),
      .P30(mp[i][30]), .P29(mp[i][29]), .P28(mp[i][28]), .P27(mp[i][27]), .P26(mp[i][26]),
      .P25(mp[i][25]), .P24(mp[i][24]), .P23(mp[i][23]), .P22(mp[i][22]), .P21(mp[i][21]),
      .P20(mp[i][20]), .P19(mp[i][19]), .P18(mp[i][18]), .P17(mp[i][17]), .P16(mp[i][16]),
      .P15(mp[i][15]), .P14(mp[i][14]), .P13(mp[i][13]), .P12(mp[i][12]), .P11(mp[i][11]),
      .P10(mp[i][10]), .P9(mp[i][9]), .P8(mp[i][8]), .P7(mp[i][7]), .P6(mp[i][6]), .P5(mp[i][5]),
      .P4(mp[i][4]), .P3(mp[i][3]), .P2(mp[i][2]), .P1(mp[i][1]), .P0(mp[i][0])
    );
    /* verilator lint_on PINMISSING */
  end

  // ------------------------------------------------------------------------
  // Capture and stub preparation

  // Unpack the stubs with constant indices, which every simulator accepts
  logic signed [15:0] in_phi [6];
  logic signed [14:0] in_z [6];
  logic signed [4:0]  in_bend [6];
  logic [13:0]        in_r [6];
  logic [5:0]         in_mtype, in_mask;
  assign in_mask = in_cand.mask;
  for (genvar layer = 0; layer < 6; layer++) begin : g_unpack
    assign in_phi[layer]   = in_cand.stub[layer].phi;
    assign in_z[layer]     = in_cand.stub[layer].z;
    assign in_bend[layer]  = in_cand.stub[layer].bend;
    assign in_r[layer]     = in_cand.stub[layer].r;
    assign in_mtype[layer] = in_cand.stub[layer].mtype;
  end

  typedef struct packed {
    logic [1:0] slot_tag;
    logic [5:0] order;
    logic [1:0] sector;
    logic [1:0] cls;
    logic       truncated;
    logic       capped;
  } meta_t;

  // Form the stub coordinates relative to the reference stub at capture. The
  // candidate's index field does not enter the result.
  logic signed [13:0] x1 [6];
  logic signed [15:0] y1 [6], u1 [6];
  logic signed [4:0] bend1 [6];
  logic [5:0] mtype1, used1;
  logic signed [15:0] phi_c1;
  logic signed [14:0] z_c1;
  logic [3:0] index0 [6];
  meta_t meta0;

  // Take the lowest used layer as the reference
  logic signed [15:0] in_phi_c;
  logic signed [14:0] in_z_c;
  always_comb begin
    in_phi_c = '0;
    in_z_c = '0;
    for (int layer = 5; layer >= 0; layer--)
      if (in_mask[layer]) begin
        in_phi_c = in_phi[layer];
        in_z_c = in_z[layer];
      end
  end

  logic [16:0] in_dphi [6];
  logic [15:0] in_dz [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  capture_link;
  /* verilator lint_on UNUSEDSIGNAL */
  assign capture_link[0] = 1'b0;
  for (genvar layer = 0; layer < 6; layer++) begin : g_dphi
    localparam bit LINK = layer % 2 == 1;
    fit_carry_add #(.WIDTH(17), .SUBTRACT(1'b1), .LINKED(LINK)) u_dphi (
      .a(17'(in_phi[layer])), .b(17'(in_phi_c)),
      .carry_in(capture_link[layer]), .sum(in_dphi[layer]), .carry_out(capture_link[layer + 1])
    );
  end
  // Form the z differences of the inner layers only, because the r-z fit uses no others
  for (genvar layer = 0; layer < 3; layer++) begin : g_dz
    localparam bit LINK = layer % 2 == 1;
    fit_carry_add #(.WIDTH(16), .SUBTRACT(1'b1), .LINKED(LINK)) u_dz (
      .a(16'(in_z[layer])), .b(16'(in_z_c)),
      .carry_in(capture_link[6 + layer]),
      .sum(in_dz[layer]), .carry_out(capture_link[7 + layer])
    );
  end
  assign chain_end[0] = capture_link[9];

  always_ff @(posedge clk)
    if (s[0]) begin
      phi_c1 <= in_phi_c;
      z_c1   <= in_z_c;
      used1  <= in_mask;
      meta0  <= '{in_cand.slot_tag, in_cand.order, in_cand.sector, in_cand.cls,
                  in_cand.truncated, in_cand.capped};
      for (int layer = 0; layer < 6; layer++) begin
        logic [2:0] bucket;
        // look up min(|bend|, 15) >> 1 for each of the 32 codes
        bucket = '0;
        for (int code = -16; code < 16; code++)
          if (in_bend[layer] == 5'(code)) bucket = 3'((code < -15 ? 15 : code < 0 ? -code : code) >> 1);
        index0[layer] <= {in_mtype[layer], bucket};
        x1[layer]     <= 14'(in_r[layer] ^ 14'h2000);
        // zero the phi offset of an unused layer, so the exponent needs no mask
        y1[layer]     <= in_mask[layer] ? 16'(sat_width(40'(signed'(in_dphi[layer])), 16)) : 16'd0;
        if (layer < 3) u1[layer] <= in_dz[layer];
        bend1[layer]  <= in_bend[layer];
        mtype1[layer] <= in_mtype[layer];
      end
    end

  logic [5:0][3:0]  table_index;
  logic [5:0][7:0]  weight_code;
  logic [8:0]  word_addr;
  logic [31:0] word_data;
  logic [3:0]  bend_addr;
  logic [15:0] bend_data;
  logic [3:0]  threshold_addr;
  logic [16:0] threshold_data;
  logic [17:0] remove_threshold;

  fit_tables u_tables (
    .clk, .cfg_wr, .index(table_index), .weight_code, .word_addr,
    .word_data, .threshold_addr, .threshold_data, .bend_addr, .bend_data, .remove_threshold
  );

  logic [15:0] sp1 [6], sz1 [6];
  logic [3:0] code1 [6], code_z1 [3];

  // Unpack the table ports with constant indices
  logic [7:0] code_unpacked [6];
  for (genvar layer = 0; layer < 6; layer++) begin : g_table
    assign table_index[layer]   = index0[layer];
    assign code_unpacked[layer] = weight_code[layer];
  end

  always_ff @(posedge clk)
    if (s[1])
      for (int layer = 0; layer < 6; layer++) begin
        code1[layer] <= used1[layer] ? code_unpacked[layer][3:0] : 4'd15;
        if (layer < 3) code_z1[layer] <= used1[layer] ? code_unpacked[layer][7:4] : 4'd15;
      end

  // Read one table word a cycle: the weight words of the r-phi stubs at cycles 1
  // to 6 and of the r-z stubs at 7 to 9, for the stub stream, then the scale words
  // at 10 to 15
  always_comb begin
    word_addr = '0;
    for (int layer = 0; layer < 6; layer++) begin
      if (s[1 + layer] || (layer < 3 && s[7 + layer]))
        word_addr |= {2'b10, index0[layer][3], 3'(layer), index0[layer][2:0]};
      if (s[10 + layer])
        word_addr |= {2'b00, index0[layer][3], 3'(layer), index0[layer][2:0]};
    end
  end

  always_ff @(posedge clk)
    for (int layer = 0; layer < 6; layer++)
      if (s[11 + layer]) begin
        sp1[layer] <= word_data[15:0];
        if (layer < 3) sz1[layer] <= word_data[31:16];
      end

  // The highest differing bit decides, compared in gates
  function automatic logic [3:0] min_code(input logic [3:0] a, input logic [3:0] b);
    logic a_less;
    a_less = 1'b0;
    for (int i = 0; i < 4; i++)
      if (a[i] != b[i]) a_less = b[i];
    return a_less ? a : b;
  endfunction

  // Gains and exponents of both planes. The stream scales by the r-phi gain and
  // shifts and takes the r-z ones after its last r-phi stub, so that no select
  // sits in front of the shifters.
  logic [3:0] serial_gain, gain_z;
  logic [7:0] ex_phi, ex_z;
  logic [4:0] ey_phi, ey_z;
  logic [4:0] serial_shift_x, serial_shift_o, shift_x_z, shift_o_z;
  // Shift offsets of the P and Q scaling, top + offset before the clamp. The P
  // offset holds ex - ey - 14, because ex_phi and ex_z keep ex - 14.
  logic [7:0] offset_p1, offset_q1, offset_pz1, offset_qz1;
  logic [7:0] offset_p_phi, offset_q_phi, offset_p_z, offset_q_z;
  logic [7:0] exponent_gap_phi, exponent_gap_z;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] gap_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_carry_add #(.WIDTH(8), .SUBTRACT(1'b1)) u_gap_phi (
    .a(ex_phi), .b(8'(ey_phi)), .carry_in(1'b0), .sum(exponent_gap_phi),
    .carry_out(gap_link[0])
  );
  fit_carry_add #(.WIDTH(8), .SUBTRACT(1'b1), .LINKED(1'b1)) u_gap_z (
    .a(ex_z), .b(8'(ey_z)), .carry_in(gap_link[0]), .sum(exponent_gap_z),
    .carry_out(gap_link[1])
  );

  // OR the magnitude bits a cycle ahead of the leading-one search, because the
  // capture registers hold from cycle 1
  logic [15:0] or_y, or_u;
  logic [13:0] or_x, or_xz;
  always_ff @(posedge clk)
    if (s[1]) begin
      logic [13:0] inner_x, outer_x;
      logic [15:0] any_y, any_u;
      inner_x = '0; outer_x = '0; any_y = '0; any_u = '0;
      for (int layer = 0; layer < 6; layer++) begin
        any_y |= y1[layer][15] ? ~y1[layer] : y1[layer];
        if (used1[layer] && layer < 3) begin
          inner_x |= x1[layer][13] ? ~x1[layer] : x1[layer];
          any_u |= u1[layer][15] ? ~u1[layer] : u1[layer];
        end
        if (used1[layer] && layer >= 3) outer_x |= x1[layer][13] ? ~x1[layer] : x1[layer];
      end
      or_y  <= any_y;
      or_u  <= any_u;
      or_xz <= inner_x;
      or_x  <= inner_x | outer_x;
    end

  always_ff @(posedge clk)
    if (s[2]) begin
      serial_gain <= min_code(min_code(min_code(code1[0], code1[1]), min_code(code1[2], code1[3])),
                              min_code(code1[4], code1[5]));
      gain_z   <= min_code(min_code(code_z1[0], code_z1[1]), code_z1[2]);
      ex_phi   <= bitlen_less14(or_x);
      ey_phi   <= 5'(bitlen(40'(or_y)));
      ex_z     <= bitlen_less14(or_xz);
      ey_z     <= 5'(bitlen(40'(or_u)));
      // own registers for the scaling shifts, placed with the sums
      serial_shift_x <= headroom(16'(or_x), 14);
      serial_shift_o <= headroom(or_y, 16);
      shift_x_z   <= headroom(16'(or_xz), 14);
      shift_o_z   <= headroom(or_u, 16);
    end else if (s[8]) begin
      serial_gain    <= gain_z;
      serial_shift_x <= shift_x_z;
      serial_shift_o <= shift_o_z;
    end

  // ------------------------------------------------------------------------
  // Weighted sums, one stub per cycle, r-phi stubs 0..5 then r-z stubs 0..2

  // Select the stub a cycle ahead, then scale it into the operand registers
  logic [15:0] serial_w;
  logic signed [13:0] serial_x;
  logic signed [15:0] serial_o;
  logic serial_on, product_on;

  // The weight word of each stub arrives from the table one cycle after its address
  always_ff @(posedge clk) begin
    logic signed [13:0] x;
    logic signed [15:0] o;
    logic used;
    x = '0; o = '0; used = 1'b0;
    for (int j = 0; j < 6; j++)
      if (s[2 + j]) begin
        x |= x1[j]; o |= y1[j]; used |= used1[j];
      end
    for (int j = 0; j < 3; j++)
      if (s[8 + j]) begin
        x |= x1[j]; o |= u1[j]; used |= used1[j];
      end
    serial_w <= !used ? 16'd0 : |s[10:8] ? word_data[31:16] : word_data[15:0];
    serial_x <= x;
    serial_o <= o;
    // Register the operand enables of the stub stream, which are wide ORs of strobes
    serial_on <= |s[10:2];
    product_on <= |s[12:4];
  end

  logic [15:0] serial_cw;
  logic signed [14:0] serial_xs;
  logic signed [16:0] serial_os;
  always_comb begin
    serial_cw      = serial_w << serial_gain;
    serial_xs      = 15'(serial_x) <<< serial_shift_x;
    serial_os      = 17'(serial_o) <<< serial_shift_o;
  end

  // Pipe the scaled stub through the first product
  logic [15:0] cw_pipe;
  logic signed [14:0] xs_pipe;
  logic signed [16:0] os_pipe;
  logic signed [17:0] a_short;
  // Copy the stub operands of M0 and M1, whose operand registers are inside the multipliers
  logic [15:0] cw_early;
  logic signed [14:0] xs_early;
  logic signed [16:0] os_early;
  always_ff @(posedge clk) begin
    cw_early <= 16'(ma[0]);
    xs_early <= 15'(mb[0]);
    os_early <= 17'(mb[1]);
    cw_pipe  <= cw_early;
    xs_pipe  <= xs_early;
    os_pipe  <= os_early;
  end
  assign a_short = 18'(mp[0] >>> 13);

  logic [16:0] term_w;
  logic signed [31:0] term_a;
  logic signed [33:0] term_wy;
  always_ff @(posedge clk) begin
    term_w  <= 17'(cw_pipe);
    term_a  <= 32'(mp[0]);
    term_wy <= 34'(mp[1]);
  end

  // Accumulate the r-phi stubs, then the r-z stubs on the same adders
  // Six stubs give S0 < 6 * 2^16, |S1| < 6 * 2^30, |Sy| < 6 * 2^32, 0 <= S2 < 6 * 2^31
  // and |Sxy| < 6 * 2^33, so the sums are 19 bits unsigned and 34, 36, 35 and 37
  // bits signed. A removal takes one of the terms away and stays in range.
  logic [18:0]        acc0, hold0;
  logic signed [33:0] acc1, hold1;
  logic signed [35:0] accy, holdy;
  logic signed [34:0] acc2, hold2;
  logic signed [36:0] accxy, holdxy;

  logic [18:0]        next0;
  logic signed [33:0] next1;
  logic signed [35:0] nexty;
  logic signed [34:0] next2;
  logic signed [36:0] nextxy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] sum_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_carry_add #(.WIDTH(19)) u_add0 (
    .a(acc0), .b(19'(term_w)), .carry_in(1'b0), .sum(next0), .carry_out(sum_link[0])
  );
  fit_carry_add #(.WIDTH(34)) u_add1 (
    .a(acc1), .b(34'(term_a)), .carry_in(1'b0), .sum(next1), .carry_out(sum_link[1])
  );
  fit_carry_add #(.WIDTH(36)) u_addy (
    .a(accy), .b(36'(term_wy)), .carry_in(1'b0), .sum(nexty), .carry_out(sum_link[2])
  );
  fit_carry_add #(.WIDTH(35)) u_add2 (
    .a(acc2), .b(35'(mp[2])), .carry_in(1'b0), .sum(next2), .carry_out(sum_link[3])
  );
  fit_carry_add #(.WIDTH(37)) u_addxy (
    .a(accxy), .b(37'(mp[3])), .carry_in(1'b0), .sum(nextxy), .carry_out(chain_end[1])
  );

  // Clear each accumulator a cycle before its first stub, in the cycle that
  // takes the last r-phi sum into the holding registers. The adders then need
  // no gating of their feedback.
  always_ff @(posedge clk) begin
    if (s[5] || s[11]) begin
      acc0 <= '0;
      acc1 <= '0;
      accy <= '0;
    end else if (|s[14:6]) begin
      acc0 <= next0;
      acc1 <= next1;
      accy <= nexty;
    end
    if (s[6] || s[12]) begin
      acc2  <= '0;
      accxy <= '0;
    end else if (|s[15:7]) begin
      acc2  <= next2;
      accxy <= nextxy;
    end

    // keep the r-phi sums for the first fit and the refit operands
    if (s[11]) begin
      hold0 <= next0;
      hold1 <= next1;
      holdy <= nexty;
    end
    if (s[12]) begin
      hold2  <= next2;
      holdxy <= nextxy;
    end
  end

  // ------------------------------------------------------------------------
  // Normalization by fixed shifts and the weight exponent

  typedef struct packed {
    logic signed [17:0] n0, n1, n2, ny, nxy;
  } norm_t;

  function automatic logic [1:0] weight_exponent(input logic [2:0] top);
    return top == 3'd0 ? 2'd0 : top[2:1] == 2'd0 ? 2'd1 : 2'd2;
  endfunction

  // Select among the three fixed shifts, because a computed shift amount would
  // build full barrel shifters
  function automatic norm_t normalize(input logic [18:0] sum0, input logic signed [33:0] sum1,
                                      input logic signed [34:0] sum2, input logic signed [35:0] sumy,
                                      input logic signed [36:0] sumxy, input logic [1:0] ew);
    norm_t n;
    logic signed [22:0] wide2, widexy;
    // N1 and Ny always fit, because |S1| <= S0 * 2^14 and |Sy| <= S0 * 2^16, and
    // N0 < 2^17, because S0 < 2^(17 + ew) before a removal and after it
    case (ew)
      2'd0: begin
        n.n0 = 18'(sum0[16:0]);
        n.n1 = 18'(sum1 >>> 14);
        n.ny = 18'(sumy >>> 16);
        wide2 = 23'(sum2 >>> 15);
        widexy = 23'(sumxy >>> 17);
      end
      2'd1: begin
        n.n0 = 18'(sum0[17:1]);
        n.n1 = 18'(sum1 >>> 15);
        n.ny = 18'(sumy >>> 17);
        wide2 = 23'(sum2 >>> 16);
        widexy = 23'(sumxy >>> 18);
      end
      default: begin
        n.n0 = 18'(sum0[18:2]);
        n.n1 = 18'(sum1 >>> 16);
        n.ny = 18'(sumy >>> 18);
        wide2 = 23'(sum2 >>> 17);
        widexy = 23'(sumxy >>> 19);
      end
    endcase
    n.n2  = sat18(40'(wide2));
    n.nxy = sat18(40'(widexy));
    return n;
  endfunction

  // ------------------------------------------------------------------------
  // First r-phi fit

  logic [1:0] ew_phi;
  always_ff @(posedge clk)
    if (s[12]) ew_phi <= weight_exponent({1'b0, hold0[18:17]});

  // The first fit and the refit r-phi plane take their operands from one register,
  // written at cycles 13 and 32 and read in the two cycles after
  norm_t norm_phi;
  logic signed [17:0] slope1, icpt1, slope2, icpt2, slope_z, icpt_z, icpt_lane;

  // Normalize in two steps, by whole bytes and then by the remaining bits. The
  // byte step finds its own leading byte, so it runs beside the leading-one search.
  function automatic logic [58:0] coarse_left(input logic [34:0] det);
    logic [58:0] wide;
    logic [2:0] group;
    wide = {8'd0, det, 16'd0};
    group = |det[34:32] ? 3'd4 : |det[31:24] ? 3'd3 : |det[23:16] ? 3'd2 : |det[15:8] ? 3'd1 : 3'd0;
    return wide >> {group, 3'd0};
  endfunction

  function automatic logic [16:0] fine_right(input logic [58:0] coarse, input logic [2:0] bits);
    return 17'(coarse >> bits);
  endfunction

  typedef struct packed {
    logic        sign;
    logic        high_fits;
    logic [24:0] low;
    logic [2:0]  bits;
  } coarse_t;

  // Shift right by a clamped amount, whole bytes first. Only bits 24 to 0 of the
  // shifted value pass on, with a flag that bits 35 to 24 all equal the sign,
  // which is found on the unshifted value.
  function automatic coarse_t coarse_right(input logic signed [35:0] value, input logic [4:0] amount);
    coarse_t c;
    c.sign = value[35];
    c.high_fits = amount[4] || (amount[3] ? value[35:32] == {4{value[35]}}
                                          : value[35:24] == {12{value[35]}});
    c.low = 25'(value >>> {amount[4:3], 3'd0});
    c.bits = amount[2:0];
    return c;
  endfunction

  // Decide the saturation from the unshifted bits, which fit when every bit from
  // 17 + bits up equals the sign, so only the 18 result bits pass the shifter
  function automatic logic signed [17:0] fine_sat(input coarse_t c);
    logic fits;
    logic [17:0] window;
    logic [24:0] low;
    low = c.low;
    fits = c.high_fits;
    for (int i = 0; i < 7; i++)
      if (i >= 32'(c.bits)) fits &= low[17 + i] == c.sign;
    window = 18'(low >> c.bits);
    return fits ? 18'(window) : c.sign ? -18'sd131072 : 18'sd131071;
  endfunction

  logic [16:0] y0;

  // Round and saturate the slope and intercept products, and round Ps y0 and Qs y0
  // without saturation, because y0 < 2^17 keeps them in 18 bits. Each adds the
  // half through the carry-in of its chain.
  logic [22:0] slope_half, icpt_half;
  logic [18:0] mid_half [2];
  logic [17:0] newton_wide;
  logic signed [17:0] slope_round, icpt_round, mid_round [2], newton_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] round_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_carry_add #(.WIDTH(23), .CARRY_IN(1'b1)) u_round_slope (
    .a(23'(mp[7] >>> 15)), .b('0), .carry_in(1'b0), .sum(slope_half), .carry_out(round_link[0])
  );
  fit_carry_add #(.WIDTH(23), .CARRY_IN(1'b1), .LINKED(1'b1)) u_round_icpt (
    .a(23'(mp[8] >>> 14)), .b('0), .carry_in(round_link[0]), .sum(icpt_half),
    .carry_out(round_link[1])
  );
  for (genvar k = 0; k < 2; k++) begin : g_round_mid
    localparam bit LINK = k == 1;
    fit_carry_add #(.WIDTH(19), .CARRY_IN(1'b1), .LINKED(LINK)) u_round_mid (
      .a(19'(mp[8 + k] >>> 16)), .b('0), .carry_in(round_link[1 + k]),
      .sum(mid_half[k]),
      .carry_out(round_link[2 + k])
    );
    assign mid_round[k] = 18'(mid_half[k] >> 1);
  end
  fit_carry_add #(.WIDTH(18), .SUBTRACT(1'b1), .LINKED(1'b1)) u_newton (
    .a(18'd131072), .b(18'(mp[7] >>> 17)), .carry_in(round_link[3]), .sum(newton_wide),
    .carry_out(chain_end[8])
  );
  assign slope_round = sat18(40'(signed'(slope_half) >>> 1));
  assign icpt_round  = sat18(40'(signed'(icpt_half) >>> 1));
  assign newton_term = signed'(newton_wide);

  // ------------------------------------------------------------------------
  // Copies for the later stages

  logic signed [13:0] xb [6], xc [6];
  logic signed [15:0] yb [6], yc [6], ub [6], uc [6];
  logic [15:0] spb [6], spc [6], szb [6], szc [6];
  logic signed [4:0] bendb [6];
  logic [5:0] mtypeb, usedb;
  logic signed [15:0] phi_cb, phi_cc;
  logic signed [14:0] z_cb, z_cc;

  meta_t meta_a, meta_b, meta_c;

  always_ff @(posedge clk) begin
    // copy the capture registers before the next candidate overwrites them at cycle 16
    if (s[16]) begin
      meta_a <= meta0;
      for (int layer = 0; layer < 6; layer++) begin
        xb[layer] <= x1[layer]; yb[layer] <= y1[layer]; ub[layer] <= u1[layer];
        bendb[layer] <= bend1[layer];
      end
      mtypeb <= mtype1; usedb <= used1; phi_cb <= phi_c1; z_cb <= z_c1;
    end
    if (s[31]) meta_b <= meta_a;
    if (s[46]) meta_c <= meta_b;
    if (s[17]) begin
      for (int layer = 0; layer < 6; layer++) begin
        spb[layer] <= sp1[layer]; szb[layer] <= sz1[layer];
      end
    end
    // -ey - 1 is ~ey
    if (s[13]) begin
      offset_p1  <= exponent_gap_phi;
      offset_q1  <= ~8'(ey_phi);
      offset_pz1 <= exponent_gap_z;
      offset_qz1 <= ~8'(ey_z);
    end
    if (s[27]) begin
      offset_p_phi <= offset_p1;
      offset_q_phi <= offset_q1;
      offset_p_z   <= offset_pz1;
      offset_q_z   <= offset_qz1;
    end
    if (s[32]) begin
      for (int layer = 0; layer < 6; layer++) begin
        xc[layer] <= xb[layer]; yc[layer] <= yb[layer]; uc[layer] <= ub[layer];
        spc[layer] <= spb[layer]; szc[layer] <= szb[layer];
      end
      phi_cc <= phi_cb; z_cc <= z_cb;
    end
  end

  // ------------------------------------------------------------------------
  // Compute the refit operands for every possible removal, one stub per cycle,
  // r-z first while its sums are still in the accumulators

  typedef struct packed {
    logic [16:0]        w;
    logic signed [31:0] a;
    logic signed [35:0] axx;
    logic signed [33:0] wy;
    logic signed [35:0] axy;
  } terms_t;

  typedef struct packed {
    logic [18:0]        s0;
    logic signed [33:0] s1;
    logic signed [34:0] s2;
    logic signed [35:0] sy;
    logic signed [36:0] sxy;
  } sums_t;

  // Keep every stub's terms in a free-running circular buffer of 16 entries. An
  // r-z stub is read 4 cycles after it is written and an r-phi stub 14. The first
  // three terms wait a cycle for the product terms, so one address serves all five.
  logic [15:0]        term_w_late;
  logic signed [30:0] term_a_late;
  logic signed [32:0] term_wy_late;
  always_ff @(posedge clk) begin
    term_w_late  <= 16'(term_w);
    term_a_late  <= 31'(term_a);
    term_wy_late <= 33'(term_wy);
  end

  // Store a stub's terms at their exact widths, 146 bits. The upper 108 go into three
  // block RAMs of 36 bits and the rest into distributed memory behind the same
  // registered address.
  logic [3:0]   term_wptr, term_raddr;
  logic [145:0] term_word, term_rd;
  assign term_word = {34'(mp[3]), 32'(mp[2]), term_wy_late, term_a_late, term_w_late};

  always_ff @(posedge clk) begin
    if (rst) term_wptr <= '0;
    else     term_wptr <= add_gates(term_wptr, 4'd1);
    // address the entry read in the next cycle
    term_raddr <= add_gates(term_wptr, |s[17:15] ? 4'd14 : 4'd4);
  end

  (* ram_style = "block", no_rw_check *)
  logic [107:0] term_block [16];
  always_ff @(posedge clk) begin
    term_block[term_wptr] <= term_word[145:38];
    term_rd[145:38] <= term_block[add_gates(term_wptr, |s[17:15] ? 4'd14 : 4'd4)];
  end

  fit_lutram #(.WIDTH(38)) u_term (
    .clk, .we(1'b1), .waddr(term_wptr), .wdata(term_word[37:0]),
    .raddr(term_raddr), .rdata(term_rd[37:0])
  );

  // Walk the removals: keep r-z, drop r-z stubs 0..2, keep r-phi, drop r-phi stubs 0..5.
  // The first fit's operands take the same subtractor and normalizer at cycles 12
  // and 13, with nothing to subtract.
  terms_t drop_terms;
  logic [1:0] drop_ew_a;
  always_ff @(posedge clk) begin
    logic keep;
    keep = s[11] | s[15] | s[19];
    drop_terms.w   <= keep ? '0 : 17'(term_rd[15:0]);
    drop_terms.a   <= keep ? '0 : 32'(signed'(term_rd[46:16]));
    drop_terms.wy  <= keep ? '0 : 34'(signed'(term_rd[79:47]));
    drop_terms.axx <= keep ? '0 : 36'(signed'(term_rd[111:80]));
    drop_terms.axy <= keep ? '0 : 36'(signed'(term_rd[145:112]));
    drop_ew_a  <= |s[18:15] ? weight_exponent({1'b0, acc0[18:17]}) : ew_phi;
  end

  // Subtract the stub's terms from its plane's sums, then normalize in the next
  // cycle. The sums are selected inside the carry chains of the subtractors. The
  // first fit takes S2 and Sxy straight from the adders, in the cycle that adds the
  // last r-phi stub.
  sums_t drop_diff;
  logic [1:0] drop_ew_b;
  logic walk_z;
  logic signed [34:0] walk2;
  logic signed [36:0] walkxy;
  sums_t drop_next;
  assign walk_z = |s[19:16];
  assign walk2  = walk_z ? acc2 : hold2;
  assign walkxy = walk_z ? accxy : holdxy;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] walk_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_select_sub #(.WIDTH(19)) u_walk0 (
    .select(walk_z), .high(acc0), .low(hold0), .subtrahend(19'(drop_terms.w)),
    .carry_in(1'b0), .difference(drop_next.s0), .carry_out(walk_link[0])
  );
  fit_select_sub #(.WIDTH(34), .LINKED(1'b1)) u_walk1 (
    .select(walk_z), .high(acc1), .low(hold1), .subtrahend(34'(drop_terms.a)),
    .carry_in(walk_link[0]), .difference(drop_next.s1), .carry_out(walk_link[1])
  );
  fit_select_sub #(.WIDTH(36), .LINKED(1'b1)) u_walky (
    .select(walk_z), .high(accy), .low(holdy), .subtrahend(36'(drop_terms.wy)),
    .carry_in(walk_link[1]), .difference(drop_next.sy), .carry_out(walk_link[2])
  );
  fit_select_sub #(.WIDTH(35)) u_walk2 (
    .select(s[12]), .high(next2), .low(walk2), .subtrahend(35'(drop_terms.axx)),
    .carry_in(1'b0), .difference(drop_next.s2), .carry_out(walk_link[3])
  );
  fit_select_sub #(.WIDTH(37)) u_walkxy (
    .select(s[12]), .high(nextxy), .low(walkxy), .subtrahend(37'(drop_terms.axy)),
    .carry_in(1'b0), .difference(drop_next.sxy), .carry_out(chain_end[3])
  );

  always_ff @(posedge clk) begin
    drop_diff <= drop_next;
    drop_ew_b <= s[12] ? weight_exponent({1'b0, hold0[18:17]}) : drop_ew_a;
  end

  // Store the refit operands of every removal and of none at fixed entries. The
  // r-z entries 0 (no removal) and 1 to 3 (stubs 0 to 2) go in at cycles 17 to 20,
  // the r-phi entries 4 (no removal) and 5 to 10 (stubs 0 to 5) at 21 to 27. The
  // r-phi read is at cycle 32 and the r-z read at 33, and the next candidate writes
  // entry p no earlier than cycle 33 + p, so nothing is overwritten while needed.
  norm_t drop_operands_now, norm2_rd;
  assign drop_operands_now = normalize(drop_diff.s0, drop_diff.s1, drop_diff.s2, drop_diff.sy,
                                       drop_diff.sxy, drop_ew_b);
  logic [3:0] store_entry, read_entry;
  logic [89:0] norm2_bits;
  always_comb begin
    store_entry = '0;
    for (int p = 0; p < 11; p++) if (s[17 + p]) store_entry |= 4'(p);
  end

  fit_lutram #(.WIDTH(90)) u_norm (
    .clk, .we(|s[27:17]), .waddr(store_entry), .wdata(drop_operands_now),
    .raddr(read_entry), .rdata(norm2_bits)
  );
  assign norm2_rd = norm_t'(norm2_bits);

  // ------------------------------------------------------------------------
  // First residuals and the worst stub

  // Offset each lane's ordinate by the intercept a cycle before its residual,
  // stubs 0 to 2 first, then 3 to 5
  logic signed [19:0] offset1 [3], offset1_next [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] lane1_link;
  /* verilator lint_on UNUSEDSIGNAL */
  for (genvar k = 0; k < 3; k++) begin : g_offset1
    fit_select_sub #(.WIDTH(20)) u_offset (
      .select(s[26]), .high(quadruple(yb[k])), .low(quadruple(yb[k + 3])), .subtrahend(20'(icpt1)),
      .carry_in(1'b0), .difference(offset1_next[k]), .carry_out(lane1_link[3 * k])
    );
  end

  always_ff @(posedge clk)
    if (s[26] || s[27])
      for (int k = 0; k < 3; k++) offset1[k] <= offset1_next[k];

  logic signed [17:0] res1 [3];
  logic [19:0] res1_wide [3];
  for (genvar k = 0; k < 3; k++) begin : g_res1
    fit_carry_add #(.WIDTH(20), .SUBTRACT(1'b1), .LINKED(1'b1)) u_residual (
      .a(offset1[k]), .b(20'(mp[4 + k] >>> 12)), .carry_in(lane1_link[3 * k]), .sum(res1_wide[k]),
      .carry_out(lane1_link[3 * k + 1])
    );
    assign res1[k] = residual(res1_wide[k]);
  end

  logic [17:0] qmag [3], qmag_next [3];
  for (genvar k = 0; k < 3; k++) begin : g_magnitude
    fit_magnitude u_magnitude (
      .product(mp[4 + k]), .carry_in(1'b0), .magnitude(qmag_next[k]),
      .carry_out(lane1_link[3 * k + 2])
    );
  end

  // Hold layer k at cycle 30 and layer k + 3 at 31 in the register of lane k
  always_ff @(posedge clk)
    if (s[29] || s[30])
      for (int k = 0; k < 3; k++) qmag[k] <= qmag_next[k];

  // Compare each lane with the removal threshold, layers 0 to 2 at cycle 30 and
  // 3 to 5 at 31 on the same comparators
  logic [2:0] lane_over, inner_over;
  always_comb
    for (int k = 0; k < 3; k++) lane_over[k] = qmag[k] >= remove_threshold;

  // Compare the lanes pairwise, layers 0 to 2 at cycle 30 and 3 to 5 at 31
  logic above_10, above_20, above_21;
  assign above_10 = qmag[1] > qmag[0];
  assign above_20 = qmag[2] > qmag[0];
  assign above_21 = qmag[2] > qmag[1];

  // Largest magnitude, lowest layer on ties, unused layers never win. Layers
  // 0 to 2 are decided a cycle ahead of layers 3 to 5.
  logic [5:0]  win_px, win_over;
  logic [2:0]  win_low;
  logic [17:0] best_low;
  logic [2:0]  lane_beat;
  always_comb
    for (int k = 0; k < 3; k++) lane_beat[k] = qmag[k] > best_low;
  logic [6:0]  worst_mag;
  logic        removed, refused;
  logic [5:0]  final_mask;
  logic        inner_low;
  assign inner_low = !(&usedb[2:0]);

  always_ff @(posedge clk) begin
    if (s[30]) begin
      logic above_01, above_02, above_12;
      logic [2:0] win;
      above_01 = above_10;
      above_02 = above_20;
      above_12 = above_21;
      win[0] = usedb[0] && !(usedb[1] && above_01) && !(usedb[2] && above_02);
      win[1] = usedb[1] && !(usedb[0] && !above_01) && !(usedb[2] && above_12);
      win[2] = usedb[2] && !(usedb[0] && !above_02) && !(usedb[1] && !above_12);
      win_low    <= win;
      best_low   <= win[0] ? qmag[0] : win[1] ? qmag[1] : qmag[2];
      inner_over <= lane_over;
    end
    if (s[31]) begin
      // The inner winner meets the threshold in parallel with the outer comparisons
      logic above_34, above_35, above_45, any_low, best_over;
      logic [5:3] beat, over;
      logic [5:0] win;
      above_34 = above_10;
      above_35 = above_20;
      above_45 = above_21;
      any_low = |win_low;
      for (int i = 3; i < 6; i++) begin
        beat[i] = !any_low || lane_beat[i - 3];
        over[i] = lane_over[i - 3];
      end
      win[3] = usedb[3] && beat[3] && !(usedb[4] && above_34) && !(usedb[5] && above_35);
      win[4] = usedb[4] && beat[4] && !(usedb[3] && !above_34) && !(usedb[5] && above_45);
      win[5] = usedb[5] && beat[5] && !(usedb[3] && !above_35) && !(usedb[4] && !above_45);
      win[2:0] = |win[5:3] ? 3'b000 : win_low;
      best_over = |(win_low & inner_over);
      win_px <= win;
      win_over <= win & {over, {3{best_over}}};

      // Register the address of the r-phi operands here, because the memory read
      // is the tail of the decision path
      read_entry <= 4'd4;
      for (int i = 0; i < 3; i++)
        if (win_low[i] && best_over && !inner_low) read_entry <= 4'(5 + i);
      if (|win[5:3]) begin
        read_entry <= 4'd4;
        for (int i = 3; i < 6; i++) if (win[i] && over[i]) read_entry <= 4'(5 + i);
      end
    end
    if (s[32]) begin
      logic [6:0] value;
      logic refuse, take;
      // keep bits 9:4 of the worst magnitude and whether it reaches 2^10
      value = |win_px[2:0] ? {|best_low[17:10], best_low[9:4]} : 7'd0;
      for (int k = 0; k < 3; k++)
        if (win_px[k + 3]) value |= {|qmag[k][17:10], qmag[k][9:4]};
      refuse = |win_px[2:0] && inner_low;
      take = |win_over && !refuse;
      worst_mag  <= value;
      refused    <= refuse;
      removed    <= take;
      final_mask <= usedb & ~(take ? win_px : 6'd0);
      read_entry <= 4'd0;
      for (int i = 0; i < 3; i++) if (take && win_px[i]) read_entry <= 4'(1 + i);
    end
  end

  // ------------------------------------------------------------------------
  // Bend consistency with the first curvature

  logic signed [17:0] rinv1;
  assign rinv1 = sat18(-40'(slope1));

  // Read the bend scales one a cycle at cycles 23 to 28, in the order of layers
  // 2, 5, 1, 4, 0 and 3, into a free-running shift chain. At cycle 29 lane k finds
  // layer k at position 2k + 1, and one shift later layer k + 3 at the same place,
  // so the lanes need no select.
  localparam logic [17:0] BEND_ORDER = {3'd3, 3'd0, 3'd4, 3'd1, 3'd5, 3'd2};
  logic [15:0] bend_chain [6];
  always_comb begin
    bend_addr = '0;
    for (int step = 0; step < 6; step++)
      if (s[23 + step])
        bend_addr |= {mtypeb[BEND_ORDER[3 * step +: 3]], BEND_ORDER[3 * step +: 3]};
  end

  always_ff @(posedge clk) begin
    bend_chain[0] <= bend_data;
    for (int i = 1; i < 6; i++) bend_chain[i] <= bend_chain[i - 1];
  end

  logic signed [17:0] bend_op [3], db_op [3];
  logic [17:0] db_wide [3];
  for (genvar k = 0; k < 3; k++) begin : g_db
    fit_select_sub #(.WIDTH(18), .LINKED(1'b1)) u_db (
      .select(s[31]), .high(18'(16 * 18'(bendb[k]))), .low(18'(16 * 18'(bendb[k + 3]))),
      .subtrahend(18'(mp[4 + k] >>> 18)), .carry_in(lane1_link[3 * k + 2]), .difference(db_wide[k]),
      .carry_out(chain_end[4 + k])
    );
  end
  always_comb
    for (int k = 0; k < 3; k++) begin
      bend_op[k] = 18'(signed'(bend_chain[2 * k + 1]));
      db_op[k] = signed'(db_wide[k]);
    end

  // A square at or above 2^19 saturates its feature alone, so it is clipped there
  function automatic logic [19:0] clip_square(input logic signed [35:0] square);
    return |square[35:19] ? 20'h80000 : 20'(square);
  endfunction

  function automatic logic [14:0] feature_of(input logic [22:0] sum);
    return |sum[22:19] ? 15'd32767 : 15'(sum >> 4);
  endfunction

  // Clip and mask the bend squares of layers 0 to 2 at cycle 33 and of layers 3 to
  // 5 at 34 into the same three registers, and add each group a cycle later to a
  // sum that is cleared at 33
  logic [19:0] bend_sq [3];
  always_ff @(posedge clk)
    if (s[33] || s[34])
      for (int k = 0; k < 3; k++)
        bend_sq[k] <= (s[33] ? final_mask[k] : final_mask[k + 3]) ? clip_square(mp[4 + k]) : 20'd0;

  logic [21:0] bend_sum, bend_pair, bend_group, bend_next;
  logic [14:0] f_bend;
  logic [15:0] threshold_left [15];
  logic [16:0] threshold_hold;
  logic [17:0] threshold_less;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  bend_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_carry_add #(.WIDTH(22)) u_bend_pair (
    .a(22'(bend_sq[0])), .b(22'(bend_sq[1])), .carry_in(1'b0), .sum(bend_pair),
    .carry_out(bend_link[0])
  );
  fit_carry_add #(.WIDTH(22), .LINKED(1'b1)) u_bend_group (
    .a(bend_pair), .b(22'(bend_sq[2])), .carry_in(bend_link[0]), .sum(bend_group),
    .carry_out(bend_link[1])
  );
  fit_carry_add #(.WIDTH(22), .LINKED(1'b1)) u_bend_sum (
    .a(bend_sum), .b(bend_group), .carry_in(bend_link[1]), .sum(bend_next),
    .carry_out(bend_link[2])
  );
  fit_carry_add #(.WIDTH(18), .SUBTRACT(1'b1)) u_threshold (
    .a(18'(threshold_hold)), .b(18'(f_bend)), .carry_in(1'b0), .sum(threshold_less),
    .carry_out(bend_link[3])
  );

  always_ff @(posedge clk) begin
    if (s[33])               bend_sum <= '0;
    else if (s[34] || s[35]) bend_sum <= bend_next;
    if (s[36]) f_bend <= feature_of(23'(bend_sum));
    // Take the bend feature off the thresholds early, one a cycle, so the code needs
    // one addition. Their order does not matter, because the code only counts them.
    // A threshold arrives two cycles after its address.
    threshold_hold <= threshold_data;
    if (s[34]) threshold_addr <= '0;
    else       threshold_addr <= add_gates(threshold_addr, 4'd1);
    // Shift on at cycles 53 and 54, so the comparators see every position in turn
    if (|s[51:37] || s[53] || s[54]) begin
      // Clamp to 0..65535, which changes no comparison because f_rphi + f_rz is
      // at most 65534
      threshold_left[0] <= threshold_less[17] ? 16'd0 : threshold_less[16] ? 16'hFFFF
                                                                           : threshold_less[15:0];
      for (int j = 1; j < 15; j++) threshold_left[j] <= threshold_left[j - 1];
    end
  end

  // ------------------------------------------------------------------------
  // Read the refit operands of the final layers, r-phi first

  norm_t refit_z;
  always_ff @(posedge clk) begin
    if (s[13]) norm_phi <= drop_operands_now;
    if (s[32]) norm_phi <= norm2_rd;
    if (s[33]) refit_z <= norm2_rd;
  end

  // ------------------------------------------------------------------------
  // Solve path of all three fits: the first fit from cycle 16, the refit r-phi plane
  // from cycle 35 and the r-z plane from 36. They pass every stage at distinct phases
  // of the 16-cycle grid, so no stage is claimed twice.

  // N0 < 2^17, 0 <= N2 < 2^17 and |N1|, |Ny|, |Nxy| <= 2^17 keep |D|, |P| and |Q|
  // below 2^35, so each fits 36 bits
  logic signed [35:0] det2, pnum2, qnum2;
  logic [35:0] qnum2_next;
  fit_select_sub #(.WIDTH(36)) u_qnum (
    .select(s[37]), .high(mp[9]), .low(mp[2]), .subtrahend(s[37] ? mp[10] : mp[3]),
    .carry_in(1'b0), .difference(qnum2_next), .carry_out(chain_end[11])
  );
  logic [5:0] top2;
  logic       shift_link;
  logic degenerate1, degenerate2_phi, degenerate2_z;
  logic [7:0] offset_p2, offset_q2;

  always_ff @(posedge clk) begin
    if (s[16] || s[35] || s[36])
      det2 <= s[36] ? mp[7] - mp[8] : mp[0] - mp[1];
    if (s[17] || s[36] || s[37]) begin
      pnum2 <= s[37] ? mp[7] - mp[8] : mp[0] - mp[1];
      qnum2 <= signed'(qnum2_next);
      top2   <= top_bit(det2[35:0]);
    end
    if (s[17]) degenerate1 <= det2 <= 0;
    if (s[36]) degenerate2_phi <= det2 <= 0;
    if (s[37]) degenerate2_z <= det2 <= 0;
    if (s[17]) begin offset_p2 <= offset_p1; offset_q2 <= offset_q1; end
    if (s[36]) begin offset_p2 <= offset_p_phi; offset_q2 <= offset_q_phi; end
    if (s[37]) begin offset_p2 <= offset_p_z; offset_q2 <= offset_q_z; end
  end

  logic [7:0] shift_p2, shift_q2;
  fit_carry_add #(.WIDTH(8)) u_shift_p (
    .a(8'(top2)), .b(offset_p2), .carry_in(gap_link[1]), .sum(shift_p2), .carry_out(shift_link)
  );
  fit_carry_add #(.WIDTH(8), .LINKED(1'b1)) u_shift_q (
    .a(8'(top2)), .b(offset_q2), .carry_in(shift_link), .sum(shift_q2), .carry_out(chain_end[2])
  );

  logic [58:0] dn2_coarse;
  logic [16:0] dn2_next, dn2;
  coarse_t pnum2_coarse, qnum2_coarse;
  logic signed [17:0] ps2, qs2;
  assign dn2_next = fine_right(dn2_coarse, top2[2:0]);

  // The mantissa runs a cycle ahead of P and Q, because the table read takes two cycles
  logic [16:0] dn2_early;
  always_ff @(posedge clk) begin
    dn2_early <= dn2_next;
    dn2 <= dn2_early;
    if (s[17] || s[36] || s[37]) dn2_coarse <= coarse_left(det2[34:0]);
    if (s[18] || s[37] || s[38]) begin
      pnum2_coarse <= coarse_right(pnum2, clamp31(shift_p2));
      qnum2_coarse <= coarse_right(qnum2, clamp31(shift_q2));
    end
    if (s[19] || s[38] || s[39]) begin
      ps2 <= fine_sat(pnum2_coarse);
      qs2 <= fine_sat(qnum2_coarse);
    end
  end

  fit_recip_rom u_recip (.clk, .addr(dn2_next[15:6]), .data(y0));

  always_ff @(posedge clk) begin
    if (s[24]) begin
      slope1 <= degenerate1 ? 18'sd0 : slope_round;
      icpt1  <= degenerate1 ? 18'sd0 : icpt_round;
    end
    if (s[43]) begin
      slope2 <= degenerate2_phi ? 18'sd0 : slope_round;
      icpt2  <= degenerate2_phi ? 18'sd0 : icpt_round;
    end

    // Write both refit slopes and both intercepts into one register each, which
    // holds the r-z value from cycle 45. Lanes 0 to 2 then read the r-phi slope at
    // 44 and the r-z slope at 45 from the same register, and a copy of the intercept
    // a cycle behind gives them the r-phi intercept at 45 and the r-z one at 46.
    if (s[43] || s[44]) begin
      slope_z <= (s[43] ? degenerate2_phi : degenerate2_z) ? 18'sd0 : slope_round;
      icpt_z  <= (s[43] ? degenerate2_phi : degenerate2_z) ? 18'sd0 : icpt_round;
    end
    icpt_lane <= icpt_z;
  end

  // ------------------------------------------------------------------------
  // Refit residuals and chi-squares

  // Five r-phi stubs in the first cycle of each step, then the r-z stubs in lanes 0
  // to 2, which keep their abscissa, and the sixth r-phi stub in lane 3. Each lane's
  // offset is formed a cycle ahead.
  logic signed [19:0] offset2 [5], offset2_next [4];
  logic signed [19:0] offset2_single;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] lane2_link;
  /* verilator lint_on UNUSEDSIGNAL */
  for (genvar k = 0; k < 3; k++) begin : g_offset2
    fit_select_sub #(.WIDTH(20)) u_offset (
      .select(s[46]), .high(quadruple(uc[k])), .low(quadruple(yc[k])), .subtrahend(20'(icpt_lane)),
      .carry_in(1'b0), .difference(offset2_next[k]), .carry_out(lane2_link[k])
    );
  end
  fit_select_sub #(.WIDTH(20)) u_offset2 (
    .select(s[46]), .high(quadruple(yc[5])), .low(quadruple(yc[3])), .subtrahend(20'(icpt2)),
    .carry_in(1'b0), .difference(offset2_next[3]), .carry_out(lane2_link[3])
  );
  fit_carry_add #(.WIDTH(20), .SUBTRACT(1'b1)) u_offset_single (
    .a(quadruple(yc[4])), .b(20'(icpt2)), .carry_in(1'b0), .sum(offset2_single),
    .carry_out(lane2_link[4])
  );

  always_ff @(posedge clk) begin
    if (s[45] || s[46])
      for (int k = 0; k < 4; k++) offset2[k] <= offset2_next[k];
    if (s[45]) offset2[4] <= offset2_single;
  end

  // Square the weighted residuals unsaturated. A residual beyond 18 bits would square
  // to 2^19 or more, so it only raises the overflow flag of its plane, two cycles
  // later with the square.
  logic signed [17:0] res2 [5], q2 [5];
  logic [19:0] res2_wide [5];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  refit_end;
  /* verilator lint_on UNUSEDSIGNAL */
  for (genvar k = 0; k < 5; k++) begin : g_res2
    fit_carry_add #(.WIDTH(20), .SUBTRACT(1'b1), .LINKED(1'b1)) u_residual (
      .a(offset2[k]), .b(20'(mp[7 + k] >>> 12)), .carry_in(lane2_link[k]), .sum(res2_wide[k]),
      .carry_out(refit_end[k])
    );
  end

  always_comb
    for (int k = 0; k < 5; k++) begin
      res2[k] = residual(res2_wide[k]);
      q2[k] = 18'(mp[7 + k] >>> 14);
    end

  logic [5:0] final_hold;
  logic [6:0]  worst_mag_hold;
  logic removed_hold, refused_hold;
  always_ff @(posedge clk)
    if (s[44]) begin
      final_hold <= final_mask; worst_mag_hold <= worst_mag;
      removed_hold <= removed; refused_hold <= refused;
    end

  logic [4:0] square_over_early, square_over;
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      logic enable;
      enable = s[48] && final_hold[k]
            || s[49] && (k < 3 ? final_hold[k] : k == 3 && final_hold[5]);
      square_over_early[k] <= enable && mp[7 + k][35:31] != {5{mp[7 + k][35]}};
    end
    square_over <= square_over_early;
  end

  // A square at or above 2^19 saturates its feature alone, so only its low bits
  // enter the sums and a flag marks the overflow. Squares of removed layers are
  // zero, because their operands are not enabled.
  logic [20:0] chi_a, chi_b;
  logic [21:0] chi_phi;
  logic        over_a, over_b, over_phi;
  logic [14:0] f_rphi, f_rz, f_bend_hold, f_rphi_next, f_rz_next;
  logic [15:0] partial, partial_next;
  logic [4:0]  chi_reached;
  logic [3:0]  reached_count;
  logic [2:0]  reached_now;

  function automatic logic [20:0] low(input logic [18:0] square_low);
    return 21'(square_low);
  endfunction

  // Lanes 0 to 2 add r-phi squares at cycle 50 and r-z squares at 51 on the same
  // adders, so the r-z sum is ready at 52
  logic [20:0] chi_pair, chi_a_next, chi_b_next;
  logic [21:0] chi_ab, chi_phi_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  chi_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_carry_add #(.WIDTH(21)) u_chi_pair (
    .a(low(mp[7][18:0])), .b(low(mp[8][18:0])), .carry_in(1'b0), .sum(chi_pair),
    .carry_out(chi_link[0])
  );
  fit_carry_add #(.WIDTH(21), .LINKED(1'b1)) u_chi_a (
    .a(chi_pair), .b(low(mp[9][18:0])), .carry_in(chi_link[0]), .sum(chi_a_next),
    .carry_out(chi_link[1])
  );
  fit_carry_add #(.WIDTH(21)) u_chi_b (
    .a(low(mp[10][18:0])), .b(low(mp[11][18:0])), .carry_in(1'b0), .sum(chi_b_next),
    .carry_out(chi_link[2])
  );
  fit_carry_add #(.WIDTH(22)) u_chi_ab (
    .a(22'(chi_a)), .b(22'(chi_b)), .carry_in(1'b0), .sum(chi_ab),
    .carry_out(chi_link[3])
  );
  fit_carry_add #(.WIDTH(22), .LINKED(1'b1)) u_chi_phi (
    .a(chi_ab), .b(22'(low(mp[10][18:0]))), .carry_in(chi_link[3]), .sum(chi_phi_next),
    .carry_out(chi_link[4])
  );
  assign chain_end[9] = chi_link[4];

  always_ff @(posedge clk) begin
    if (s[50] || s[51]) begin
      chi_a  <= chi_a_next;
      over_a <= (|mp[7][35:19]) | (|mp[8][35:19]) | (|mp[9][35:19]) | (|square_over[2:0]);
    end
    if (s[50]) begin
      chi_b  <= chi_b_next;
      over_b <= (|mp[10][35:19]) | (|mp[11][35:19]) | (|square_over[4:3]);
      f_bend_hold <= f_bend;
    end
    if (s[51]) begin
      chi_phi  <= chi_phi_next;
      over_phi <= over_a | over_b | (|mp[10][35:19]) | square_over[3];
    end
    if (s[52]) begin
      f_rphi  <= f_rphi_next;
      f_rz    <= f_rz_next;
      partial <= partial_next;
    end
    // Count the comparisons as they are made, so the last five add to a registered count
    if (s[53]) reached_count <= 4'(reached_now);
    if (s[54]) reached_count <= add_gates(reached_count, 4'(reached_now));
  end

  // Add the two features as they are registered, so the comparisons start from a
  // register
  assign f_rphi_next = over_phi ? 15'd32767 : feature_of(23'(chi_phi));
  assign f_rz_next   = over_a ? 15'd32767 : feature_of(23'(chi_a));
  fit_carry_add #(.WIDTH(16)) u_partial (
    .a(16'(f_rphi_next)), .b(16'(f_rz_next)), .carry_in(1'b0), .sum(partial_next),
    .carry_out(chain_end[7])
  );

  // Compare chain positions 2, 5, 8, 11 and 14 with the total at cycles 53 to 55.
  // With the chain shifting in between, they see all fifteen thresholds.
  always_comb
    for (int k = 0; k < 5; k++) chi_reached[k] = partial >= threshold_left[3 * k + 2];
  assign reached_now = 3'(count_ones(15'(chi_reached)));

  // ------------------------------------------------------------------------
  // Track parameters

  logic signed [14:0] rinv_out, phi_ref_out;
  logic signed [12:0] tanl_out;
  logic signed [11:0] z0_out;

  // 2 - m2 stays inside 19 bits, and the saturation of -m2 at 2^17 - 1 is covered
  // by the 15-bit saturation below. The rounding 4 of phi_ref and z0 is 3 in the two
  // free low bits of 4 phi_c and 4 z_c plus the carry-in.
  logic [18:0] rinv_wide, tanl_wide;
  logic [19:0] phi_wide;
  logic [20:0] z_part, z_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  track_link;
  /* verilator lint_on UNUSEDSIGNAL */
  fit_carry_add #(.WIDTH(19), .SUBTRACT(1'b1)) u_rinv (
    .a(19'd2), .b(19'(slope2)), .carry_in(1'b0), .sum(rinv_wide), .carry_out(track_link[0])
  );
  fit_carry_add #(.WIDTH(20), .CARRY_IN(1'b1), .LINKED(1'b1)) u_phi_ref (
    .a(20'(signed'({phi_cc, 2'b11}))), .b(20'(icpt2)), .carry_in(track_link[0]), .sum(phi_wide),
    .carry_out(track_link[1])
  );
  fit_carry_add #(.WIDTH(19), .LINKED(1'b1)) u_tanl (
    .a(19'(slope_z)), .b(19'd4), .carry_in(track_link[1]), .sum(tanl_wide),
    .carry_out(track_link[2])
  );
  fit_carry_add #(.WIDTH(21), .CARRY_IN(1'b1)) u_z_part (
    .a(21'(signed'({z_cc, 2'b11}))), .b(21'(icpt_z)), .carry_in(1'b0), .sum(z_part),
    .carry_out(track_link[3])
  );
  fit_carry_add #(.WIDTH(21), .SUBTRACT(1'b1), .LINKED(1'b1)) u_z0 (
    .a(z_part), .b(21'(slope_z) * 21'sd2), .carry_in(track_link[3]), .sum(z_wide),
    .carry_out(chain_end[10])
  );

  always_ff @(posedge clk)
    if (s[45]) begin
      rinv_out    <= 15'(sat_width(40'(signed'(rinv_wide) >>> 2), 15));
      phi_ref_out <= 15'(sat_width(40'(signed'(phi_wide) >>> 3), 15));
      tanl_out    <= 13'(sat_width(40'(signed'(tanl_wide) >>> 3), 13));
      z0_out      <= 12'(sat_width(40'(signed'(z_wide) >>> 3), 12));
    end

  // ------------------------------------------------------------------------
  // Result

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= s[LATENCY - 1];
    if (s[LATENCY - 1]) begin
      logic [2:0] count;
      logic [1:0] inner;
      logic [3:0] code;
      code  = add_gates(reached_count, 4'(reached_now));
      count = 3'(count_ones(15'(final_hold)));
      inner = 2'(count_ones(15'(final_hold[2:0])));
      out_res.slot_tag  <= meta_c.slot_tag;
      out_res.order     <= meta_c.order;
      out_res.sector    <= meta_c.sector;
      out_res.cls       <= meta_c.cls;
      out_res.flags     <= {meta_c.truncated, meta_c.capped, removed_hold};
      out_res.mask      <= final_hold;
      out_res.rinv      <= rinv_out;
      out_res.phi_ref   <= phi_ref_out;
      out_res.tanl      <= tanl_out;
      out_res.z0        <= z0_out;
      out_res.chi2_code <= code;
      out_res.feature[0] <= 16'(rinv_out);
      out_res.feature[1] <= 16'(phi_ref_out);
      out_res.feature[2] <= 16'(tanl_out);
      out_res.feature[3] <= 16'(z0_out);
      out_res.feature[4] <= {1'b0, f_rphi};
      out_res.feature[5] <= {1'b0, f_rz};
      out_res.feature[6] <= {1'b0, f_bend_hold};
      out_res.feature[7] <= {1'b0, meta_c.cls, count, inner, removed_hold, refused_hold,
                             worst_mag_hold[6] ? 6'd63 : worst_mag_hold[5:0]};
    end
  end

  // ------------------------------------------------------------------------
  // Multiplier operands, selected by the stage of the candidate in the window

  // Steps that share a multiplier have distinct phases, so no two sources of one
  // multiplier are selected at once and the sources are ORed rather than prioritized.
  always_comb begin
    logic signed [17:0] a [12];
    logic signed [17:0] b [12];
    for (int k = 0; k < 12; k++) begin a[k] = '0; b[k] = '0; end

    // sums and first determinant
    if (serial_on) begin
      a[0] |= 18'(serial_cw); b[0] |= 18'(serial_xs);
      a[1] |= 18'(serial_cw); b[1] |= 18'(serial_os);
    end
    if (product_on) begin
      a[2] |= a_short; b[2] |= 18'(xs_pipe);
      a[3] |= a_short; b[3] |= 18'(os_pipe);
    end
    // first fit and refit r-phi determinant and numerators
    if (s[14] || s[33]) begin
      a[0] |= norm_phi.n0; b[0] |= norm_phi.n2;
      a[1] |= norm_phi.n1; b[1] |= norm_phi.n1;
    end
    if (s[15] || s[34]) begin
      a[0] |= norm_phi.n0; b[0] |= norm_phi.nxy;
      a[1] |= norm_phi.n1; b[1] |= norm_phi.ny;
      a[2] |= norm_phi.n2; b[2] |= norm_phi.ny;
      a[3] |= norm_phi.n1; b[3] |= norm_phi.nxy;
    end

    // first fit tail, first residuals, bend, refit r-phi determinant
    for (int k = 0; k < 3; k++) begin
      if (s[25] || s[26]) a[4 + k] |= slope1;
      if (s[25]) b[4 + k] |= 18'(xb[k]);
      if (s[26]) b[4 + k] |= 18'(xb[k + 3]);
      if (s[27] || s[28]) a[4 + k] |= res1[k];
      if (s[27]) b[4 + k] |= 18'(spb[k]);
      if (s[28]) b[4 + k] |= 18'(spb[k + 3]);
      if (s[29] || s[30]) begin a[4 + k] |= bend_op[k]; b[4 + k] |= rinv1; end
      if (s[31] || s[32]) begin a[4 + k] |= db_op[k]; b[4 + k] |= db_op[k]; end
    end

    // refit r-z determinant, both refit reciprocals, refit residuals
    if (s[34]) begin
      a[7] |= refit_z.n0;   b[7] |= refit_z.n2;
      a[8] |= refit_z.n1;   b[8] |= refit_z.n1;
    end
    if (s[35]) begin
      a[7]  |= refit_z.n0; b[7]  |= refit_z.nxy;
      a[8]  |= refit_z.n1; b[8]  |= refit_z.ny;
      a[9]  |= refit_z.n2; b[9]  |= refit_z.ny;
      a[10] |= refit_z.n1; b[10] |= refit_z.nxy;
    end
    if (s[20] || s[39] || s[40]) begin
      a[7] |= 18'(dn2); b[7] |= 18'(y0);
      a[8] |= ps2;      b[8] |= 18'(y0);
      a[9] |= qs2;      b[9] |= 18'(y0);
    end
    if (s[22] || s[41] || s[42]) begin
      a[7] |= mid_round[0]; b[7] |= newton_term;
      a[8] |= mid_round[1]; b[8] |= newton_term;
    end
    if (s[44] || s[45])
      for (int k = 0; k < 3; k++) begin a[7 + k] |= slope_z; b[7 + k] |= 18'(xc[k]); end
    if (s[44])
      for (int k = 3; k < 5; k++) begin a[7 + k] |= slope2; b[7 + k] |= 18'(xc[k]); end
    if (s[45]) begin
      a[10] |= slope2; b[10] |= 18'(xc[5]);
    end
    if (s[46])
      for (int k = 0; k < 5; k++) begin a[7 + k] |= res2[k]; b[7 + k] |= 18'(spc[k]); end
    if (s[47]) begin
      for (int k = 0; k < 3; k++) begin a[7 + k] |= res2[k]; b[7 + k] |= 18'(szc[k]); end
      a[10] |= res2[3]; b[10] |= 18'(spc[5]);
    end
    for (int k = 0; k < 5; k++)
      if (s[48]) begin
        if (final_hold[k]) a[7 + k] |= q2[k];
        b[7 + k] |= q2[k];
      end
    if (s[49]) begin
      for (int k = 0; k < 3; k++) begin
        if (final_hold[k]) a[7 + k] |= q2[k];
        b[7 + k] |= q2[k];
      end
      if (final_hold[5]) a[10] |= q2[3];
      b[10] |= q2[3];
    end
  
    for (int k = 0; k < 12; k++) begin
      ma[k] = a[k];
      mb[k] = b[k];
    end
  end

endmodule

// Magnitude of a weighted residual, saturated to 18 bits

module fit_magnitude #(
  parameter bit LINKED = 1'b0
) (
  // the low bits of the product are below the residual's LSB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [35:0] product,
  input  logic               carry_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]        magnitude,
  output logic               carry_out
);

  // Take the residual product >> 14, which saturates when bits 35 to 31 differ
  logic        sign, over;
  logic [17:0] value;
  assign sign  = product[35];
  assign over  = product[35:31] != {5{sign}};
  assign value = product[31:14];

`ifdef SYNTHESIS
  // Form (v ^ sign) + sign on one carry chain, with the sign as carry-in. An
  // overflow forces the propagate terms to 0x1FFFF, which gives 131071 or, with
  // the carry-in, 131072. The generate term of every cell is zero whenever its
  // propagate term is, except in the top cell, whose carry only links the chain on.
  // A linked chain makes the sign its carry in a feed cell of its own, and
  // otherwise the placer's feed-in cell brings it in.
  localparam logic [15:0] MAG_INIT = 16'hF6F6;
  localparam logic [15:0] TOP_INIT = 16'h0606;

  logic [9:0] carry;

  if (LINKED) begin : g_feed
    CCU2C #(
      .INIT0(16'h000A), .INIT1(16'h0F00), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) feed_cell (
      .CIN(carry_in),
      .A0(sign), .B0(1'b0), .C0(1'b0), .D0(1'b1),
      .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b1),
      .S0(), .S1(), .COUT(carry[0])
    );
  end else begin : g_sign
    assign carry[0] = sign;
  end

  for (genvar i = 0; i < 9; i++) begin : g_pair
    CCU2C #(
      .INIT0(MAG_INIT), .INIT1(i == 8 ? TOP_INIT : MAG_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(value[2*i]), .B0(sign), .C0(over), .D0(1'b0),
      .A1(value[2*i+1]), .B1(sign), .C1(over), .D1(1'b0),
      .S0(magnitude[2*i]), .S1(magnitude[2*i+1]), .COUT(carry[i+1])
    );
  end

  assign carry_out = carry[9];
`else
  always_comb
    if (over)      magnitude = sign ? 18'd131072 : 18'd131071;
    else if (sign) magnitude = -value;
    else           magnitude = value;
  assign carry_out = 1'b0;
`endif

endmodule

// Subtract from one of two values, with the select inside the carry chain

module fit_select_sub #(
  parameter int WIDTH  = 20,
  parameter bit LINKED = 1'b0
) (
  input  logic             select,
  input  logic [WIDTH-1:0] high,
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH-1:0] subtrahend,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             carry_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] difference,
  output logic             carry_out
);

`ifdef SYNTHESIS
  // Each carry cell adds the inverted subtrahend bit on A to the selected bit of C
  // (select on B high) or D. Its generate term is then ~A, which is exactly the
  // LUT2 part of the same table, so no LUT sits in front of the chain. A linked
  // chain takes its carry-in of 1 from a feed cell of its own, which ignores the
  // carry coming in from the chain below.
  localparam int          PAIRS = (WIDTH + 1) / 2;
  localparam logic [15:0] SUB_INIT = 16'hA695;

  logic [2*PAIRS-1:0] high_pad, low_pad, subtrahend_pad, difference_pad;
  logic [PAIRS:0]     carry;

  assign high_pad       = (2*PAIRS)'(high);
  assign low_pad        = (2*PAIRS)'(low);
  assign subtrahend_pad = (2*PAIRS)'(subtrahend);

  if (LINKED) begin : g_feed
    CCU2C #(
      .INIT0(16'h0001), .INIT1(16'h0F00), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) feed_cell (
      .CIN(carry_in),
      .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b1),
      .A1(1'b0), .B1(1'b0), .C1(1'b0), .D1(1'b1),
      .S0(), .S1(), .COUT(carry[0])
    );
  end else begin : g_one
    assign carry[0] = 1'b1;
  end

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    CCU2C #(
      .INIT0(SUB_INIT), .INIT1(SUB_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(subtrahend_pad[2*i]), .B0(select), .C0(high_pad[2*i]), .D0(low_pad[2*i]),
      .A1(subtrahend_pad[2*i+1]), .B1(select), .C1(high_pad[2*i+1]), .D1(low_pad[2*i+1]),
      .S0(difference_pad[2*i]), .S1(difference_pad[2*i+1]), .COUT(carry[i+1])
    );
  end

  assign difference = difference_pad[WIDTH-1:0];
  assign carry_out  = carry[PAIRS];
`else
  assign difference = (select ? high : low) - subtrahend;
  assign carry_out  = 1'b0;
`endif

endmodule

// Add or subtract on one carry chain

module fit_carry_add #(
  parameter int WIDTH    = 16,
  parameter bit SUBTRACT = 1'b0,
  parameter bit CARRY_IN = SUBTRACT,
  parameter bit LINKED   = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             carry_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

`ifdef SYNTHESIS
  // Each data half adds A and B, with B inverted in its table for a subtraction. A
  // linked chain follows another in the same column, so its lowest half ignores the
  // carry from below and generates CARRY_IN. Otherwise CARRY_IN goes on the chain's
  // carry-in, which the placer feeds in.
  localparam int          FEED      = LINKED ? 1 : 0;
  localparam int          CELLS     = (WIDTH + FEED + 1) / 2;
  localparam logic [15:0] DATA_INIT = SUBTRACT ? 16'h99AA : 16'h96AA;
  localparam logic [15:0] FEED_INIT = CARRY_IN ? 16'h0001 : 16'h0000;

  logic [2*CELLS-1:0] in_a, in_b, out_s;
  logic [CELLS:0]     carry;

  assign in_a     = LINKED ? (2*CELLS)'({a, 1'b0}) : (2*CELLS)'(a);
  assign in_b     = LINKED ? (2*CELLS)'({b, 1'b0}) : (2*CELLS)'(b);
  assign carry[0] = LINKED ? carry_in : CARRY_IN;

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(
      .INIT0(i == 0 && LINKED ? FEED_INIT : DATA_INIT), .INIT1(DATA_INIT),
      .INJECT1_0("NO"), .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(in_a[2*i]), .B0(in_b[2*i]), .C0(1'b0), .D0(1'b1),
      .A1(in_a[2*i+1]), .B1(in_b[2*i+1]), .C1(1'b0), .D1(1'b1),
      .S0(out_s[2*i]), .S1(out_s[2*i+1]), .COUT(carry[i+1])
    );
  end

  assign sum       = out_s[WIDTH-1+FEED:FEED];
  assign carry_out = carry[CELLS];
`else
  assign sum       = SUBTRACT ? a - b - WIDTH'(!CARRY_IN) : a + b + WIDTH'(CARRY_IN);
  assign carry_out = 1'b0;
`endif

endmodule

`ifdef SYNTHESIS
// Other units declare the same carry cell, and the image reads every file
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

`ifdef SYNTHESIS
// The multiplier with its register parameters, which the front end needs to see
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE  = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE  = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE  = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter GSR            = "ENABLED",
  parameter RESETMODE      = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
         SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
         SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
         SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
         SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
         ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
         ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
         ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
         P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
endmodule
`endif
