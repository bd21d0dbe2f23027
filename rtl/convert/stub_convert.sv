// Stub conversion to global polar form

module stub_convert
  import ff_pkg::*;
(
  input  logic       clk,
  // Other units take this reset synchronously, which is safe because it is
  // released synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic       rst,
  /* verilator lint_on SYNCASYNCNET */

  // geometry table, word offset {module_id, word}
  input  table_wr_t  geo_wr,

  input  logic       in_valid,
  input  rx_item_t   in_item,

  // fixed latency, at most 10 cycles; items keep their order
  output logic       out_valid,
  output conv_item_t out_item
);

  localparam int LATENCY = 10;
  localparam int XW      = 23;    // x, y and their shifted forms, modulo 2^23
  localparam int ZW      = 20;    // angle with 4 guard bits, modulo 2^20
  localparam int ITER    = 17;
  localparam int X_ITER  = 9;

  // Sum of d[i] * A[i] for i = 0 to 3 and the rounding half, index bit i
  // set for d[i] = +1
  function automatic logic [ZW-1:0] early_angle(input logic [3:0] dirs);
    case (dirs)
      4'd0:  return 20'h30d97;
      4'd1:  return 20'hf9e95;
      4'd2:  return 20'ha78b1;
      4'd3:  return 20'h709af;
      4'd4:  return 20'h6f905;
      4'd5:  return 20'h38a03;
      4'd6:  return 20'he641f;
      4'd7:  return 20'haf51d;
      4'd8:  return 20'h50af3;
      4'd9:  return 20'h19bf1;
      4'd10: return 20'hc760d;
      4'd11: return 20'h9070b;
      4'd12: return 20'h8f661;
      4'd13: return 20'h5875f;
      4'd14: return 20'h0617b;
      4'd15: return 20'hcf279;
    endcase
  endfunction

  // Sum of d[i] * A[i] for i = 4 to 6, less the 8184 of the late sum
  function automatic logic [ZW-1:0] middle_angle(input logic [2:0] dirs);
    case (dirs)
      3'd0:  return 20'hf0039;
      3'd1:  return 20'hfffe3;
      3'd2:  return 20'hf802f;
      3'd3:  return 20'h07fd9;
      3'd4:  return 20'hf4037;
      3'd5:  return 20'h03fe1;
      3'd6:  return 20'hfc02d;
      3'd7:  return 20'h0bfd7;
    endcase
  endfunction

  // Extend bit w-1 upward. y after every iteration fits its y_width, so the
  // bits above are sign copies and the adders can stay narrow.
  function automatic logic [XW-1:0] sign_fill(input logic [XW-1:0] value, input int w);
    logic [XW-1:0] result;
    for (int b = 0; b < XW; b++) result[b] = (b < w) ? value[b] : value[w-1];
    return result;
  endfunction

  // Slot functions of convert_chain. A plain add sums A and B. A selected
  // add sums A and B when C is high and passes D when C is low, which needs
  // A low in that case so that no carry is generated. A feed slot only
  // generates its A as the carry of the next segment.
  localparam logic [15:0] SLOT_ADD      = 16'h060A;
  localparam logic [15:0] SLOT_SELECTED = 16'h6F6A;
  localparam logic [15:0] SLOT_FEED     = 16'h000A;

  // Carries between the chain segments, and the raw sign bits of y
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ITER-1:0] y_link, x_link;
  logic            gain_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            sign [ITER]     /* verilator split_var */;

  // Sums of feed slots, which carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Geometry table
  (* no_rw_check *) logic [29:0] geo_word0 [512];
  (* no_rw_check *) logic [15:0] geo_word1 [512];
  logic [29:0] geo0_q;
  logic [15:0] geo1_q;

  logic [8:0] read_module;
  assign read_module = in_item.payload[44:36];

  always_ff @(posedge clk) begin
    if (geo_wr.we && !geo_wr.addr[0]) geo_word0[geo_wr.addr[9:1]] <= geo_wr.wdata[29:0];
    if (geo_wr.we &&  geo_wr.addr[0]) geo_word1[geo_wr.addr[9:1]] <= geo_wr.wdata[15:0];
  end

  always_ff @(posedge clk) begin
    geo0_q <= geo_word0[read_module];
    geo1_q <= geo_word1[read_module];
  end

  // Valid and item pipeline, stages 1 to 10
  logic     valid_q [1:LATENCY];
  rx_item_t item_q  [1:LATENCY-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int s = 1; s <= LATENCY; s++) valid_q[s] <= 1'b0;
    end else begin
      valid_q[1] <= in_valid;
      for (int s = 2; s <= LATENCY; s++) valid_q[s] <= valid_q[s-1];
    end
  end

  always_ff @(posedge clk) begin
    item_q[1] <= in_item;
    for (int s = 2; s <= LATENCY - 1; s++) item_q[s] <= item_q[s-1];
  end

  // Mark the stubs. The other items pass their payload through the z, angle
  // and radius sums, whose stub operands are cleared for them.
  logic stub_q [1:LATENCY-1];

  always_ff @(posedge clk) begin
    stub_q[1] <= in_item.kind == ITEM_STUB;
    for (int s = 2; s <= LATENCY - 1; s++) stub_q[s] <= stub_q[s-1];
  end

  // Register the table output, which is slow out of the block RAM
  logic [29:0] geo0_r;
  logic [15:0] geo1_r;

  always_ff @(posedge clk) begin
    geo0_r <= geo0_q;
    geo1_r <= stub_q[1] ? geo1_q : 16'b0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  rx_item_t      item2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]   local_x;
  logic [9:0]    local_z;
  assign item2   = item_q[2];
  assign local_x = item2.payload[35:23];
  assign local_z = item2.payload[22:13];

  // Sum the z position and carry it with the module type
  logic [14:0] zpos_q  [3:LATENCY-1];
  logic        mtype_q [3:LATENCY-1];

  logic [14:0] local_z_twice, zpos;

  assign local_z_twice = {{4{local_z[9]}}, local_z, 1'b0};

  // The sum continues the chain of iterations 0 and 1
  convert_chain #(.SLOTS(16), .INIT({{15{SLOT_SELECTED}}, SLOT_FEED})) zpos_sum (
    .a({geo1_r[14:0], 1'b0}), .b({local_z_twice, 1'b0}), .c({{15{stub_q[2]}}, 1'b0}),
    .d({item2.payload[14:0], 1'b1}), .carry_in(x_link[1]), .sum({zpos, unused_sum[5]}),
    .carry_out()
  );

  always_ff @(posedge clk) begin
    zpos_q[3]  <= zpos;
    mtype_q[3] <= geo1_r[15];
    for (int s = 4; s <= LATENCY - 1; s++) begin
      zpos_q[s]  <= zpos_q[s-1];
      mtype_q[s] <= mtype_q[s-1];
    end
  end

  // Start a new stage before these iterations
  function automatic bit stage_start(input int i);
    return i == 2 || i == 4 || i == 6 || i == 8 || i == 10 || i == 13 || i == 15;
  endfunction

  // Trailing zeros of both step operands. x[0] has 8 zero bits and y[0] 6,
  // and each shift by i uses up i of them.
  function automatic int low_zeros(input int i);
    return i == 0 ? 6 : i == 1 ? 5 : i == 2 ? 3 : 0;
  endfunction

  // The iterations keep y inverted after every even iteration and x after
  // odd ones from x[2] to x[8]. Each step then takes the raw sign bit of its
  // y as the carry-in, and no LUT inverts the direction in front of a chain.
  // The raw sign bit of an odd iteration is its direction d[i] = +1, and
  // that of an even iteration is d[i] = -1.
  function automatic bit y_inverted(input int i);
    return i % 2 == 1;
  endfunction

  function automatic bit x_inverted(input int i);
    return i >= 2 && i <= 8 && i % 2 == 0;
  endfunction

  // Width of y after iteration i, from an exhaustive sweep of r_mod and
  // local_x. From i = 4 on it is 24 - i.
  function automatic int y_width(input int i);
    return i == 0 ? 23 : i == 1 ? 22 : i == 2 ? 20 : i == 3 ? 21 : 24 - i;
  endfunction

  // Order the chain segments and place the feed slots where a segment has
  // a free half cell. Iteration 14 follows the first gain adders, which
  // continue iteration 13. A feed that generates the sign of the same step's
  // sum is avoided, because synthesis then takes that sum for the carry and
  // cuts the chain.
  function automatic bit y_linked(input int i);
    return i > 0 && !stage_start(i);
  endfunction

  function automatic bit y_owns_feed(input int i);
    return y_linked(i) && i != 1;
  endfunction

  function automatic bit y_feeds_next(input int i);
    return i == 0 || i == 1 || i == 2 || i == 13 || i == 15;
  endfunction

  function automatic bit x_owns_feed(input int i);
    return i > 2;
  endfunction

  function automatic bit x_feeds_next(input int i);
    return i == 0;
  endfunction

  // CORDIC iterations from stage 3 on
  logic [XW-1:0] x_raw [ITER]     /* verilator split_var */;
  logic [XW-1:0] y_raw [ITER]     /* verilator split_var */;
  logic [XW-1:0] x_out [ITER]     /* verilator split_var */;
  logic [XW-1:0] y_out [ITER]     /* verilator split_var */;

  assign x_raw[0] = {1'b0, geo0_r[13:0], 8'b0};
  assign y_raw[0] = {{4{local_x[12]}}, local_x, 6'b0};

  for (genvar i = 0; i < ITER; i++) begin : g_iter
    if (i > 0) begin : g_link
      if (stage_start(i)) begin : g_reg
        logic [XW-1:0] x_q, y_q;
        always_ff @(posedge clk) begin
          x_q <= x_out[i-1];
          y_q <= y_out[i-1];
        end
        assign x_raw[i] = x_q;
        assign y_raw[i] = y_q;
      end else begin : g_comb
        assign x_raw[i] = x_out[i-1];
        assign y_raw[i] = y_out[i-1];
      end
    end

    localparam int YW         = y_width(i);
    localparam bit Y_INV      = y_inverted(i);
    localparam bit X_INV      = x_inverted(i);
    localparam bit LINKED     = y_linked(i);
    localparam bit Y_OWN_FEED = y_owns_feed(i);
    localparam bit X_OWN_FEED = x_owns_feed(i);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [XW-1:0] x_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [XW-1:0] y_sum;
    logic          control;
    /* verilator lint_off UNUSEDSIGNAL */
    logic          chain_in, y_next_control, x_next_control;
    /* verilator lint_on UNUSEDSIGNAL */

    assign control  = y_raw[i][XW-1];
    assign sign[i]  = control;

    // Carry-in of the segment after this iteration's steps. The gain and
    // angle sums after iterations 13 and 15 start from zero.
    if (i < X_ITER) begin : g_next_x
      assign y_next_control = control;
    end else begin : g_next_sum
      assign y_next_control = 1'b0;
    end
    assign x_next_control = y_out[i][XW-1];
    assign x_shift  = X_INV ? ~(~x_raw[i] >> i) : x_raw[i] >> i;
    assign y_out[i] = sign_fill(y_sum, YW);

    if (!LINKED) begin : g_start
      assign chain_in = 1'b0;
    end else if (i == 14) begin : g_after_gain
      assign chain_in = gain_link;
    end else if (i - 1 < X_ITER) begin : g_after_x
      assign chain_in = x_link[i-1];
    end else begin : g_after_y
      assign chain_in = y_link[i-1];
    end

    // Form only the low YW bits, the rest are sign copies. The last
    // iteration needs only the sign of its input.
    if (i < ITER - 1) begin : g_y
      convert_add_sub #(
        .WIDTH(YW), .LOW(low_zeros(i)), .INVERT_A(1'b1), .INVERT_B(X_INV),
        .SUM_FILL(!Y_INV), .LINKED(LINKED), .OWN_FEED(Y_OWN_FEED), .FEED_NEXT(y_feeds_next(i))
      ) y_step (
        .a(y_raw[i][YW-1:0]), .b(x_shift[YW-1:0]), .control(control), .next_control(y_next_control),
        .sum(y_sum[YW-1:0]), .chain_in(chain_in), .chain_out(y_link[i])
      );
      if (YW < XW) begin : g_fill
        assign y_sum[XW-1:YW] = '0;
      end
    end else begin : g_last
      assign y_sum     = '0;
      assign y_link[i] = 1'b0;
    end

    if (i < X_ITER) begin : g_x
      logic [XW-1:0] y_shift;
      assign y_shift = $signed(y_raw[i]) >>> i;
      convert_add_sub #(
        .WIDTH(XW), .LOW(low_zeros(i)), .INVERT_A(X_INV ^ Y_INV), .INVERT_B(Y_INV),
        .SUM_FILL(Y_INV), .LINKED(1'b1), .OWN_FEED(X_OWN_FEED), .FEED_NEXT(x_feeds_next(i))
      ) x_step (
        .a(x_raw[i]), .b(y_shift), .control(control), .next_control(x_next_control),
        .sum(x_out[i]), .chain_in(y_link[i]), .chain_out(x_link[i])
      );
    end else begin : g_hold
      assign x_out[i]  = x_raw[i];
      assign x_link[i] = 1'b0;
    end

  end

  // Sum the angles. The first seven come from two tables of the direction
  // bits, added to the module angle in cycles 5 and 7. From iteration 7 on
  // the table angles are 2^(19-i), so their signed sum is the direction bits
  // as a binary number less 8184, and the constant is folded into the second
  // table. The sign bits are registered raw, and the lookups and the last
  // sum undo the inversion of the even iterations.
  logic [15:0]   phi_mod_q [3:4];
  logic [ZW-1:0] early, middle, z_early;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ZW-1:0] z_late;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]    sign_first_q;
  logic [3:0]    sign_early_q;
  logic [1:0]    sign_middle_q [5:6];
  logic          sign_six_q;
  logic [ZW-1:0] z_early_q  [5:6];
  logic [15:0]   angle_base_q [7:LATENCY-1];
  logic [9:0]    sign_late_q  [6:LATENCY-1];

  always_ff @(posedge clk) begin
    phi_mod_q[3]     <= geo0_r[29:14];
    phi_mod_q[4]     <= phi_mod_q[3];
    sign_first_q     <= {sign[1], sign[0]};
    sign_early_q     <= {sign[3], sign[2], sign_first_q};
    sign_middle_q[5] <= {sign[5], sign[4]};
    sign_middle_q[6] <= sign_middle_q[5];
    sign_six_q       <= sign[6];
  end

  // Add the module angle above the guard bits, which the table fills. The
  // sum continues the chain of iterations 4 and 5.
  assign early = early_angle(sign_early_q ^ 4'b0101);

  convert_chain #(.SLOTS(17), .INIT({{16{SLOT_ADD}}, SLOT_FEED})) early_sum (
    .a({phi_mod_q[4], 1'b0}), .b({early[ZW-1:4], 1'b0}), .c('0), .d('1),
    .carry_in(x_link[5]), .sum({z_early[ZW-1:4], unused_sum[3]}), .carry_out()
  );

  assign z_early[3:0] = early[3:0];

  always_ff @(posedge clk) begin
    z_early_q[5] <= z_early;
    z_early_q[6] <= z_early_q[5];
  end

  // Add the second table on the chain of iterations 8 and 9
  assign middle = middle_angle({sign_six_q, sign_middle_q[6]} ^ 3'b101);

  convert_chain #(.SLOTS(21), .INIT({{20{SLOT_ADD}}, SLOT_FEED})) late_sum (
    .a({z_early_q[6], 1'b0}), .b({middle, 1'b0}), .c('0), .d('1),
    .carry_in(y_link[9]), .sum({z_late, unused_sum[4]}), .carry_out()
  );

  always_ff @(posedge clk) begin
    sign_late_q[6]  <= {sign[7], 9'b0};
    angle_base_q[7] <= z_late[ZW-1:4];
    sign_late_q[7]  <= {sign_late_q[6][9], sign[8], sign[9], 7'b0};
    angle_base_q[8] <= angle_base_q[7];
    sign_late_q[8]  <= {sign_late_q[7][9:7], sign[10], sign[11], sign[12], 4'b0};
    angle_base_q[9] <= stub_q[8] ? angle_base_q[8] : 16'b0;
    sign_late_q[9]  <= {sign_late_q[8][9:4], sign[13], sign[14], 2'b0};
  end

  // Remove the gain with 39797 = 17 * (4 * 9 * 65 + 1), four adders whose
  // low bits below the shifted term pass straight on. The two adders of a
  // cycle share one chain. Only bits 23 and up of the product are kept, and
  // the rounding half is added to them as a carry-in at the end.
  logic [XW-1:0] x_final, x_gain_q;
  logic [23:0]   nine_high;              // 9x >> 3
  logic [26:0]   nine_x;                 // 9x
  logic [26:0]   x585_high;              // 585x >> 6
  logic [32:0]   x585_q;                 // 585x
  logic [32:0]   x2341_high;             // 2341x >> 2
  logic [34:0]   x2341;                  // 2341x
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0]   product_high;           // 39797x >> 4
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]   product_q;              // 39797x >> 23
  logic          saturate;

  assign x_final = x_raw[10];
  assign nine_x  = {nine_high, x_final[2:0]};

  logic nine_carry, x2341_carry, r_carry;

  // The first two adders continue the chain of iteration 13
  convert_chain #(.SLOTS(24), .INIT({24{SLOT_ADD}})) nine_sum (
    .a(24'(x_final[XW-1:3])), .b(24'(x_final)), .c('0), .d('1),
    .carry_in(y_link[13]), .sum(nine_high), .carry_out(nine_carry)
  );

  convert_chain #(.SLOTS(28), .INIT({{27{SLOT_ADD}}, SLOT_FEED})) x585_sum (
    .a({27'(nine_x[26:6]), 1'b0}), .b({nine_x, 1'b0}), .c('0), .d('1),
    .carry_in(nine_carry), .sum({x585_high, unused_sum[0]}), .carry_out(gain_link)
  );

  // Clear the product of the other items, which pass their payload
  always_ff @(posedge clk) begin
    x585_q   <= stub_q[7] ? {x585_high, nine_x[5:0]} : 33'b0;
    x_gain_q <= stub_q[7] ? x_final : '0;
  end

  assign x2341 = {x2341_high, x_gain_q[1:0]};

  convert_chain #(.SLOTS(33), .INIT({33{SLOT_ADD}})) x2341_sum (
    .a(x585_q), .b(33'(x_gain_q[XW-1:2])), .c('0), .d('1),
    .carry_in(1'b0), .sum(x2341_high), .carry_out(x2341_carry)
  );

  convert_chain #(.SLOTS(36), .INIT({{35{SLOT_ADD}}, SLOT_FEED})) product_sum (
    .a({35'(x2341[34:4]), 1'b0}), .b({x2341, 1'b0}), .c('0), .d('1),
    .carry_in(x2341_carry), .sum({product_high, unused_sum[1]}), .carry_out()
  );

  always_ff @(posedge clk) product_q <= product_high[34:19];

  // Round the radius and add the late directions to the angle on one chain.
  // The other items take their payload through the same slots.
  logic [15:0]   late;
  logic [13:0]   r;
  logic [15:0]   phi;
  logic          phi_carry;
  rx_item_t      item_last;

  // Take the late sign bits as they are and invert B in the slots of the
  // even iterations 8 to 16
  localparam logic [15:0] SLOT_SELECTED_NOT_B = 16'h9F9A;
  localparam logic [255:0] LATE_SLOTS = {{7{SLOT_SELECTED}},
    {4{SLOT_SELECTED_NOT_B, SLOT_SELECTED}}, SLOT_SELECTED_NOT_B};

  assign item_last = item_q[LATENCY-1];
  assign late      = {6'b0, sign_late_q[9][9:2], sign[15], sign[16]};

  // The angle continues the chain of iteration 15, and the radius ends it,
  // so its carry-out leaves through the chain's own feed-out cell. A carry
  // out of the radius or a product from 2^15 on saturates it.
  convert_chain #(.SLOTS(16), .INIT(LATE_SLOTS)) angle_last (
    .a(angle_base_q[9]), .b(late), .c({16{stub_q[LATENCY-1]}}), .d(item_last.payload[30:15]),
    .carry_in(y_link[15]), .sum(phi), .carry_out(phi_carry)
  );

  convert_chain #(.SLOTS(15), .INIT({{14{SLOT_SELECTED}}, SLOT_FEED})) radius_round (
    .a({product_q[14:1], product_q[0]}), .b('0), .c({{14{stub_q[LATENCY-1]}}, 1'b0}),
    .d({item_last.payload[44:31], 1'b1}),
    .carry_in(phi_carry), .sum({r, unused_sum[7]}), .carry_out(r_carry)
  );

  assign saturate = product_q[15] || r_carry;

  // Output register
  logic [4:0] bend;
  assign bend = item_last.payload[12:8];

  always_ff @(posedge clk) begin
    out_item.kind <= item_last.kind;
    if (stub_q[LATENCY-1]) out_item.payload[53:45] <= {item_last.payload[47:45], mtype_q[LATENCY-1], bend};
    else                   out_item.payload[53:45] <= {6'b0, item_last.payload[47:45]};
    out_item.payload[44:0] <= {saturate ? 14'h3fff : r, phi, zpos_q[LATENCY-1]};
  end

  assign out_valid = valid_q[LATENCY];

endmodule
