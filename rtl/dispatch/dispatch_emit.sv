// Part delivery to the scan engines

module dispatch_emit
  import ff_pkg::*;
  import dispatch_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // close of an accepted event, its descriptors follow
  input  logic            start,
  input  logic [1:0]      tag,
  input  logic            parity,
  input  desc_t [7:0]     desc,
  input  logic [7:0]      closed,

  // the walk has given this engine work up to (fill_ri, fill_pos)
  input  logic [2:0]      fill_eng,
  input  logic            fill_valid,
  input  logic [3:0]      fill_ri,
  input  logic [1:0]      fill_pos,

  // processing cycle of the emitting event
  input  logic [7:0]      rel_now,

  output logic [3:0]      rt_raddr,
  input  rtab_t           rt_rdata,

  output logic [5:0]      dir_raddr,
  input  dir_t [3:0]      dir_rdata,
  input  logic [3:0][47:0] mask_rdata,     // passing seeds of the candidate, full seed list

  output logic [7:0]      part_valid,
  output part_t           part_out,
  input  logic [7:0]      part_ready,

  output logic [7:0]      prec_push,
  output prec_t           prec_data,

  output logic            busy,
  output logic            late_pulse
);

  logic [1:0]       tag_r;
  logic             parity_r;
  logic [6:0]       count;             // parts of the event

  // Per engine cursor over its candidates
  logic [7:0]       started, finished;
  logic [7:0][3:0]  cur_ri;
  logic [7:0][1:0]  cur_pos;
  logic [7:0]       cur_fresh;         // position is the first work of round cur_ri
  logic [7:0][6:0]  cum;               // charge of the parts delivered so far

  // Pick the eligible engine whose next part starts first, never one with a part in flight
  logic       s1_valid, s2_valid;
  logic [2:0] s1_eng, s2_eng;
  logic [7:0] eligible;
  logic       pick;
  logic [2:0] sel;

  // A part is known once its engine is closed or the walk has given that engine a later position
  logic [7:0] known;

  logic [7:0][7:0] key;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [3:0] ri;
      logic [1:0] pos;
      logic       fresh;
      ri       = started[e] ? cur_ri[e] : desc[e].first_ri;
      pos      = started[e] ? cur_pos[e] : desc[e].first_pos;
      fresh    = started[e] && cur_fresh[e];
      known[e] = closed[e] || (fill_valid && fill_eng == 3'(e)
                               && (ri < fill_ri || (ri == fill_ri && !fresh && pos < fill_pos)));
      eligible[e] = desc[e].valid && known[e] && !finished[e] && part_ready[e]
                    && !(s1_valid && s1_eng == 3'(e)) && !(s2_valid && s2_eng == 3'(e));
    end
    pick = |eligible && !start;
    for (int e = 0; e < 8; e++) key[e] = {1'b0, cum[e]};
    sel  = min8(eligible, key);
  end

  // First stage: locate the candidate in the round table
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t      s1_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       s1_closed;
  logic [3:0] s1_ri;
  logic [1:0] s1_pos;
  logic       s1_fresh;
  logic       s1_first;

  logic [1:0] p_pos;
  logic [1:0] p_next_pos;
  logic [5:0] p_first_seed, p_seed_end, p_seeds;
  logic       p_last_g1, p_cut, p_partial, p_last_part, p_split, p_whole;
  logic [2:0] p_sid;
  logic [9:0] p_tests;
  logic       p_next_in_round;
  logic       p_last;
  logic [5:0] p_order;
  logic [6:0] p_base, p_obase;

  assign rt_raddr = s1_ri;

  // Take the round table fields apart, because Icarus takes no variable index after a member
  logic [3:0]      rt_work, rt_exists;
  logic [3:0][6:0] rt_base, rt_obase;
  logic [3:0][4:0] rt_s1;
  logic [3:0][5:0] rt_seeds;

  assign rt_work   = rt_rdata.work;
  assign rt_exists = rt_rdata.exists;
  assign rt_base   = rt_rdata.base_inner;
  assign rt_obase  = rt_rdata.outer_base;
  assign rt_s1     = rt_rdata.s1;
  assign rt_seeds  = rt_rdata.seeds;

  always_comb begin
    logic [3:0] above;
    p_pos = s1_pos;
    if (s1_fresh)
      p_pos = rt_work[0] ? 2'd0 : rt_work[1] ? 2'd1 : rt_work[2] ? 2'd2 : 2'd3;
    for (int j = 0; j < 4; j++) above[j] = rt_work[j] && 2'(j) > p_pos;
    p_next_in_round = |above;
    p_next_pos      = above[0] ? 2'd0 : above[1] ? 2'd1 : above[2] ? 2'd2 : 2'd3;
    p_last          = s1_closed && s1_ri == s1_desc.last_ri && p_pos == s1_desc.last_pos;
    p_order         = rt_rdata.order_base;
    for (int j = 0; j < 3; j++)
      if (2'(j) < p_pos && rt_exists[j]) p_order = p_order + 6'd1;
    p_base          = rt_base[p_pos];
    p_obase         = rt_obase[p_pos];

    // Seed range counted over the passing seeds only
    p_seeds      = rt_seeds[p_pos];
    p_first_seed = s1_first ? s1_desc.first_seed : 6'd0;
    p_seed_end   = p_last ? s1_desc.last_seed_end : p_seeds;
    p_last_g1    = p_seed_end - 6'd1 < 6'(rt_s1[p_pos]);
    p_cut        = p_last && s1_desc.cut;
    p_partial    = p_cut && s1_desc.cut_tests != 5'd0;
    p_last_part  = p_cut || p_seed_end == p_seeds;
    p_split      = (s1_first && s1_desc.first_split) || (p_last && s1_desc.last_split);
    p_sid        = (s1_first && s1_desc.first_split) ? s1_desc.first_sid : s1_desc.last_sid;
    p_whole      = !s1_first && !p_last;
    p_tests      = s1_first ? s1_desc.first_tests : s1_desc.last_tests;
  end

  assign dir_raddr = {tag_r, rt_rdata.round};

  // Second stage: the directory entry is out
  logic [1:0]  s_pos;
  logic [3:0]  s_round;
  logic        s_last;
  logic [5:0]  s_order;
  logic [6:0]  s_base, s_obase;
  logic [5:0]  s_first_seed, s_seed_last;
  logic        s_last_g1, s_partial, s_last_part, s_split, s_whole;
  logic [2:0]  s_sid;
  logic [9:0]  s_tests;
  logic [4:0]  s_cut_tests;

  /* verilator lint_off UNUSEDSIGNAL */
  dir_t       e_dir;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] e_t1, e_t2;
  logic [9:0] e_tests;
  logic [6:0] e_charge;
  logic [3:0] e_inner;
  part_t      e_part;

  // Turn the range of passing seeds into a range of the full seed list and its mask
  logic [47:0] e_all;
  logic [5:0]  e_first, e_last;
  logic [47:0] e_mask;

  always_comb begin
    e_all   = mask_rdata[s_pos];
    e_first = select_bit(e_all, s_first_seed);
    e_last  = select_bit(e_all, s_seed_last);
    for (int k = 0; k < 48; k++) e_mask[k] = e_all[k] && 6'(k) >= e_first && 6'(k) <= e_last;
  end

  always_comb begin
    e_dir    = dir_rdata[s_pos];
    e_t1     = e_dir.n - 5'(e_dir.ab);
    e_t2     = e_dir.n - 5'(e_dir.ab) - 5'(e_dir.c);
    e_inner  = 4'(e_dir.ab) + 4'(e_dir.c);
    e_tests  = s_whole ? e_dir.charge - 10'(e_inner) : s_tests;
    e_charge = 7'(10'(e_inner) + e_tests);

    e_part.slot_tag    = tag_r;
    e_part.order       = s_order;
    e_part.link        = s_pos;
    e_part.index       = s_round;
    e_part.base_inner  = s_base;
    e_part.n_inner     = e_inner;
    e_part.outer_base  = s_obase;
    e_part.n_outer     = e_dir.n - 5'(e_inner);
    e_part.seed_mask   = e_mask;
    e_part.outer_seeds = e_dir.outer;
    e_part.first_seed  = e_first;
    e_part.num_seeds   = e_last - e_first + 6'd1;
    e_part.last_tests  = s_partial ? s_cut_tests : s_last_g1 ? e_t1 : e_t2;
    e_part.last_part   = s_last_part;
    e_part.capped      = e_dir.capped;
    e_part.truncated   = s_partial;
    e_part.event_end   = s_last;
  end

  always_ff @(posedge clk) begin
    part_valid <= '0;
    prec_push  <= '0;
    late_pulse <= 1'b0;

    if (start) begin
      tag_r    <= tag;
      parity_r <= parity;
      count    <= '0;
      started  <= '0;
      finished <= '0;
      cum      <= '0;
    end

    // Pick
    s1_valid <= pick;
    if (pick) begin
      s1_eng   <= sel;
      s1_desc  <= desc[sel];
      s1_closed <= closed[sel];
      s1_ri    <= started[sel] ? cur_ri[sel] : desc[sel].first_ri;
      s1_pos   <= started[sel] ? cur_pos[sel] : desc[sel].first_pos;
      s1_fresh <= started[sel] && cur_fresh[sel];
      s1_first <= !started[sel];
    end

    // First stage: advance the cursor
    s2_valid <= s1_valid && !start;
    if (s1_valid) begin
      s2_eng       <= s1_eng;
      s_pos        <= p_pos;
      s_round      <= rt_rdata.round;
      s_last       <= p_last;
      s_order      <= p_order;
      s_base       <= p_base;
      s_obase      <= p_obase;
      s_first_seed <= p_first_seed;
      s_seed_last  <= p_seed_end - 6'd1;
      s_last_g1    <= p_last_g1;
      s_partial    <= p_partial;
      s_last_part  <= p_last_part;
      s_split      <= p_split;
      s_sid        <= p_sid;
      s_whole      <= p_whole;
      s_tests      <= p_tests;
      s_cut_tests  <= s1_desc.cut_tests;
      started[s1_eng]  <= 1'b1;
      finished[s1_eng] <= p_last;
      if (p_next_in_round) begin
        cur_ri[s1_eng]    <= s1_ri;
        cur_pos[s1_eng]   <= p_next_pos;
        cur_fresh[s1_eng] <= 1'b0;
      end else begin
        cur_ri[s1_eng]    <= s1_ri + 4'd1;
        cur_pos[s1_eng]   <= 2'd0;
        cur_fresh[s1_eng] <= 1'b1;
      end
    end

    // Second stage: deliver the part and keep its record
    if (s2_valid && !start) begin
      part_valid[s2_eng]   <= 1'b1;
      part_out             <= e_part;
      prec_push[s2_eng]    <= 1'b1;
      prec_data.addr       <= {parity_r, count};
      prec_data.split      <= s_split;
      prec_data.sid        <= s_sid;
      prec_data.end_charge <= cum[s2_eng] + e_charge;
      cum[s2_eng]           <= cum[s2_eng] + e_charge;
      count                <= count + 7'd1;
      late_pulse           <= rel_now >= 8'(T_SCAN_START - 1) + 8'(cum[s2_eng]);
    end

    if (rst) begin
      started    <= '0;
      finished   <= '1;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      part_valid <= '0;
      prec_push  <= '0;
    end
  end

`ifndef SYNTHESIS
  // Every part must be accepted by the cycle before its first charged cycle
  always_ff @(posedge clk)
    if (!rst && s2_valid && !start && rel_now >= 8'(T_SCAN_START - 1) + 8'(cum[s2_eng]))
      $error("part for engine %0d offered in cycle %0d, due by %0d", s2_eng, rel_now + 8'd1,
             8'(T_SCAN_START - 1) + 8'(cum[s2_eng]));
`endif

  assign busy = s1_valid || s2_valid || |(~finished & {desc[7].valid, desc[6].valid, desc[5].valid,
                                          desc[4].valid, desc[3].valid, desc[2].valid,
                                          desc[1].valid, desc[0].valid});

endmodule
