// Merge of split candidates and fit issue

module dispatch_merge
  import ff_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int D_ENGINE = 10
)(
  input  logic                  clk,
  input  logic                  rst,

  // free-running processing cycle count
  input  logic [7:0]            now,

  // close of an accepted event
  input  logic                  start,
  input  logic                  parity,
  input  logic [7:0]            base_time,       // processing cycle of the slot reference E
  input  logic [1:0]            tag,
  input  logic [7:0]            event_num,

  // between the last result of one event and the first of the next
  input  logic                  clear_best,

  // truncated candidate of each event
  input  logic [1:0]            cut_valid,
  input  logic [1:0][5:0]       cut_order,

  // parts handed to the engines, of which only the parity and split identity are kept
  input  logic [7:0]            prec_push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  prec_t                 prec_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // last-finishing engine of each split candidate, for the walking event
  input  logic                  split_we,
  input  logic                  split_par,
  input  logic [2:0]            split_sid,
  input  logic [2:0]            split_eng,

  input  logic [7:0]            result_valid,
  input  scan_res_t [7:0]       result,

  // stub store, copy 0 read for layers 0 to 2 and copy 1 for layers 3 to 5
  output logic [1:0][8:0]       store_raddr,
  input  logic [1:0][3:0][50:0] store_rdata,

  output logic [3:0]            fit_valid,
  output tcand_t                fit_cand,

  // per event, final from cycle 205, at most 60 so it needs no saturation
  output logic [1:0][5:0]       not_fitted,
  output logic [3:0]            survivor_add,    // survivors found this cycle
  output logic [5:0]            not_fitted_add,
  output logic                  error_pulse
);

  // A result is ready at the merge this many cycles after it arrives
  localparam int READY_LAG = D_SCAN + 1 - D_ENGINE;

  // The three store reads of a survivor fill the cycles between its arrival and its ready cycle,
  // which is what lets a survivor be taken in the cycle it arrives
  if (READY_LAG != 3) begin : g_lag
    $error("dispatch_merge: the store read schedule needs results three cycles before ready");
  end

  // Result as kept in the ring of its engine
  typedef struct packed {
    logic [5:0]      order;
    logic [1:0]      sector;
    logic [3:0]      index;
    logic [1:0]      cls;
    logic            capped;
    logic [5:0]      mask;
    logic [5:0][6:0] stub_index;
  } kept_t;                         // 63 bits

  // A part's result by engine and position in the engine's part record FIFO
  typedef struct packed {
    logic [2:0] eng;
    logic [4:0] pos;
  } part_ref_t;

  // Part record as kept, with split identity 7 for a whole candidate
  typedef struct packed {
    logic       parity;
    logic [2:0] sid;
  } part_tag_t;

  localparam logic [2:0] WHOLE = 3'd7;

  // Event state per parity
  logic [1:0]      ev_active;
  logic [1:0][7:0] ev_base;
  logic [1:0][1:0] ev_tag;
  logic [1:0][1:0] ev_grid;          // fit engine of grid slot 0, (27 v) mod 4
  logic [1:0][5:0] ev_issued;
  logic [1:0][5:0] ev_surv;
  logic [1:0][7:0]      ev_first;    // the event has a survivor in the engine FIFO
  logic [1:0][7:0][4:0] ev_start;    // FIFO position of its first one

  // Split table: last-finishing engine per parity (one-hot), best part so far for the arriving
  // event
  logic [1:0][6:0][7:0] sp_final;
  logic [6:0]           sp_valid;
  logic [6:0][1:0]      sp_cls;
  part_ref_t [6:0]      sp_ref;
  logic [6:0][1:0][6:0] sp_first;    // stub indices of layers 0 and 3

  // ---------------------------------------------------------------------------------------------
  // Part records and results, one FIFO of each per engine at the same positions. A result stays
  // in its ring until 32 more results of its engine have arrived, which is after the issue
  // window of its event, so survivors refer to their winning part by its position.

  logic [7:0][4:0]      prec_wp, prec_rp;
  part_tag_t [7:0]      rec;
  kept_t [7:0]          own;
  kept_t [7:0][1:0]     ring_data;
  logic [3:0]           ring_pos;

  // Keep each ring as two halves of 16 so that the engine and the half are selected together
  for (genvar e = 0; e < 8; e++) begin : g_prec
    part_tag_t mem [32];
    kept_t     ring_low [16];
    kept_t     ring_high [16];

    always_ff @(posedge clk) begin
      if (prec_push[e])
        mem[prec_wp[e]] <= {prec_data.addr[7], prec_data.split ? prec_data.sid : WHOLE};
      if (result_valid[e] && !prec_rp[e][4]) ring_low[prec_rp[e][3:0]] <= own[e];
      if (result_valid[e] && prec_rp[e][4]) ring_high[prec_rp[e][3:0]] <= own[e];
    end

    assign rec[e]          = mem[prec_rp[e]];
    assign own[e]          = {result[e].order, result[e].sector, result[e].index, result[e].cls,
                              result[e].capped, result[e].mask, result[e].stub_index};
    assign ring_data[e][0] = ring_low[ring_pos];
    assign ring_data[e][1] = ring_high[ring_pos];
  end

  // ---------------------------------------------------------------------------------------------
  // Arrivals of this cycle. Parts of a split candidate keep the best part so far: the highest
  // class, and the lowest engine among equals. When the last-finishing part arrives, all have.
  // Split candidate t lies on engine t and above, because every split before it closed an
  // engine, so engine e looks only at the table entries up to e.

  logic                 par;
  logic [7:0]           split, arrive_final, surv;
  logic [7:0][2:0]      sid;
  part_ref_t [7:0]      win_ref;
  logic [7:0]           sp_arr, gwin, beat;
  logic [6:0][7:0]      beat_sel;    // engine whose part beats the table entry
  logic [6:0]           beaten;
  logic [6:0][1:0]      beat_cls;
  part_ref_t [6:0]      beat_ref;
  logic [6:0][1:0][6:0] beat_first;
  logic [6:0]           arrived, new_valid;
  part_ref_t [6:0]      new_ref;
  logic [6:0][1:0][6:0] new_first;
  logic [6:0][7:0]      final_row;

  always_comb begin
    par = 1'b0;
    for (int e = 0; e < 8; e++) if (result_valid[e]) par = rec[e].parity;

    for (int e = 0; e < 8; e++) begin
      sid[e]    = rec[e].sid;
      split[e]  = rec[e].sid != WHOLE;
      sp_arr[e] = result_valid[e] && split[e] && result[e].cls != CLASS_NONE;
    end

    // Compare the parts of one candidate that arrive together, then the best so far
    for (int e = 0; e < 8; e++) begin
      logic       old_valid;
      logic [1:0] old_cls;
      logic [2:0] old_eng;
      gwin[e] = sp_arr[e];
      for (int g = 0; g < 8; g++)
        if (g != e && sp_arr[g] && sid[g] == sid[e]
            && (result[g].cls > result[e].cls || (result[g].cls == result[e].cls && g < e)))
          gwin[e] = 1'b0;
      old_valid = 1'b0;
      old_cls   = '0;
      old_eng   = '0;
      for (int t = 0; t < 7; t++)
        if (t <= e && sid[e] == 3'(t)) begin
          old_valid = sp_valid[t];
          old_cls   = sp_cls[t];
          old_eng   = sp_ref[t].eng;
        end
      beat[e] = gwin[e] && (!old_valid || result[e].cls > old_cls
                            || (result[e].cls == old_cls && 3'(e) < old_eng));
    end

    // Merge each candidate's winner of this cycle into its entry, at most one per candidate. An
    // entry is valid after this cycle if it was or if a part of its candidate arrives, which keeps
    // the compares off the path to the survivor flags.
    for (int t = 0; t < 7; t++) begin
      arrived[t] = 1'b0;
      for (int e = t; e < 8; e++) arrived[t] |= sp_arr[e] && sid[e] == 3'(t);
      beat_sel[t]   = '0;
      beat_cls[t]   = '0;
      beat_ref[t]   = '0;
      beat_first[t] = '0;
      for (int e = t; e < 8; e++)
        if (beat[e] && sid[e] == 3'(t)) begin
          beat_sel[t]   |= 8'd1 << e;
          beat_cls[t]   |= result[e].cls;
          beat_ref[t]   |= {3'(e), prec_rp[e]};
          beat_first[t] |= {result[e].stub_index[3], result[e].stub_index[0]};
        end
      beaten[t]    = beat_sel[t] != 8'd0;
      new_valid[t] = arrived[t] || sp_valid[t];
      new_ref[t]   = beaten[t] ? beat_ref[t] : sp_ref[t];
      new_first[t] = beaten[t] ? beat_first[t] : sp_first[t];
    end

    // Copy a row or field out before selecting in it again, because Icarus 13 rejects a further
    // select after a variable index
    final_row = sp_final[par];
    for (int e = 0; e < 8; e++) begin
      logic      final_hit, found;
      part_ref_t found_ref;
      final_hit = 1'b0;
      found     = 1'b0;
      found_ref = '0;
      for (int t = 0; t < 7; t++)
        if (t <= e && sid[e] == 3'(t)) begin
          final_hit = 1'(final_row[t] >> e);
          found     = new_valid[t];
          found_ref = new_ref[t];
        end
      arrive_final[e] = result_valid[e] && (!split[e] || final_hit);
      if (split[e]) begin
        surv[e]    = arrive_final[e] && found;
        win_ref[e] = found_ref;
      end else begin
        surv[e]    = arrive_final[e] && result[e].cls != CLASS_NONE;
        win_ref[e] = {3'(e), prec_rp[e]};
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Survivors wait in a FIFO per engine. A group FIFO per parity keeps, for every cycle with
  // survivors, which engines got one, so they leave by arrival cycle and then in engine order.
  // Both are written in the arrival cycle, and a survivor taken in that cycle is popped at once.

  logic [7:0][4:0]  fin_wp, fin_rp;
  part_ref_t [7:0]  fin_head;

  for (genvar e = 0; e < 8; e++) begin : g_fin
    part_ref_t mem [32];

    always_ff @(posedge clk)
      if (surv[e]) mem[fin_wp[e]] <= win_ref[e];

    assign fin_head[e] = mem[fin_rp[e]];
  end

  logic [1:0][5:0] grp_wp, grp_rp;
  logic [1:0][7:0] grp_head;

  for (genvar p = 0; p < 2; p++) begin : g_grp
    logic [7:0] mem [64];

    always_ff @(posedge clk)
      if (surv != 8'd0 && par == p[0]) mem[grp_wp[p]] <= surv;

    assign grp_head[p] = mem[grp_rp[p]];
  end

  // Issue window of the event whose grid slot would be three cycles from now, worked out one
  // cycle ahead. Issues go out only on the event's grid of one slot every FIT_SPACING cycles.
  logic       ip;                    // issuing parity
  logic       in_window;
  logic [1:0] grid_fit;              // fit engine of the grid slot

  always_ff @(posedge clk) begin
    logic [7:0] rel0, rel1;
    logic [3:0] rel;
    logic       win0, win1;
    rel0      = now + 8'd4 - ev_base[0];
    rel1      = now + 8'd4 - ev_base[1];
    win0      = ev_active[0] && rel0 >= 8'(T_FIT_WINDOW) && rel0 <= 8'(T_FIT_LAST);
    win1      = ev_active[1] && rel1 >= 8'(T_FIT_WINDOW) && rel1 <= 8'(T_FIT_LAST);
    rel       = 4'(win0 ? rel0 - 8'(T_FIT_WINDOW) : rel1 - 8'(T_FIT_WINDOW));
    ip        <= !win0;
    in_window <= (win0 || win1) && rel[1:0] == 2'd0;
    grid_fit  <= (win0 ? ev_grid[0] : ev_grid[1]) + rel[3:2];
    if (rst) in_window <= 1'b0;
  end

  // Take the first survivor of the oldest group. Every survivor that has arrived by now is ready
  // at the slot, so only arrival order counts. With no group waiting, a survivor of this
  // cycle's arrivals is taken.
  logic       gmask_valid;
  logic [7:0] gmask;
  logic [7:0] cur_mask, arrive_issue, first, take_mask;
  logic       cur_valid;
  logic [2:0] cur_eng, arrive_eng, take_eng;
  logic       take;
  part_ref_t  pick;

  always_comb begin
    cur_valid = gmask_valid || grp_wp[ip] != grp_rp[ip];
    cur_mask  = gmask_valid ? gmask : grp_head[ip];
    cur_eng   = '0;
    for (int e = 7; e >= 0; e--) if (cur_mask[e]) cur_eng = 3'(e);

    arrive_issue = (par == ip) ? surv : 8'd0;
    arrive_eng   = '0;
    for (int e = 7; e >= 0; e--) if (arrive_issue[e]) arrive_eng = 3'(e);
    first = arrive_issue & ~(arrive_issue - 8'd1);

    take      = in_window && (cur_valid || arrive_issue != 8'd0);
    take_mask = cur_valid ? cur_mask : arrive_issue;
    take_eng  = cur_valid ? cur_eng : arrive_eng;
    pick      = cur_valid ? fin_head[cur_eng] : win_ref[arrive_eng];
  end

  // Stub indices of layers 0 and 3 for the first read. A survivor taken on arrival may have a
  // winner that is not in its ring yet, so they come by AND-OR from the arriving result or the
  // merged split entry, which also keeps the path from the results short.
  logic [1:0][6:0] first_index, arrive_index;
  logic [5:0][6:0] ring_index;
  kept_t           ring_out;

  always_comb begin
    arrive_index = '0;
    for (int g = 0; g < 8; g++)
      if (first[g] && !split[g])
        arrive_index |= {result[g].stub_index[3], result[g].stub_index[0]};
    for (int t = 0; t < 7; t++) begin
      logic hit;
      hit = 1'b0;
      for (int g = t; g < 8; g++) hit |= first[g] && sid[g] == 3'(t);
      if (hit) arrive_index |= new_first[t];
    end
    ring_index = ring_out.stub_index;
    for (int c = 0; c < 2; c++)
      first_index[c] = cur_valid ? ring_index[3 * c] : arrive_index[c];
  end

  // ---------------------------------------------------------------------------------------------
  // Store reads in the take cycle and the two after it, layers 0 and 3 first. The winner's
  // result is read from its ring in the take cycle for a waiting survivor and one cycle later
  // for every survivor, when a winner that has just arrived is there too.

  logic       read1, read2;          // second and third read of the survivor taken before
  part_ref_t  st_ref, ring_ref;
  logic [1:0] st_fit, st_tag;
  logic       st_par;
  kept_t      st;
  logic       st_truncated;

  // Address the ring from the FIFO head, not from the take choice, so that no path runs from
  // the arrivals through the ring
  assign ring_ref = read1 ? st_ref : fin_head[cur_eng];
  assign ring_pos = ring_ref.pos[3:0];

  // Select the ring output by AND-OR of a decoded select, which abc9 maps to fewer LUT4 than a
  // 16-way multiplexer
  always_comb begin
    logic [15:0] ring_hot;
    ring_hot = 16'd1 << {ring_ref.eng, ring_ref.pos[4]};
    ring_out = '0;
    for (int i = 0; i < 16; i++) begin
      kept_t [1:0] ring_pair;
      ring_pair = ring_data[i / 2];
      ring_out |= {$bits(kept_t){ring_hot[i]}} & ring_pair[i % 2];
    end
  end

  always_comb begin
    logic [5:0][6:0] held_index;
    held_index = st.stub_index;
    for (int c = 0; c < 2; c++) begin
      logic [8:0] address;
      address[8:7] = (read1 || read2) ? st_tag : ev_tag[ip];
      if (read1)      address[6:0] = ring_index[3 * c + 1];
      else if (read2) address[6:0] = held_index[3 * c + 2];
      else            address[6:0] = first_index[c];
      store_raddr[c] = address;
    end
  end

  // Select the survivor's link for the word of this cycle and clear the word for a layer that the
  // survivor does not have. The select is decoded for an AND-OR, which abc9 maps to fewer LUT4
  // than a multiplexer followed by a clear.
  logic [1:0][50:0] link_data, held1, held2;
  logic [1:0]       link;

  assign link = read1 ? ring_out.sector : st.sector;

  always_comb begin
    logic [5:0] ring_mask, held_mask;
    ring_mask = ring_out.mask;
    held_mask = st.mask;
    for (int c = 0; c < 2; c++) begin
      logic             present;
      logic [3:0]       link_hot;
      logic [3:0][50:0] words;
      if (read1)      present = ring_mask[3 * c];
      else if (read2) present = held_mask[3 * c + 1];
      else            present = held_mask[3 * c + 2];
      link_hot     = present ? 4'd1 << link : 4'd0;
      words        = store_rdata[c];
      link_data[c] = '0;
      for (int l = 0; l < 4; l++) link_data[c] |= {51{link_hot[l]}} & words[l];
    end
  end

  always_ff @(posedge clk) begin
    if (read1) begin
      st           <= ring_out;
      st_truncated <= cut_valid[st_par] && ring_out.order == cut_order[st_par];
      held1        <= link_data;
    end
    if (read2) held2 <= link_data;
  end

  // Output, in the cycle of the third read's data
  always_ff @(posedge clk) begin
    fit_valid <= '0;
    if (read2) fit_valid[st_fit] <= 1'b1;
    if (rst) fit_valid <= '0;
  end

  logic [5:0][50:0] stub_data;

  assign stub_data = {link_data[1], held2[1], held1[1], link_data[0], held2[0], held1[0]};

  always_comb begin
    gstub_t [5:0] stubs;
    logic   [5:0] mask;
    fit_cand.slot_tag  = st_tag;
    fit_cand.order     = st.order;
    fit_cand.sector    = st.sector;
    fit_cand.index     = st.index;
    fit_cand.cls       = st.cls;
    fit_cand.truncated = st_truncated;
    fit_cand.capped    = st.capped;
    fit_cand.mask      = st.mask;
    mask = st.mask;
    for (int k = 0; k < 6; k++) stubs[k] = {mask[k] ? 3'(k) : 3'd0, stub_data[k]};
    fit_cand.stub = stubs;
  end

  // ---------------------------------------------------------------------------------------------
  // State updates

  // Count the survivors one cycle after their arrival
  logic [3:0] arrive_count, n_surv;
  logic       n_par;

  always_comb begin
    arrive_count = '0;
    for (int e = 0; e < 8; e++) arrive_count = arrive_count + 4'(surv[e]);
  end

  always_ff @(posedge clk) begin
    n_surv <= arrive_count;
    n_par  <= par;
    if (rst) n_surv <= '0;
  end

  // Window end of each parity. It comes between the last take of the event (cycle 201) and
  // the first take of the next one (cycle 205), so that the FIFO flush never meets a take.
  logic [1:0] close_window;

  always_comb
    for (int p = 0; p < 2; p++)
      close_window[p] = ev_active[p] && 8'(now - ev_base[p]) == 8'(T_FIT_LAST);

  always_ff @(posedge clk) begin
    logic [6:0][7:0] finals;
    logic [7:0]      first_row;
    logic [7:0][4:0] start_row;
    error_pulse    <= 1'b0;
    survivor_add   <= n_surv;
    not_fitted_add <= '0;

    finals            = sp_final[split_par];
    finals[split_sid] = 8'd1 << split_eng;
    if (split_we) sp_final[split_par] <= finals;

    // The results of consecutive events never overlap, so one table of best parts serves both
    sp_valid <= clear_best ? beaten : sp_valid | beaten;
    for (int t = 0; t < 7; t++)
      if (beaten[t]) begin
        sp_cls[t]   <= beat_cls[t];
        sp_ref[t]   <= beat_ref[t];
        sp_first[t] <= beat_first[t];
      end

    // Part records
    for (int e = 0; e < 8; e++) begin
      if (prec_push[e]) prec_wp[e] <= prec_wp[e] + 5'd1;
      if (result_valid[e]) prec_rp[e] <= prec_rp[e] + 5'd1;
    end

    // Survivors into the FIFOs
    first_row = ev_first[par];
    start_row = ev_start[par];
    for (int e = 0; e < 8; e++)
      if (surv[e]) begin
        fin_wp[e] <= fin_wp[e] + 5'd1;
        if (!first_row[e]) begin
          first_row[e] = 1'b1;
          start_row[e] = fin_wp[e];
        end
      end
    ev_first[par] <= first_row;
    ev_start[par] <= start_row;
    if (surv != 8'd0) grp_wp[par] <= grp_wp[par] + 6'd1;
    if (n_surv != 4'd0) ev_surv[n_par] <= ev_surv[n_par] + 6'(n_surv);

    // Survivor out
    read1 <= take;
    read2 <= read1;
    if (take) begin
      st_ref            <= pick;
      st_par            <= ip;
      st_fit            <= grid_fit;
      st_tag            <= ev_tag[ip];
      ev_issued[ip]     <= ev_issued[ip] + 6'd1;
      gmask             <= take_mask & ~(8'd1 << take_eng);
      gmask_valid       <= (take_mask & ~(8'd1 << take_eng)) != 8'd0;
      fin_rp[take_eng]  <= fin_rp[take_eng] + 5'd1;
      if (!gmask_valid) grp_rp[ip] <= grp_rp[ip] + 6'd1;
    end

    // Window end: survivors left are not fitted. Each engine FIFO skips to the first survivor of
    // the next event, or to its end, since the results of the two events never interleave.
    for (int p = 0; p < 2; p++)
      if (close_window[p]) begin
        not_fitted[p]  <= ev_surv[p] - ev_issued[p];
        not_fitted_add <= ev_surv[p] - ev_issued[p];
        grp_rp[p]      <= grp_wp[p];
        first_row       = ev_first[1 - p];
        start_row       = ev_start[1 - p];
        for (int e = 0; e < 8; e++) fin_rp[e] <= first_row[e] ? start_row[e] : fin_wp[e];
        ev_first[p]    <= '0;
        ev_active[p] <= 1'b0;
        gmask_valid  <= 1'b0;
      end

    // Event start
    if (start) begin
      ev_active[parity]  <= 1'b1;
      ev_base[parity]    <= base_time;
      ev_tag[parity]     <= tag;
      ev_grid[parity]    <= 2'(event_num) + 2'(event_num << 1);
      ev_issued[parity]  <= '0;
      ev_surv[parity]    <= '0;
      not_fitted[parity] <= '0;
    end

    // Faults that the schedule rules out: a result without its part record, a full FIFO
    for (int e = 0; e < 8; e++) begin
      if (result_valid[e] && prec_wp[e] == prec_rp[e]) error_pulse <= 1'b1;
      if (surv[e] && fin_wp[e] + 5'd1 == fin_rp[e]) error_pulse <= 1'b1;
    end

    if (rst) begin
      prec_wp     <= '0;
      prec_rp     <= '0;
      fin_wp      <= '0;
      fin_rp      <= '0;
      grp_wp      <= '0;
      grp_rp      <= '0;
      ev_active   <= '0;
      ev_first    <= '0;
      sp_valid    <= '0;
      read1       <= 1'b0;
      read2       <= 1'b0;
      gmask_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Check the engine range of every split part that the table lookups rely on
  always_ff @(posedge clk)
    for (int e = 0; e < 8; e++)
      if (!rst && result_valid[e] && split[e] && sid[e] > 3'(e))
        $error("merge: part of split candidate %0d returned by engine %0d", sid[e], e);
`endif

endmodule
