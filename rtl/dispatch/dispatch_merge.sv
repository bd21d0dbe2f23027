// Merge of split candidates and fit issue

module dispatch_merge
  import ff_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int D_ENGINE = 10
)(
  input  logic            clk,
  input  logic            rst,

  // free-running processing cycle count
  input  logic [7:0]      now,

  // close of an accepted event
  input  logic            start,
  input  logic            parity,
  input  logic [7:0]      base_time,       // processing cycle of the slot reference E
  input  logic [1:0]      tag,
  input  logic [7:0]      event_num,

  // between the last result of one event and the first of the next
  input  logic            clear_best,

  // truncated candidate of each event
  input  logic [1:0]      cut_valid,
  input  logic [1:0][5:0] cut_order,

  // parts handed to the engines
  input  logic [7:0]      prec_push,
  input  prec_t           prec_data,

  // last-finishing engine of each split candidate, for the walking event
  input  logic            split_we,
  input  logic            split_par,
  input  logic [2:0]      split_sid,
  input  logic [2:0]      split_eng,

  input  logic [7:0]      result_valid,
  input  tcand_t [7:0]    result,

  output logic [3:0]      fit_valid,
  output tcand_t          fit_cand,

  // per event, final from cycle 205, at most 60 so it needs no saturation
  output logic [1:0][5:0] not_fitted,
  output logic [3:0]      survivor_add,    // survivors found this cycle
  output logic [5:0]      not_fitted_add,
  output logic            error_pulse
);

  // A result is ready at the merge this many cycles after it arrives
  localparam int READY_LAG = D_SCAN + 1 - D_ENGINE;

  typedef struct packed {
    logic [5:0]  order;
    logic [1:0]  sector;
    logic [3:0]  index;
    logic [5:0]  mask;
    logic [5:0][50:0] stub;
  } payload_t;                      // 324 bits

  typedef struct packed {
    logic [7:0] addr;               // payload of the winning part
    logic       bank;               // engines 4 to 7
    logic [1:0] cls;
    logic       capped;
    logic       truncated;
  } surv_t;                         // 13 bits

  typedef struct packed {
    logic [7:0] mask;               // engines with a survivor, in candidate order
    logic [7:0] ready;
  } group_t;                        // 16 bits

  // Event state per parity
  logic [1:0]      ev_active;
  logic [1:0][7:0] ev_base;
  logic [1:0][1:0] ev_tag;
  logic [1:0][1:0] ev_grid;          // fit engine of grid slot 0, (27 v) mod 4
  logic [1:0][5:0] ev_issued;
  logic [1:0][5:0] ev_surv;
  logic [1:0][7:0]      ev_first;    // the event has a survivor in the engine FIFO
  logic [1:0][7:0][4:0] ev_start;    // FIFO position of its first one

  // Split table: last-finishing engine per parity, best part so far for the arriving event
  logic [1:0][6:0][2:0] sp_final;
  logic [6:0]           sp_valid;
  logic [6:0][1:0]      sp_cls;
  logic [6:0][2:0]      sp_eng;
  logic [6:0][7:0]      sp_addr;

  // ---------------------------------------------------------------------------------------------
  // Part records, one FIFO per engine

  logic [7:0][4:0] prec_wp, prec_rp;
  prec_t [7:0]     rec;

  for (genvar e = 0; e < 8; e++) begin : g_prec
    prec_t mem [32];

    always_ff @(posedge clk)
      if (prec_push[e]) mem[prec_wp[e]] <= prec_data;

    assign rec[e] = mem[prec_rp[e]];
  end

  // ---------------------------------------------------------------------------------------------
  // Arrivals of this cycle. Parts of a split candidate keep the best part so far: the highest
  // class, and the lowest engine among equals. When the last-finishing part arrives, all have.

  logic            par;
  logic [7:0]      arrive_final, arrive_keep, surv;
  logic [7:0][7:0] win_addr;
  logic [7:0][1:0] win_cls;
  logic [7:0][2:0] win_eng;
  logic [7:0]      sp_arr, gwin, beat;
  logic [7:0]      best_valid;
  logic [7:0][1:0] best_cls;
  logic [7:0][2:0] best_eng;

  always_comb begin
    par = 1'b0;
    for (int e = 0; e < 8; e++) if (result_valid[e]) par = rec[e].addr[7];

    for (int e = 0; e < 8; e++)
      sp_arr[e] = result_valid[e] && rec[e].split && result[e].cls != CLASS_NONE;

    for (int e = 0; e < 8; e++) begin
      gwin[e] = sp_arr[e];
      for (int g = 0; g < 8; g++)
        if (g != e && sp_arr[g] && rec[g].sid == rec[e].sid
            && (result[g].cls > result[e].cls || (result[g].cls == result[e].cls && g < e)))
          gwin[e] = 1'b0;
      best_valid[e] = sp_valid[rec[e].sid];
      best_cls[e]   = sp_cls[rec[e].sid];
      best_eng[e]   = sp_eng[rec[e].sid];
      beat[e]       = gwin[e] && (!best_valid[e] || result[e].cls > best_cls[e]
                                  || (result[e].cls == best_cls[e] && 3'(e) < best_eng[e]));
    end

    for (int e = 0; e < 8; e++) begin
      arrive_final[e] = result_valid[e] && (!rec[e].split || sp_final[par][rec[e].sid] == 3'(e));
      if (rec[e].split) begin
        win_cls[e]  = best_valid[e] ? best_cls[e] : CLASS_NONE;
        win_eng[e]  = best_eng[e];
        win_addr[e] = sp_addr[rec[e].sid];
        for (int g = 0; g < 8; g++)
          if (beat[g] && rec[g].sid == rec[e].sid) begin
            win_cls[e]  = result[g].cls;
            win_eng[e]  = 3'(g);
            win_addr[e] = rec[g].addr;
          end
      end else begin
        win_cls[e]  = result[e].cls;
        win_eng[e]  = 3'(e);
        win_addr[e] = rec[e].addr;
      end
      surv[e]        = arrive_final[e] && win_cls[e] != CLASS_NONE;
      arrive_keep[e] = result_valid[e] && result[e].cls != CLASS_NONE
                       && (arrive_final[e] ? win_eng[e] == 3'(e) : beat[e]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Survivors wait in a FIFO per engine. A group FIFO per parity keeps, for every cycle with
  // survivors, which engines got one, so they leave by ready cycle and then in engine order.

  logic [7:0][4:0] fin_wp, fin_rp;
  surv_t [7:0]     fin_head;
  surv_t [7:0]     fin_data;

  always_comb
    for (int e = 0; e < 8; e++) begin
      fin_data[e].addr      = win_addr[e];
      fin_data[e].bank      = win_eng[e][2];
      fin_data[e].cls       = win_cls[e];
      fin_data[e].capped    = result[e].capped;
      fin_data[e].truncated = cut_valid[par] && result[e].order == cut_order[par];
    end

  // Survivors are staged for one cycle before the FIFOs, and the issue logic sees the stage like
  // a FIFO entry, so a survivor can still be taken in the cycle after it arrives.
  logic [7:0]  stg_surv;
  logic        stg_par;
  surv_t [7:0] stg_fin;
  logic [7:0]  stg_ready;

  always_ff @(posedge clk) begin
    stg_surv  <= surv;
    stg_par   <= par;
    stg_fin   <= fin_data;
    stg_ready <= now + 8'(READY_LAG);
    if (rst) stg_surv <= '0;
  end

  for (genvar e = 0; e < 8; e++) begin : g_fin
    surv_t mem [32];

    always_ff @(posedge clk)
      if (stg_surv[e]) mem[fin_wp[e]] <= stg_fin[e];

    assign fin_head[e] = (fin_wp[e] == fin_rp[e]) ? stg_fin[e] : mem[fin_rp[e]];
  end

  logic [1:0][5:0] grp_wp, grp_rp;
  group_t [1:0]    grp_head;

  for (genvar p = 0; p < 2; p++) begin : g_grp
    group_t mem [64];

    always_ff @(posedge clk)
      if (|stg_surv && stg_par == p[0]) mem[grp_wp[p]] <= {stg_surv, stg_ready};

    assign grp_head[p] = (grp_wp[p] == grp_rp[p]) ? {stg_surv, stg_ready} : mem[grp_rp[p]];
  end

  // Issue window of the event whose issue cycle would be two cycles from now, worked out one
  // cycle ahead. Issues go out only on the event's grid of one slot every FIT_SPACING cycles.
  logic       ip;                    // issuing parity
  logic       in_window;
  logic [7:0] target;                // issue cycle of a survivor taken now
  logic [1:0] grid_fit;              // fit engine of the grid slot at target

  always_ff @(posedge clk) begin
    logic [7:0] rel0, rel1;
    logic [3:0] rel;
    logic       win0, win1;
    rel0      = now + 8'd3 - ev_base[0];
    rel1      = now + 8'd3 - ev_base[1];
    win0      = ev_active[0] && rel0 >= 8'(T_FIT_WINDOW) && rel0 <= 8'(T_FIT_LAST);
    win1      = ev_active[1] && rel1 >= 8'(T_FIT_WINDOW) && rel1 <= 8'(T_FIT_LAST);
    rel       = 4'(win0 ? rel0 - 8'(T_FIT_WINDOW) : rel1 - 8'(T_FIT_WINDOW));
    ip        <= !win0;
    in_window <= (win0 || win1) && rel[1:0] == 2'd0;
    grid_fit  <= (win0 ? ev_grid[0] : ev_grid[1]) + rel[3:2];
    target    <= now + 8'd3;
    if (rst) in_window <= 1'b0;
  end

  // Take the first survivor of the oldest group once its issue cycle has come
  logic       gmask_valid;
  logic [7:0] gmask, gready;
  logic [7:0] cur_mask, cur_ready;
  logic       cur_valid;
  logic [2:0] cur_eng;
  logic       take;

  always_comb begin
    cur_valid = gmask_valid || grp_wp[ip] != grp_rp[ip] || (|stg_surv && stg_par == ip);
    cur_mask  = gmask_valid ? gmask : grp_head[ip].mask;
    cur_ready = gmask_valid ? gready : grp_head[ip].ready;
    cur_eng   = '0;
    for (int e = 7; e >= 0; e--) if (cur_mask[e]) cur_eng = 3'(e);
    take = in_window && cur_valid && 8'(target - cur_ready) < 8'd128;
  end

  // ---------------------------------------------------------------------------------------------
  // Holding registers and drain into the payload memory

  payload_t [7:0]  hold;
  logic [7:0][7:0] hold_addr;
  logic [7:0]      hold_pend;
  logic [7:0][7:0] hold_due;         // last cycle before the engine's next result can arrive
  logic [7:0]      bypass_hit;

  // Issue stage: the survivor taken in the cycle before
  logic       st_valid;
  surv_t      st;
  logic [1:0] st_fit, st_tag;

  always_comb
    for (int e = 0; e < 8; e++) bypass_hit[e] = st_valid && hold_pend[e] && hold_addr[e] == st.addr;

  // Two drains, one per bank of four engines, because a part can be as short as 5 cycles (3 for
  // the cut part on engine 7) and eight engines can then deliver faster than one payload per
  // cycle. A survivor whose payload is still held is served from its holding register, which
  // its drain takes in the same cycle. Otherwise the pending payload that is due first is taken.
  logic [1:0]      drain;
  logic [1:0][1:0] drain_sel;
  logic [7:0][7:0] slack;

  always_comb begin
    for (int e = 0; e < 8; e++) slack[e] = hold_due[e] - now;
    for (int b = 0; b < 2; b++) begin
      drain[b]     = |hold_pend[4 * b +: 4];
      drain_sel[b] = min4(hold_pend[4 * b +: 4], slack[4 * b +: 4]);
      for (int e = 3; e >= 0; e--) if (bypass_hit[4 * b + e]) drain_sel[b] = 2'(e);
    end
  end

  payload_t [1:0] drain_pay;
  payload_t [1:0] pay_q;
  payload_t       bypass_q;
  logic           use_bypass;

  assign drain_pay[0] = hold[{1'b0, drain_sel[0]}];
  assign drain_pay[1] = hold[{1'b1, drain_sel[1]}];

  for (genvar b = 0; b < 2; b++) begin : g_pay
    payload_t mem [256];

    always_ff @(posedge clk) begin
      if (drain[b]) mem[hold_addr[{b[0], drain_sel[b]}]] <= drain_pay[b];
      pay_q[b] <= mem[st.addr];
    end
  end

  always_ff @(posedge clk) begin
    bypass_q   <= |bypass_hit[7:4] ? drain_pay[1] : drain_pay[0];
    use_bypass <= |bypass_hit;
  end

  // Output
  logic [1:0] out_cls, out_tag;
  logic       out_truncated, out_capped, out_bank;
  payload_t   out_pay;

  always_ff @(posedge clk) begin
    fit_valid <= '0;
    if (st_valid) fit_valid[st_fit] <= 1'b1;
    out_cls       <= st.cls;
    out_bank      <= st.bank;
    out_truncated <= st.truncated;
    out_capped    <= st.capped;
    out_tag       <= st_tag;
    if (rst) fit_valid <= '0;
  end

  always_comb begin
    out_pay            = use_bypass ? bypass_q : pay_q[out_bank];
    fit_cand.slot_tag  = out_tag;
    fit_cand.order     = out_pay.order;
    fit_cand.sector    = out_pay.sector;
    fit_cand.index     = out_pay.index;
    fit_cand.cls       = out_cls;
    fit_cand.truncated = out_truncated;
    fit_cand.capped    = out_capped;
    fit_cand.mask      = out_pay.mask;
    for (int k = 0; k < 6; k++)
      fit_cand.stub[k] = {out_pay.mask[k] ? 3'(k) : 3'd0, out_pay.stub[k]};
  end

  // ---------------------------------------------------------------------------------------------
  // State updates

  logic [7:0] overwrite;
  logic [3:0] n_surv;

  always_comb begin
    n_surv = '0;
    for (int e = 0; e < 8; e++) begin
      overwrite[e] = result_valid[e] && hold_pend[e]
                     && !(drain[e / 4] && drain_sel[e / 4] == 2'(e % 4));
      n_surv       = n_surv + 4'(stg_surv[e]);
    end
  end

  // Window end of each parity, after the last issue cycle
  logic [1:0] close_window;

  always_comb
    for (int p = 0; p < 2; p++)
      close_window[p] = ev_active[p] && 8'(now - ev_base[p]) == 8'(T_FIT_LAST + 1);

  always_ff @(posedge clk) begin
    error_pulse    <= 1'b0;
    survivor_add   <= n_surv;
    not_fitted_add <= '0;

    if (split_we) sp_final[split_par][split_sid] <= split_eng;

    // The results of consecutive events never overlap, so one table of best parts serves both
    if (clear_best) sp_valid <= '0;
    for (int e = 0; e < 8; e++)
      if (beat[e]) begin
        sp_valid[rec[e].sid] <= 1'b1;
        sp_cls[rec[e].sid]   <= result[e].cls;
        sp_eng[rec[e].sid]   <= 3'(e);
        sp_addr[rec[e].sid]  <= rec[e].addr;
      end

    // Part records
    for (int e = 0; e < 8; e++) begin
      if (prec_push[e]) prec_wp[e] <= prec_wp[e] + 5'd1;
      if (result_valid[e]) prec_rp[e] <= prec_rp[e] + 5'd1;
    end

    // Survivors into the FIFOs from the stage
    for (int e = 0; e < 8; e++)
      if (stg_surv[e]) begin
        fin_wp[e] <= fin_wp[e] + 5'd1;
        if (!ev_first[stg_par][e]) begin
          ev_first[stg_par][e] <= 1'b1;
          ev_start[stg_par][e] <= fin_wp[e];
        end
      end
    if (|stg_surv) begin
      grp_wp[stg_par]  <= grp_wp[stg_par] + 6'd1;
      ev_surv[stg_par] <= ev_surv[stg_par] + 6'(n_surv);
    end

    // Survivor out
    st_valid <= take;
    if (take) begin
      st     <= fin_head[cur_eng];
      st_fit <= grid_fit;
      st_tag <= ev_tag[ip];
      fin_rp[cur_eng]         <= fin_rp[cur_eng] + 5'd1;
      ev_issued[ip] <= ev_issued[ip] + 6'd1;
      gmask         <= cur_mask & ~(8'd1 << cur_eng);
      gready        <= cur_ready;
      gmask_valid   <= (cur_mask & ~(8'd1 << cur_eng)) != 8'd0;
      if (!gmask_valid) grp_rp[ip] <= grp_rp[ip] + 6'd1;
    end

    // Payloads in, the drain out
    for (int b = 0; b < 2; b++) if (drain[b]) hold_pend[{b[0], drain_sel[b]}] <= 1'b0;
    for (int e = 0; e < 8; e++)
      if (result_valid[e]) begin
        hold[e].order  <= result[e].order;
        hold[e].sector <= result[e].sector;
        hold[e].index  <= result[e].index;
        hold[e].mask   <= result[e].mask;
        for (int k = 0; k < 6; k++) hold[e].stub[k] <= result[e].stub[k][50:0];
        hold_addr[e] <= rec[e].addr;
        hold_pend[e] <= arrive_keep[e];
        hold_due[e]  <= now + ((e == 7) ? 8'd3 : 8'd5);
      end

    // Window end: survivors left are not fitted. Each engine FIFO skips to the first survivor of
    // the next event, or to its end, since the results of the two events never interleave.
    for (int p = 0; p < 2; p++)
      if (close_window[p]) begin
        not_fitted[p]  <= ev_surv[p] - ev_issued[p];
        not_fitted_add <= ev_surv[p] - ev_issued[p];
        grp_rp[p]      <= grp_wp[p];
        for (int e = 0; e < 8; e++) begin
          fin_rp[e]      <= ev_first[1 - p][e] ? ev_start[1 - p][e] : fin_wp[e];
          ev_first[p][e] <= 1'b0;
        end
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

    // Faults that the schedule rules out
    if (|overwrite) error_pulse <= 1'b1;
    for (int b = 0; b < 2; b++)
      if (drain[b] && 8'(hold_due[{b[0], drain_sel[b]}] - now) > 8'd200) error_pulse <= 1'b1;

    if (rst) begin
      prec_wp     <= '0;
      prec_rp     <= '0;
      fin_wp      <= '0;
      fin_rp      <= '0;
      grp_wp      <= '0;
      grp_rp      <= '0;
      hold_pend   <= '0;
      ev_active   <= '0;
      ev_first    <= '0;
      sp_valid    <= '0;
      st_valid    <= 1'b0;
      gmask_valid <= 1'b0;
    end
  end

endmodule
