// Stub conversion to global polar form

module stub_convert
  import ff_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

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

  // Sum of d[i] * A[i] for i = 0 to 3, index bit i set for d[i] = +1
  function automatic logic [ZW-1:0] early_angle(input logic [3:0] dirs);
    case (dirs)
      4'd0:  return 20'h30d8f;
      4'd1:  return 20'hf9e8d;
      4'd2:  return 20'ha78a9;
      4'd3:  return 20'h709a7;
      4'd4:  return 20'h6f8fd;
      4'd5:  return 20'h389fb;
      4'd6:  return 20'he6417;
      4'd7:  return 20'haf515;
      4'd8:  return 20'h50aeb;
      4'd9:  return 20'h19be9;
      4'd10: return 20'hc7605;
      4'd11: return 20'h90703;
      4'd12: return 20'h8f659;
      4'd13: return 20'h58757;
      4'd14: return 20'h06173;
      4'd15: return 20'hcf271;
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

  // Extend bit w-1 upward. An exhaustive sweep of all inputs shows that y
  // after iteration i fits 24-i bits from i = 4 on, so the bits above are
  // sign copies and the adders can stay narrow.
  function automatic logic [XW-1:0] sign_fill(input logic [XW-1:0] value, input int w);
    logic [XW-1:0] result;
    for (int b = 0; b < XW; b++) result[b] = (b < w) ? value[b] : value[w-1];
    return result;
  endfunction

  // Geometry table
  logic [29:0] geo_word0 [512];
  logic [15:0] geo_word1 [512];
  logic [29:0] geo0_q;
  logic [15:0] geo1_q;

  logic [8:0] read_module;
  assign read_module = in_item.payload[44:36];

  // Refuse writes in reset. The reset is released synchronously, so using
  // it here as a plain enable is safe.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (geo_wr.we && !rst && !geo_wr.addr[0]) geo_word0[geo_wr.addr[9:1]] <= geo_wr.wdata[29:0];
    if (geo_wr.we && !rst &&  geo_wr.addr[0]) geo_word1[geo_wr.addr[9:1]] <= geo_wr.wdata[15:0];
  end
  /* verilator lint_on SYNCASYNCNET */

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

  // Register the table output, which is slow out of the block RAM
  logic [29:0] geo0_r;
  logic [15:0] geo1_r;

  always_ff @(posedge clk) begin
    geo0_r <= geo0_q;
    geo1_r <= geo1_q;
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

  always_ff @(posedge clk) begin
    zpos_q[3]  <= geo1_r[14:0] + {{4{local_z[9]}}, local_z, 1'b0};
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

  // CORDIC iterations from stage 3 on
  logic [XW-1:0] x_in  [ITER]     /* verilator split_var */;
  logic [XW-1:0] y_in  [ITER]     /* verilator split_var */;
  logic [XW-1:0] x_out [ITER]     /* verilator split_var */;
  logic [XW-1:0] y_out [ITER]     /* verilator split_var */;
  logic          dir   [ITER]     /* verilator split_var */;

  assign x_in[0] = {1'b0, geo0_r[13:0], 8'b0};
  assign y_in[0] = {{4{local_x[12]}}, local_x, 6'b0};

  for (genvar i = 0; i < ITER; i++) begin : g_iter
    if (i > 0) begin : g_link
      if (stage_start(i)) begin : g_reg
        logic [XW-1:0] x_q, y_q;
        always_ff @(posedge clk) begin
          x_q <= x_out[i-1];
          y_q <= y_out[i-1];
        end
        assign x_in[i] = x_q;
        assign y_in[i] = y_q;
      end else begin : g_comb
        assign x_in[i] = x_out[i-1];
        assign y_in[i] = y_out[i-1];
      end
    end

    localparam int YW = (i < 4) ? XW : 24 - i;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [XW-1:0] x_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [XW-1:0] y_sum;

    assign dir[i]   = ~y_in[i][XW-1];
    assign x_shift  = x_in[i] >> i;
    assign y_out[i] = sign_fill(y_sum, YW);

    // Form only the low YW bits, the rest are sign copies. The last
    // iteration needs only the sign of its input.
    if (i < ITER - 1) begin : g_y
      convert_add_sub #(.WIDTH(YW), .SUBTRACT_WHEN(1'b0)) y_step (
        .a(y_in[i][YW-1:0]), .b(x_shift[YW-1:0]), .control(y_in[i][XW-1]), .sum(y_sum[YW-1:0])
      );
      if (YW < XW) begin : g_fill
        assign y_sum[XW-1:YW] = '0;
      end
    end else begin : g_last
      assign y_sum = '0;
    end

    if (i < X_ITER) begin : g_x
      logic [XW-1:0] y_shift;
      assign y_shift = $signed(y_in[i]) >>> i;
      logic [XW-1:0] x_sum;
      assign x_out[i] = x_sum;
      convert_add_sub #(.WIDTH(XW), .SUBTRACT_WHEN(1'b1)) x_step (
        .a(x_in[i]), .b(y_shift), .control(y_in[i][XW-1]), .sum(x_sum)
      );
    end else begin : g_hold
      assign x_out[i] = x_in[i];
    end

  end

  // Sum the angles. The first seven come from two tables of the direction
  // bits, added to the module angle in cycles 5 and 7. From iteration 7 on
  // the table angles are 2^(19-i), so their signed sum is the direction bits
  // as a binary number less 8184, and the constant is folded into the second
  // table.
  logic [ZW-1:0] z_start_q [3:4];
  logic [1:0]    dir_first_q;
  logic [3:0]    dir_early_q;
  logic [1:0]    dir_middle_q [5:6];
  logic          dir_six_q;
  logic [ZW-1:0] z_early_q  [5:6];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ZW-1:0] z_late;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]   angle_base_q [7:LATENCY-1];
  logic [9:0]    dir_late_q   [6:LATENCY-1];

  always_ff @(posedge clk) begin
    z_start_q[3] <= {geo0_r[29:14], 4'd8};
    z_start_q[4] <= z_start_q[3];
    dir_first_q  <= {dir[1], dir[0]};
    dir_early_q  <= {dir[3], dir[2], dir_first_q};
    z_early_q[5]    <= z_start_q[4] + early_angle(dir_early_q);
    z_early_q[6]    <= z_early_q[5];
    dir_middle_q[5] <= {dir[5], dir[4]};
    dir_middle_q[6] <= dir_middle_q[5];
    dir_six_q       <= dir[6];
  end

  assign z_late = z_early_q[6] + middle_angle({dir_six_q, dir_middle_q[6]});

  always_ff @(posedge clk) begin
    dir_late_q[6]   <= {dir[7], 9'b0};
    angle_base_q[7] <= z_late[ZW-1:4];
    dir_late_q[7]   <= {dir_late_q[6][9], dir[8], dir[9], 7'b0};
    angle_base_q[8] <= angle_base_q[7];
    dir_late_q[8]   <= {dir_late_q[7][9:7], dir[10], dir[11], dir[12], 4'b0};
    angle_base_q[9] <= angle_base_q[8];
    dir_late_q[9]   <= {dir_late_q[8][9:4], dir[13], dir[14], 2'b0};
  end

  logic [15:0] phi;
  assign phi = angle_base_q[9] + {6'b0, dir_late_q[9][9:2], dir[15], dir[16]};

  // Remove the gain with 39797 = (5 * 2^6 - 9) * 2^7 - 11, so the product is
  // ((5x << 6) - 9x) << 7 - 12x + x, and the rounding 2^23 sits just above x.
  // Adder bits below the lowest set bit of a shifted term pass straight on.
  localparam int PW = 39;
  logic [XW-1:0] x_final, x_gain_q;
  logic [XW+2:0] five_x_q;               // 5x
  logic [XW+3:0] nine_x_q;               // 9x
  logic [XW+1:0] three_x_q;              // 3x
  logic [31:0]   mid_q;                  // 311x
  logic [PW-1:0] low_q;                  // 2^23 - 11x, modulo 2^39
  logic [PW-1:0] gain_sum;
  logic [13:0]   r;

  assign x_final = x_in[10];

  always_ff @(posedge clk) begin
    five_x_q  <= {(XW+1)'(x_final[XW-1:2]) + (XW+1)'(x_final), x_final[1:0]};
    nine_x_q  <= {(XW+1)'(x_final[XW-1:3]) + (XW+1)'(x_final), x_final[2:0]};
    three_x_q <= (XW+2)'(x_final) + (XW+2)'({x_final, 1'b0});
    x_gain_q  <= x_final;

    mid_q <= 32'({five_x_q, 6'b0}) - 32'(nine_x_q);
    low_q <= PW'({1'b1, x_gain_q}) - PW'({three_x_q, 2'b0});
  end

  logic [31:0] upper_sum;
  assign upper_sum = mid_q + low_q[PW-1:7];
  assign gain_sum  = {upper_sum, low_q[6:0]};
  assign r         = gain_sum[PW-1] ? 14'h3fff : gain_sum[37:24];

  // Output register
  gstub_t   gstub;
  rx_item_t item_last;
  assign item_last = item_q[LATENCY-1];

  always_comb begin
    gstub.layer = item_last.payload[47:45];
    gstub.mtype = mtype_q[LATENCY-1];
    gstub.bend  = item_last.payload[12:8];
    gstub.r     = r;
    gstub.phi   = phi;
    gstub.z     = zpos_q[LATENCY-1];
  end

  always_ff @(posedge clk) begin
    out_item.kind <= item_last.kind;
    if (item_last.kind == ITEM_STUB) out_item.payload <= gstub;
    else                             out_item.payload <= {6'b0, item_last.payload};
  end

  assign out_valid = valid_q[LATENCY];

endmodule
