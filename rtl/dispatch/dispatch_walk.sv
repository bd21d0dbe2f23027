// Seed-level work assignment over the scan engines

module dispatch_walk
  import ff_pkg::*;
  import dispatch_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // close of an accepted event
  input  logic            start,
  input  logic [1:0]      tag,
  input  logic [3:0]      valid,
  input  logic [3:0][3:0] ncand,

  // directory, registered read one cycle after the address
  output logic [5:0]      dir_raddr,
  input  dir_t [3:0]      dir_rdata,

  // engine work
  output desc_t [7:0]     desc,
  output logic [7:0]      closed,
  output logic            busy,

  // last position given to the engine being filled
  output logic [2:0]      fill_eng,
  output logic            fill_valid,
  output logic [3:0]      fill_ri,
  output logic [1:0]      fill_pos,

  // rounds that hold work, for the emitter
  output logic            rt_we,
  output logic [3:0]      rt_waddr,
  output rtab_t           rt_wdata,

  // last-finishing engine of each split candidate
  output logic            split_we,
  output logic [2:0]      split_sid,
  output logic [2:0]      split_eng,

  output logic            cut,
  output logic            cut_part,
  output logic [5:0]      cut_order,
  output logic [5:0]      processed
);

  localparam logic signed [13:0] FULL = 14'sd104;

  typedef enum logic [2:0] {W_IDLE, W_A, W_B, W_C} mode_t;

  mode_t            mode;
  logic [3:0]       eng;
  logic signed [13:0] hr;          // headroom: the engine is full where a prefix charge exceeds it
  logic [2:0]       kpos;
  wcand_t [3:0]     cr;
  logic             cr_valid;
  logic [3:0]       cr_ri;
  logic [3:0]       ri_next;

  // Fit table, read on port A for a boundary and on port B for a fresh engine
  logic [12:0] fit_rom [3072];
  logic [11:0] roma_addr, romb_addr;
  logic [12:0] roma_q, romb_q;

  // Tests per seed never exceed 22 where the table is used, so the rows stop at 23
  initial
    for (int i = 0; i < 3072; i++) fit_rom[i] = fit_entry(12'(i));

  function automatic logic [4:0] row(input logic [4:0] t);
    return (t > 5'd23) ? 5'd0 : t;
  endfunction

  always_ff @(posedge clk) begin
    roma_q <= fit_rom[roma_addr];
    romb_q <= fit_rom[romb_addr];
  end

  // ---------------------------------------------------------------------------------------------
  // Round fetch

  logic [1:0]       tag_r;
  logic [3:0]       valid_r;
  logic [3:0][3:0]  ncand_r;
  logic [3:0]       maxr;              // rounds to fetch
  logic             look_valid;        // the directory output holds round look_r
  logic [3:0]       look_r;
  logic [5:0]       obase;
  logic [3:0][6:0]  base, obase_out;

  wcand_t [3:0]     dc;
  logic [3:0]       d_exists, d_work;
  logic             d_has_work;
  logic             consume, load_cr, pop;
  logic [3:0]       present_r;
  logic [4:0]       maxr_start;

  // The first round is read in the cycle before the close, so the close itself derives it
  logic [3:0]       f_valid;
  logic [3:0][3:0]  f_ncand;
  logic [3:0]       f_look;
  logic             f_look_valid;
  logic [5:0]       f_obase;
  logic [3:0][6:0]  f_base, f_out;
  logic [3:0]       f_ri;

  always_comb begin
    maxr_start = '0;
    for (int j = 0; j < 4; j++)
      if (valid[j] && 5'(ncand[j]) > maxr_start) maxr_start = 5'(ncand[j]);
    f_valid      = start ? valid : valid_r;
    f_ncand      = start ? ncand : ncand_r;
    f_look       = start ? 4'd0 : look_r;
    f_look_valid = start ? maxr_start != 5'd0 : look_valid;
    f_obase      = start ? 6'd0 : obase;
    f_base       = start ? '0 : base;
    f_out        = start ? '0 : obase_out;
    f_ri         = start ? 4'd0 : ri_next;
  end

  // Charges of the round and their prefix, as a tree
  logic [3:0][9:0]  d_charge;
  logic [3:0][11:0] d_q;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      d_exists[j] = f_valid[j] && f_look < f_ncand[j];
      d_work[j]   = d_exists[j] && (dir_rdata[j].p1 != 5'd0 || dir_rdata[j].p2 != 6'd0);
      d_charge[j] = d_work[j] ? dir_rdata[j].charge : 10'd0;
    end
    d_q[0] = 12'(d_charge[0]);
    d_q[1] = 12'(d_charge[0]) + 12'(d_charge[1]);
    d_q[2] = d_q[1] + 12'(d_charge[2]);
    d_q[3] = d_q[1] + (12'(d_charge[2]) + 12'(d_charge[3]));
  end

  always_comb begin
    logic [5:0]  order;
    order = f_obase;
    for (int j = 0; j < 4; j++) begin
      wcand_t entry;
      entry.work   = d_work[j];
      entry.n      = 5'(dir_rdata[j].ab) + 5'(dir_rdata[j].c);
      entry.s1     = dir_rdata[j].p1;
      entry.s2     = dir_rdata[j].p2;
      entry.t1     = dir_rdata[j].n - 5'(dir_rdata[j].ab);
      entry.t2     = dir_rdata[j].n - 5'(dir_rdata[j].ab) - 5'(dir_rdata[j].c);
      entry.tests1 = 9'(mul(6'(dir_rdata[j].p1), entry.t1));
      entry.tests  = dir_rdata[j].charge - 10'(dir_rdata[j].ab) - 10'(dir_rdata[j].c);
      entry.q      = d_q[j];
      entry.order  = order;
      dc[j]        = entry;
      if (d_exists[j]) order = order + 6'd1;
    end
    d_has_work = |d_work;
  end

  // A round with work is claimed as soon as the holding slot is free, whether the walk takes it at
  // once or it waits in the slot, so the next directory read never waits for a walk step.
  logic   hd_valid;
  wcand_t [3:0] hd;
  logic [3:0]   hd_ri;
  logic   claim, take_hd, take_dc;

  assign claim   = (busy || start) && f_look_valid && d_has_work && (start || !hd_valid);
  assign consume = (busy || start) && f_look_valid && (!d_has_work || claim);
  assign take_hd = hd_valid && !start && (!cr_valid || pop);
  assign take_dc = claim && (start || ((!cr_valid || pop) && !hd_valid));
  assign load_cr = take_hd || take_dc;

  // Keep reading the round after the current one, so that it is ready when the walk pops
  always_comb begin
    present_r = f_look;
    if (consume) present_r = f_look + 4'd1;
    if (mode == W_IDLE && !start) present_r = '0;
  end

  assign dir_raddr = {(mode == W_IDLE) ? tag : tag_r, present_r};

  always_ff @(posedge clk) begin
    logic [3:0][4:0] round_s1;
    logic [3:0][5:0] round_seeds;
    rt_we <= 1'b0;
    if (start) begin
      tag_r   <= tag;
      valid_r <= valid;
      ncand_r <= ncand;
      maxr    <= maxr_start[3:0];
    end
    if (start || consume) begin
      look_r     <= f_look + 4'(consume);
      look_valid <= consume ? f_look + 4'd1 < (start ? maxr_start[3:0] : maxr) : f_look_valid;
      obase      <= consume ? dc[3].order + 6'(d_exists[3]) : f_obase;
      for (int j = 0; j < 4; j++) begin
        base[j]      <= (consume && d_exists[j]) ? f_base[j] + 7'(dc[j].n) : f_base[j];
        obase_out[j] <= (consume && d_exists[j]) ? f_out[j] + 7'(dir_rdata[j].n - dc[j].n)
                                                 : f_out[j];
      end
      ri_next    <= f_ri + 4'(claim);
    end

    // Keep a claimed round that the walk does not take yet
    if (take_hd) hd_valid <= 1'b0;
    if (claim && !take_dc) begin
      hd       <= dc;
      hd_ri    <= f_ri;
      hd_valid <= 1'b1;
    end
    if (start) hd_valid <= 1'b0;

    // Record the round for the emitter
    if (claim) begin
      rt_we                <= 1'b1;
      rt_waddr             <= f_ri;
      rt_wdata.round       <= f_look;
      rt_wdata.work        <= d_work;
      rt_wdata.exists      <= d_exists;
      rt_wdata.order_base  <= f_obase;
      rt_wdata.base_inner  <= f_base;
      rt_wdata.outer_base  <= f_out;
      for (int j = 0; j < 4; j++) begin
        round_s1[j]    = dc[j].s1;
        round_seeds[j] = 6'(dc[j].s1) + dc[j].s2;
      end
      rt_wdata.s1          <= round_s1;
      rt_wdata.seeds       <= round_seeds;
    end

    if (!busy && !start) look_valid <= 1'b0;

    if (rst) begin
      look_valid <= 1'b0;
      rt_we      <= 1'b0;
      hd_valid   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Walk steps

  // boundary step registers
  logic [1:0]         bf_pos;
  logic               bf_sel2;
  logic signed [8:0]  bf_r;
  logic [10:0]        bf_y;
  /* verilator lint_off UNUSEDSIGNAL */
  wcand_t             fc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]         f1t;
  logic [5:0]         f1q;

  // continuation registers
  logic [5:0]         cs;
  logic [8:0]         crem1;
  logic [9:0]         crem2;
  logic [2:0]         csid;
  logic [6:0]         cmaxend;
  logic [2:0]         cmaxeng;
  logic [2:0]         nsplit;

  // last work given to the current engine
  logic [3:0]         lg_ri;
  logic [1:0]         lg_pos;
  logic [5:0]         lg_seed_end;
  logic [9:0]         lg_tests;
  logic               lg_split;
  logic [2:0]         lg_sid;
  logic               lg_cut;
  logic [4:0]         lg_cut_tests;

  // A step
  logic [3:0]         act, over, take;
  logic               has_f;
  logic [1:0]         f;
  logic signed [13:0] rr  [4];
  logic signed [13:0] rr2 [4];
  logic [1:0]         take_first, take_last;
  logic               take_any;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [11:0] qm1;
      qm1     = (j == 0) ? 12'd0 : cr[j > 0 ? j - 1 : 0].q;
      act[j]  = cr_valid && cr[j].work && 3'(j) >= kpos;
      over[j] = act[j] && $signed({2'b00, cr[j].q}) > hr;
      rr[j]   = hr - $signed({2'b00, qm1}) - $signed(14'(cr[j].n));
      rr2[j]  = rr[j] - $signed(14'(cr[j].tests1));
    end
    has_f = |over;
    f     = over[0] ? 2'd0 : over[1] ? 2'd1 : over[2] ? 2'd2 : 2'd3;
    for (int j = 0; j < 4; j++) take[j] = act[j] && (!has_f || 2'(j) < f);
    take_any   = |take;
    take_first = take[0] ? 2'd0 : take[1] ? 2'd1 : take[2] ? 2'd2 : 2'd3;
    take_last  = take[3] ? 2'd3 : take[2] ? 2'd2 : take[1] ? 2'd1 : 2'd0;
  end

  logic a_sel2;
  assign a_sel2 = rr2[f] >= 14'sd0;

  // B step
  logic [6:0]         b_t;
  logic [5:0]         b_q;
  logic [9:0]         b_taken;
  logic [5:0]         b_seeds;
  logic [4:0]         b_partial;
  logic               b_piece;
  logic [6:0]         b_end;
  logic signed [11:0] b_rc;
  logic               b_fits;
  logic [3:0]         b_rest, b_over;
  logic               b_has_g;
  logic [1:0]         b_g;
  logic [3:0]         b_whole;
  logic               b_whole_any;
  logic [1:0]         b_whole_last;
  logic [5:0]         fc_stotal;
  logic signed [13:0] g_r  [4];
  logic signed [13:0] g_r2 [4];
  logic [3:0]         g_sel2;
  logic [11:0]        g_addr [4];

  assign fc_stotal = 6'(fc.s1) + fc.s2;

  always_comb begin
    b_t       = roma_q[6:0];
    b_q       = roma_q[12:7];
    b_taken   = bf_sel2 ? 10'(fc.tests1) + 10'(b_t) : 10'(b_t);
    b_seeds   = bf_sel2 ? 6'(fc.s1) + b_q : b_q;
    b_partial = (eng == 4'd7 && bf_r > 9'sd0) ? 5'(bf_r - $signed({1'b0, b_taken[7:0]})) : 5'd0;
    b_piece   = b_seeds != 6'd0 || b_partial != 5'd0;
    b_end     = 7'(7'd104 - 7'(bf_r) + 7'(b_taken) + 7'(b_partial));
    b_rc      = $signed({1'b0, bf_y}) - $signed({5'b0, b_t});
    b_fits    = b_rc <= 12'sd104;
    for (int j = 0; j < 4; j++) begin
      logic signed [14:0] mj;
      mj        = $signed({4'b0, bf_y}) + $signed({3'b0, cr[j].q}) - $signed({3'b0, cr[bf_pos].q})
                  - 15'sd104;
      b_rest[j] = cr[j].work && 2'(j) > bf_pos;
      b_over[j] = b_rest[j] && $signed({8'b0, b_t}) < mj;
    end
    b_has_g = |b_over;
    b_g     = b_over[0] ? 2'd0 : b_over[1] ? 2'd1 : b_over[2] ? 2'd2 : 2'd3;
    for (int j = 0; j < 4; j++) b_whole[j] = b_rest[j] && (!b_has_g || 2'(j) < b_g);
    b_whole_any  = |b_whole;
    b_whole_last = b_whole[3] ? 2'd3 : b_whole[2] ? 2'd2 : b_whole[1] ? 2'd1 : 2'd0;

    // Budget of the next boundary candidate g on the new engine, so that B goes on to it directly
    for (int j = 0; j < 4; j++) begin
      logic [11:0] qm1;
      logic signed [13:0] kj;
      qm1        = (j == 0) ? 12'd0 : cr[j > 0 ? j - 1 : 0].q;
      kj         = 14'sd104 - $signed({3'b0, bf_y}) + $signed({2'b0, cr[bf_pos].q})
                   - $signed({2'b0, qm1}) - $signed(14'(cr[j].n));
      g_r[j]     = kj + $signed({7'b0, b_t});
      g_r2[j]    = g_r[j] - $signed(14'(cr[j].tests1));
      g_sel2[j]  = g_r2[j] >= 14'sd0;
      g_addr[j]  = g_sel2[j] ? {row(cr[j].t2), g_r2[j][6:0]}
                             : {row(cr[j].t1), g_r[j] < 14'sd0 ? 7'd0 : g_r[j][6:0]};
    end
  end

  logic b_chain;
  assign b_chain = mode == W_B && eng < 4'd7 && b_fits && b_has_g;

  // C step: one piece of a continued candidate on a fresh engine. Port B holds the outer seeds that
  // fit beside the remaining type 01 tests, read one step ahead, so a change of seed type in the
  // piece costs no extra step.
  logic [6:0]         c_room;
  logic               c_g1, c_cross;
  logic [9:0]         c_taken;
  logic [5:0]         c_seeds;
  logic [8:0]         c_rem1;
  logic [9:0]         c_rem2;
  logic [4:0]         c_partial;
  logic [6:0]         c_end;
  logic [10:0]        c_rc;
  logic [6:0]         c_maxend;
  logic [2:0]         c_maxeng;

  // Sums of the inner loads and the remaining tests, kept in registers so that a fit table
  // output goes through one adder only
  logic [10:0] c_nr1, c_nr2, c_nr12;
  logic [10:0] c_nr1_n, c_nr2_n;

  always_comb begin
    logic [6:0] t;
    t       = romb_q[6:0];
    c_room  = 7'(7'd104 - 7'(fc.n));
    c_g1    = crem1 != 9'd0;
    c_cross = c_g1 && crem1 <= 9'(c_room);
    if (c_cross) begin
      c_taken = 10'(crem1) + 10'(t);
      c_seeds = 6'(fc.s1) - cs + romb_q[12:7];
      c_rem1  = '0;
      c_rem2  = crem2 - 10'(t);
      c_end   = 7'(c_nr1) + t;
      c_rc    = c_nr2 - 11'(t);
      c_nr1_n = 11'(fc.n);
      c_nr2_n = c_nr2 - 11'(t);
    end else if (c_g1) begin
      c_taken = 10'(f1t);
      c_seeds = f1q;
      c_rem1  = crem1 - 9'(f1t);
      c_rem2  = crem2;
      c_end   = 7'(fc.n) + f1t;
      c_rc    = c_nr12 - 11'(f1t);
      c_nr1_n = c_nr1 - 11'(f1t);
      c_nr2_n = c_nr2;
    end else begin
      c_taken = 10'(t);
      c_seeds = romb_q[12:7];
      c_rem1  = '0;
      c_rem2  = crem2 - 10'(t);
      c_end   = 7'(fc.n) + t;
      c_rc    = c_nr2 - 11'(t);
      c_nr1_n = 11'(fc.n);
      c_nr2_n = c_nr2 - 11'(t);
    end
    // On engine 7 the cut seed fills the engine
    c_partial = (eng == 4'd7) ? 5'(c_room - 7'(c_taken)) : 5'd0;
    if (eng == 4'd7) c_end = 7'd104;
    c_maxend  = (c_end > cmaxend) ? c_end : cmaxend;
    c_maxeng  = (c_end > cmaxend) ? eng[2:0] : cmaxeng;
  end

  // Port addresses
  always_comb begin
    roma_addr = a_sel2 ? {row(cr[f].t2), rr2[f][6:0]}
                       : {row(cr[f].t1), rr[f] < 14'sd0 ? 7'd0 : rr[f][6:0]};
    if (mode == W_B) roma_addr = g_addr[b_g];
    case (mode)
      W_A:     romb_addr = {row(cr[f].t1), 7'(7'd104 - 7'(cr[f].n))};
      W_B:     romb_addr = b_fits ? {row(cr[b_g].t1), 7'(7'd104 - 7'(cr[b_g].n))}
                          : {row(fc.t2), bf_sel2 ? c_room : 7'(c_room - (fc.tests1[6:0] - b_t))};
      default: romb_addr = {row(fc.t2), (c_g1 && !c_cross) ? 7'(c_room - 7'(c_rem1)) : c_room};
    endcase
  end

  // Step actions: give work to the current engine, close it and give work to the next one
  typedef struct packed {
    logic       en;
    logic [1:0] first_pos;
    logic [5:0] first_seed;
    logic [9:0] first_tests;
    logic       first_split;
    logic [2:0] first_sid;
    logic [1:0] last_pos;
    logic [5:0] last_seed_end;
    logic [9:0] last_tests;
    logic       last_split;
    logic [2:0] last_sid;
    logic       cut;
    logic [4:0] cut_tests;
  } give_t;

  give_t       g1;
  /* verilator lint_off UNUSEDSIGNAL */
  give_t       g2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        do_close, do_advance, do_done;
  logic        step_pop;
  mode_t       mode_n;
  logic [2:0]  kpos_n;
  logic signed [13:0] hr_n;
  logic        split_new;
  logic        sw_en;
  // Split bookkeeping operands, settled one cycle later off the fit table path
  logic        sw_cmp_end;           // also compare the piece end with the largest end so far
  logic [10:0] sw_rc;                // charge of the remainder on the next engine
  logic [6:0]  sw_end, sw_maxend;
  logic [2:0]  sw_maxeng;
  logic        cut_n, cut_part_n;
  logic [5:0]  proc_add;

  function automatic give_t piece(input logic [1:0] pos, input logic [5:0] seed_from,
                                  input logic [5:0] seed_end, input logic [9:0] tests,
                                  input logic split, input logic [2:0] sid,
                                  input logic cut_here, input logic [4:0] cut_tests);
    give_t g;
    g.en            = 1'b1;
    g.first_pos     = pos;
    g.first_seed    = seed_from;
    g.first_tests   = tests;
    g.first_split   = split;
    g.first_sid     = sid;
    g.last_pos      = pos;
    g.last_seed_end = seed_end;
    g.last_tests    = tests;
    g.last_split    = split;
    g.last_sid      = sid;
    g.cut           = cut_here;
    g.cut_tests     = cut_tests;
    return g;
  endfunction

  always_comb begin
    g1          = '0;
    g2          = '0;
    do_close    = 1'b0;
    do_advance  = 1'b0;
    do_done     = 1'b0;
    step_pop    = 1'b0;
    mode_n      = mode;
    kpos_n      = kpos;
    hr_n        = hr;
    split_new   = 1'b0;
    sw_en       = 1'b0;
    sw_cmp_end  = 1'b0;
    sw_rc       = '0;
    sw_end      = '0;
    sw_maxend   = '0;
    sw_maxeng   = '0;
    cut_n       = 1'b0;
    cut_part_n  = 1'b0;
    proc_add    = '0;

    case (mode)
      W_A: begin
        if (!cr_valid) begin
          if (!look_valid && !hd_valid) begin
            do_close = 1'b1;
            do_done  = 1'b1;
          end
        end else begin
          if (take_any) begin
            g1               = piece(take_first, 6'd0, 6'd0, cr[take_first].tests, 1'b0, 3'd0,
                                     1'b0, 5'd0);
            g1.last_pos      = take_last;
            g1.last_seed_end = 6'(cr[take_last].s1) + cr[take_last].s2;
            g1.last_tests    = cr[take_last].tests;
            proc_add         = 6'(take[0]) + 6'(take[1]) + 6'(take[2]) + 6'(take[3]);
          end
          if (has_f) begin
            mode_n = W_B;
          end else begin
            step_pop = 1'b1;
            kpos_n   = '0;
            hr_n     = hr - $signed({2'b00, cr[3].q});
          end
        end
      end

      W_B: begin
        if (b_piece) begin
          g1 = piece(bf_pos, 6'd0, b_seeds + 6'(b_partial != 5'd0), b_taken + 10'(b_partial),
                     eng != 4'd7, nsplit, eng == 4'd7, b_partial);
        end
        do_close = 1'b1;
        if (eng == 4'd7) begin
          do_done    = 1'b1;
          cut_n      = 1'b1;
          cut_part_n = b_piece;
          proc_add   = 6'(b_piece);
        end else begin
          do_advance = 1'b1;
          proc_add   = 6'd1 + 6'(b_whole[0]) + 6'(b_whole[1]) + 6'(b_whole[2]) + 6'(b_whole[3]);
          split_new  = b_piece || !b_fits;
          if (b_fits) begin
            g2 = piece(bf_pos, b_seeds, fc_stotal, 10'(fc.tests - b_taken), b_piece, nsplit,
                       1'b0, 5'd0);
            if (b_whole_any) begin
              g2.last_pos      = b_whole_last;
              g2.last_seed_end = 6'(cr[b_whole_last].s1) + cr[b_whole_last].s2;
              g2.last_tests    = cr[b_whole_last].tests;
              g2.last_split    = 1'b0;
            end
            if (b_piece) begin
              sw_en  = 1'b1;
              sw_rc     = 11'(b_rc);
              sw_maxend = b_end;
              sw_maxeng = eng[2:0];
            end
            if (b_has_g) begin
              mode_n = W_B;
              kpos_n = 3'(b_g);
              hr_n   = FULL - 14'(b_rc) + $signed({2'b00, cr[bf_pos].q});
            end else begin
              mode_n   = W_A;
              step_pop = 1'b1;
              kpos_n   = '0;
              hr_n     = FULL - 14'(b_rc) + $signed({2'b00, cr[bf_pos].q})
                         - $signed({2'b00, cr[3].q});
            end
          end else begin
            mode_n = W_C;
          end
        end
      end

      W_C: begin
        begin
          g1 = piece(bf_pos, cs, cs + c_seeds + 6'(c_partial != 5'd0), c_taken + 10'(c_partial),
                     1'b1, csid, eng == 4'd7, c_partial);
          do_close = 1'b1;
          if (eng == 4'd7) begin
            do_done    = 1'b1;
            cut_n      = 1'b1;
            cut_part_n = 1'b1;
            sw_en      = 1'b1;
            sw_rc      = '0;
            sw_cmp_end = 1'b1;
            sw_end     = c_end;
            sw_maxend  = cmaxend;
            sw_maxeng  = cmaxeng;
          end else begin
            do_advance = 1'b1;
            if (c_rc <= 11'd104) begin
              g2 = piece(bf_pos, cs + c_seeds, fc_stotal, 10'(c_rem1) + c_rem2, 1'b1, csid,
                         1'b0, 5'd0);
              sw_en  = 1'b1;
              sw_rc      = c_rc;
              sw_cmp_end = 1'b1;
              sw_end     = c_end;
              sw_maxend  = cmaxend;
              sw_maxeng  = cmaxeng;
              // The round goes on in an A step, also after its last position, which keeps the
              // fit table output off the path that loads the next round
              mode_n = W_A;
              kpos_n = 3'(bf_pos) + 3'd1;
              hr_n   = FULL - 14'(c_rc) + $signed({2'b00, cr[bf_pos].q});
            end else begin
              mode_n = W_C;
            end
          end
        end
      end

      default: ;
    endcase
  end

  assign pop = step_pop;

  // Last-finishing engine of a completed split candidate: the largest end, and the next engine if
  // the remainder placed there ends later still
  logic        sw_q, sw_cmp_q;
  logic [2:0]  sw_sid_q, sw_maxeng_q, sw_eng_q;
  logic [10:0] sw_rc_q;
  logic [6:0]  sw_end_q, sw_maxend_q;

  always_ff @(posedge clk) begin
    logic [6:0] maxend;
    logic [2:0] maxeng;
    maxend = sw_maxend_q;
    maxeng = sw_maxeng_q;
    if (sw_cmp_q && sw_end_q > sw_maxend_q) begin
      maxend = sw_end_q;
      maxeng = sw_eng_q;
    end
    split_we  <= sw_q && !rst;
    split_sid <= sw_sid_q;
    split_eng <= (sw_rc_q > 11'(maxend)) ? sw_eng_q + 3'd1 : maxeng;
  end

  // Apply the step
  always_ff @(posedge clk) begin
    sw_q <= 1'b0;

    if (start) begin
      mode      <= W_A;
      eng       <= '0;
      hr        <= FULL;
      kpos      <= '0;
      cr_valid  <= take_dc;
      cr        <= dc;
      cr_ri     <= '0;
      nsplit    <= '0;
      desc      <= '0;
      closed    <= '0;
      lg_ri     <= '0;
      lg_pos    <= '0;
      cut       <= 1'b0;
      cut_part  <= 1'b0;
      cut_order <= '0;
      processed <= '0;
    end else if (mode != W_IDLE) begin
      mode      <= mode_n;
      kpos      <= kpos_n;
      hr        <= hr_n;
      processed <= processed + proc_add;

      // Current round
      if (load_cr) begin
        cr       <= take_hd ? hd : dc;
        cr_ri    <= take_hd ? hd_ri : f_ri;
        cr_valid <= 1'b1;
      end else if (step_pop) begin
        cr_valid <= 1'b0;
      end

      // Boundary found in an A step
      if (b_chain) begin
        bf_pos  <= b_g;
        bf_sel2 <= g_sel2[b_g];
        bf_r    <= 9'(g_r[b_g]);
        bf_y    <= 11'(cr[b_g].n) + 11'(cr[b_g].tests) - (g_sel2[b_g] ? 11'(cr[b_g].tests1) : 11'd0);
        fc      <= cr[b_g];
      end
      if (mode == W_A && cr_valid && has_f) begin
        bf_pos  <= f;
        bf_sel2 <= a_sel2;
        bf_r    <= 9'(rr[f]);
        bf_y    <= 11'(cr[f].n) + 11'(cr[f].tests) - (a_sel2 ? 11'(cr[f].tests1) : 11'd0);
        fc      <= cr[f];
      end

      // Enter or stay in a continuation
      if (mode == W_B) begin
        f1t     <= romb_q[6:0];
        f1q     <= romb_q[12:7];
        cs      <= b_seeds;
        crem1   <= bf_sel2 ? 9'd0 : fc.tests1 - 9'(b_t);
        c_nr1   <= 11'(fc.n) + (bf_sel2 ? 11'd0 : 11'(fc.tests1) - 11'(b_t));
        c_nr2   <= 11'(fc.n) + 11'(fc.tests) - 11'(fc.tests1) - (bf_sel2 ? 11'(b_t) : 11'd0);
        c_nr12  <= 11'(b_rc);
        crem2   <= bf_sel2 ? 10'(fc.tests - 10'(fc.tests1) - 10'(b_t))
                           : 10'(fc.tests - 10'(fc.tests1));
        csid    <= nsplit;
        cmaxend <= b_piece ? b_end : 7'd0;
        cmaxeng <= eng[2:0];
      end
      if (mode == W_C) begin
        cs      <= cs + c_seeds;
        crem1   <= c_rem1;
        crem2   <= c_rem2;
        c_nr1   <= c_nr1_n;
        c_nr2   <= c_nr2_n;
        c_nr12  <= c_rc;
        cmaxend <= c_maxend;
        cmaxeng <= c_maxeng;
      end
      if (split_new) nsplit <= nsplit + 3'd1;

      // Work of the current engine
      if (g1.en) begin
        lg_ri        <= cr_ri;
        lg_pos       <= g1.last_pos;
        lg_seed_end  <= g1.last_seed_end;
        lg_tests     <= g1.last_tests;
        lg_split     <= g1.last_split;
        lg_sid       <= g1.last_sid;
        lg_cut       <= g1.cut;
        lg_cut_tests <= g1.cut_tests;
      end

      // Close the current engine
      if (do_close && eng < 4'd8) closed[eng[2:0]] <= 1'b1;

      // Move to the next engine
      if (do_advance) begin
        eng <= eng + 4'd1;
        if (g2.en) begin
          lg_ri        <= cr_ri;
          lg_pos       <= g2.last_pos;
          lg_seed_end  <= g2.last_seed_end;
          lg_tests     <= g2.last_tests;
          lg_split     <= g2.last_split;
          lg_sid       <= g2.last_sid;
          lg_cut       <= 1'b0;
          lg_cut_tests <= '0;
        end
      end

      // Update every engine's entry: the current engine takes its first and last work, the next
      // one its first work. Each entry is written whole, because Icarus takes no member write
      // after a variable index.
      for (int e = 0; e < 8; e++) begin
        desc_t entry;
        entry = desc[e];
        if (g1.en && eng[2:0] == 3'(e) && !entry.valid) begin
          entry.valid       = 1'b1;
          entry.first_ri    = cr_ri;
          entry.first_pos   = g1.first_pos;
          entry.first_seed  = g1.first_seed;
          entry.first_tests = g1.first_tests;
          entry.first_split = g1.first_split;
          entry.first_sid   = g1.first_sid;
        end
        if (do_close && eng < 4'd8 && eng[2:0] == 3'(e)) begin
          if (g1.en) begin
            entry.last_ri       = cr_ri;
            entry.last_pos      = g1.last_pos;
            entry.last_seed_end = g1.last_seed_end;
            entry.last_tests    = g1.last_tests;
            entry.last_split    = g1.last_split;
            entry.last_sid      = g1.last_sid;
            entry.cut           = g1.cut;
            entry.cut_tests     = g1.cut_tests;
          end else begin
            entry.last_ri       = lg_ri;
            entry.last_pos      = lg_pos;
            entry.last_seed_end = lg_seed_end;
            entry.last_tests    = lg_tests;
            entry.last_split    = lg_split;
            entry.last_sid      = lg_sid;
            entry.cut           = lg_cut;
            entry.cut_tests     = lg_cut_tests;
          end
        end
        if (do_advance && g2.en && 3'(eng + 4'd1) == 3'(e)) begin
          entry.valid       = 1'b1;
          entry.first_ri    = cr_ri;
          entry.first_pos   = g2.first_pos;
          entry.first_seed  = g2.first_seed;
          entry.first_tests = g2.first_tests;
          entry.first_split = g2.first_split;
          entry.first_sid   = g2.first_sid;
        end
        desc[e] <= entry;
      end

      // Split candidate complete
      sw_q <= sw_en;
      if (sw_en) begin
        sw_sid_q    <= (mode == W_B) ? nsplit : csid;
        sw_cmp_q    <= sw_cmp_end;
        sw_rc_q     <= sw_rc;
        sw_end_q    <= sw_end;
        sw_maxend_q <= sw_maxend;
        sw_maxeng_q <= sw_maxeng;
        sw_eng_q    <= eng[2:0];
      end

      if (cut_n) begin
        cut       <= 1'b1;
        cut_part  <= cut_part_n;
        cut_order <= fc.order;
      end

      if (do_done) begin
        mode     <= W_IDLE;
        closed   <= '1;
        cr_valid <= 1'b0;
      end
    end

    if (rst) begin
      mode     <= W_IDLE;
      cr_valid <= 1'b0;
      closed   <= '0;
      desc     <= '0;
      sw_q     <= 1'b0;
    end
  end

  assign busy = mode != W_IDLE;

  assign fill_eng   = eng[2:0];
  assign fill_valid = busy && eng < 4'd8;
  assign fill_ri    = lg_ri;
  assign fill_pos   = lg_pos;

endmodule
