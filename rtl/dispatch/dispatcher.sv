// Dispatcher, event builder, merge and fit issue

module dispatcher
  import ff_pkg::*;
  import dispatch_pkg::*;
#(
  parameter int D_ENGINE = 10
)(
  input  logic                   clk,
  input  logic                   rst,

  // processing copy of the slot timer
  input  logic [6:0]             slot_pos,      // 0 at the slot reference E
  input  logic [7:0]             slot_event,    // event number of the event whose reference starts this slot
  input  logic                   slot_run,      // accept events

  // converted stubs
  input  logic [3:0]             link_locked,
  input  logic [3:0]             in_valid,
  input  conv_item_t [3:0]       in_item,

  // table writes of the window range, z0_max at offset 0x40
  input  table_wr_t              cfg_wr,

  // stub memory writes, the same to every engine
  output logic [3:0]             mem_we,
  output logic [3:0][8:0]        mem_addr,
  output gstub_t [3:0]           mem_data,

  // scan engines
  output logic                   scan_start,
  output logic [7:0]             part_valid,
  output part_t [7:0]            part,
  input  logic [7:0]             part_ready,
  input  logic [7:0]             result_valid,
  input  scan_res_t [7:0]        result,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             result_last,
  /* verilator lint_on UNUSEDSIGNAL */

  // fit engines
  output logic [3:0]             fit_valid,
  output tcand_t                 fit_cand,

  // event summary toward the sorter
  output logic                   info_valid,
  output event_info_t            info,

  output logic [15:0][1:0]       count_add
);

  // Counter events
  localparam int C_DROPPED    = 0;
  localparam int C_CAPPED     = 1;
  localparam int C_TRUNCATED  = 2;
  localparam int C_CUT        = 3;
  localparam int C_NOT_FITTED = 4;
  localparam int C_WRONG      = 5;
  localparam int C_UNLOCKED   = 6;
  localparam int C_MISSING    = 7;
  localparam int C_BAD        = 8;
  localparam int C_ACCEPTED   = 9;
  localparam int C_IDLE       = 10;
  localparam int C_SURVIVORS  = 11;
  localparam int C_FITTED     = 12;
  localparam int C_PARTS      = 13;
  localparam int C_NO_WORK    = 14;
  localparam int C_FAULT      = 15;

  // Processing cycle count, relative times are taken modulo 256
  logic [7:0] now;

  always_ff @(posedge clk)
    if (rst) now <= '0;
    else now <= now + 8'd1;

  // ---------------------------------------------------------------------------------------------
  // Beam-spot window. It keeps its value through rst like the other tables, and the power-up
  // value turns the filter off.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] z0_max = 16'hFFFF;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (cfg_wr.we && cfg_wr.addr == 16'h0040) z0_max <= cfg_wr.wdata[15:0];

  // ---------------------------------------------------------------------------------------------
  // Frame storage

  logic [3:0]            tag_busy;
  logic [3:0]            dir_we;
  logic [3:0][5:0]       dir_waddr;
  dir_t [3:0]            dir_wdata;
  logic [3:0][47:0]      dir_wmask;
  logic [3:0][3:0][3:0]  st_nseed;
  logic [3:0][3:0]       st_busy;
  logic [3:0][3:0][7:0]  st_event;
  logic [3:0][3:0][3:0]  st_ncand;
  logic [3:0][3:0][3:0]  st_nwork;
  logic [3:0][3:0]       st_done, st_ok, st_capped;
  logic [3:0][3:0][6:0]  st_dropped;
  logic [3:0][3:0][3:0]  st_ncapped;
  logic [3:0]            wrong_pulse;

  logic [5:0]            walk_raddr, emit_raddr;
  dir_t [3:0]            walk_rdata, emit_rdata;
  logic [3:0][47:0]      mask_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_link
    dispatch_frame u_frame (
      .clk          (clk),
      .rst          (rst),
      .in_valid     (in_valid[k]),
      .in_item      (in_item[k]),
      .slot_pos     (slot_pos),
      .slot_event   (slot_event),
      .slot_run     (slot_run),
      .tag_busy     (tag_busy),
      .z0_max       (z0_max),
      .mem_we       (mem_we[k]),
      .mem_addr     (mem_addr[k]),
      .mem_data     (mem_data[k]),
      .dir_we       (dir_we[k]),
      .dir_waddr    (dir_waddr[k]),
      .dir_wdata    (dir_wdata[k]),
      .dir_wmask    (dir_wmask[k]),
      .st_event     (st_event[k]),
      .st_ncand     (st_ncand[k]),
      .st_nwork     (st_nwork[k]),
      .st_nseed     (st_nseed[k]),
      .st_busy      (st_busy[k]),
      .st_done      (st_done[k]),
      .st_ok        (st_ok[k]),
      .st_capped    (st_capped[k]),
      .st_dropped   (st_dropped[k]),
      .st_ncapped   (st_ncapped[k]),
      .wrong_pulse  (wrong_pulse[k])
    );

    // One directory copy for the walk and one for the emitter, which read at the same time
    dispatch_ram #(.WIDTH($bits(dir_t)), .DEPTH(64), .FORWARD(1'b1)) u_dir_walk (
      .clk   (clk),
      .we    (dir_we[k]),
      .waddr (dir_waddr[k]),
      .wdata (dir_wdata[k]),
      .raddr (walk_raddr),
      .rdata (walk_rdata[k])
    );

    dispatch_ram #(.WIDTH($bits(dir_t)), .DEPTH(64)) u_dir_emit (
      .clk   (clk),
      .we    (dir_we[k]),
      .waddr (dir_waddr[k]),
      .wdata (dir_wdata[k]),
      .raddr (emit_raddr),
      .rdata (emit_rdata[k])
    );

    dispatch_ram #(.WIDTH(48), .DEPTH(64)) u_mask (
      .clk   (clk),
      .we    (dir_we[k]),
      .waddr (dir_waddr[k]),
      .wdata (dir_wmask[k]),
      .raddr (emit_raddr),
      .rdata (mask_rdata[k])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // Close

  logic            close;
  logic [1:0]      close_tag;
  logic [3:0]      close_valid, close_unlocked, close_missing, close_bad;
  logic [3:0][3:0] close_ncand;
  logic [5:0]      close_work, close_cands;

  assign close     = slot_pos == 7'(T_CLOSE);
  assign close_tag = slot_event[1:0];

  // Take the frame status one cycle before the close. A frame that ends later than that is
  // missing, and the close budget leaves the last item at cycle 22.
  logic [3:0]      snap_present, snap_ok, snap_capped;
  logic [3:0][3:0] snap_ncand, snap_nwork, snap_ncapped;
  logic [3:0][6:0] snap_dropped;

  for (genvar k = 0; k < 4; k++) begin : g_snap
    always_ff @(posedge clk) begin
      if (slot_pos == 7'(T_CLOSE - 1)) begin
        snap_present[k] <= st_done[k][close_tag] && st_event[k][close_tag] == slot_event;
        snap_ok[k]      <= st_ok[k][close_tag];
        snap_capped[k]  <= st_capped[k][close_tag];
        snap_ncand[k]   <= st_ncand[k][close_tag];
        snap_nwork[k]   <= st_nwork[k][close_tag];
        snap_dropped[k] <= st_dropped[k][close_tag];
        snap_ncapped[k] <= st_ncapped[k][close_tag];
      end
      if (rst) snap_present[k] <= 1'b0;
    end
  end

  always_comb begin
    close_work  = '0;
    close_cands = '0;
    for (int k = 0; k < 4; k++) begin
      close_unlocked[k] = !link_locked[k];
      close_missing[k]  = link_locked[k] && !snap_present[k];
      close_bad[k]      = link_locked[k] && snap_present[k] && !snap_ok[k];
      close_valid[k]    = slot_run && link_locked[k] && snap_present[k] && snap_ok[k];
      close_ncand[k]    = snap_ncand[k];
      if (close_valid[k]) begin
        close_work  = close_work + 6'(snap_nwork[k]);
        close_cands = close_cands + 6'(snap_ncand[k]);
      end
    end
  end

  // Events in flight, by parity
  logic            parity;              // parity of the last accepted event
  logic [1:0]      ev_active;
  logic [1:0]      ev_hold;             // slot buffers still read
  logic [1:0][7:0] ev_base;
  logic [1:0][1:0] ev_tag;
  logic [1:0][7:0] ev_num;
  logic [1:0][3:0] ev_empty;
  logic [1:0]      ev_capped;
  logic [1:0]      ev_cut;
  logic [1:0][5:0] ev_cut_order;
  logic [1:0]      ev_cut_valid;
  logic [1:0][5:0] ev_work;
  logic [1:0]      ev_counted;
  logic [1:0][7:0] ev_rel;
  logic            start_slot;          // an event was accepted at the close of this slot

  logic            start;
  assign start = close && slot_run;

  always_comb
    for (int p = 0; p < 2; p++) ev_rel[p] = now - ev_base[p];

  always_comb begin
    tag_busy = '0;
    for (int p = 0; p < 2; p++)
      if (ev_hold[p]) tag_busy[ev_tag[p]] = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Assignment. The walk and the emitter start once the seed filters have written every
  // candidate of the closing tag, and in cycle 27 at the latest. The directory passes a write to
  // a read of the same cycle, so the walk can start in the cycle after the last write. A filter
  // writes four cycles after a candidate's end and a frame that takes part ends by cycle 22, so
  // a candidate still in a filter in cycle 27 belongs to a frame that missed the close.
  localparam int T_WALK_LATEST = T_CLOSE + 3;

  logic            go_pending, go_idle, walk_go;
  logic [1:0]      go_tag;
  logic [3:0]      go_valid;
  logic [3:0][3:0] go_ncand;
  logic            go_parity;
  logic [5:0]      go_work;

  logic [3:0][3:0] go_nseed;
  logic [3:0]      go_busy;

  for (genvar k = 0; k < 4; k++) begin : g_go
    assign go_nseed[k] = st_nseed[k][go_tag];
    assign go_busy[k]  = st_busy[k][go_tag];
  end

  always_comb begin
    go_work = '0;
    for (int k = 0; k < 4; k++)
      if (go_valid[k]) go_work = go_work + 6'(go_nseed[k]);
  end

  always_comb begin
    go_idle = 1'b1;
    for (int k = 0; k < 4; k++) if (go_busy[k]) go_idle = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (walk_go) go_pending <= 1'b0;
    if (start) begin
      go_pending <= 1'b1;
      go_tag     <= close_tag;
      go_valid   <= close_valid;
      go_ncand   <= close_ncand;
      go_parity  <= !parity;
    end
    if (rst) go_pending <= 1'b0;
  end

  assign walk_go = go_pending && !start && (go_idle || slot_pos == 7'(T_WALK_LATEST));

  head_t [7:0] head;
  logic [2:0]  desc_raddr;
  first_t      desc_first;
  last_t       desc_last;
  logic [7:0]  closed;
  logic        walk_busy;
  logic [2:0]  fill_eng;
  logic        fill_valid;
  logic [3:0]  fill_ri;
  logic [1:0]  fill_pos;
  logic        rt_we;
  logic [3:0]  rt_waddr, rt_raddr;
  rtab_t       rt_wdata, rt_rdata;
  logic        split_we;
  logic [2:0]  split_sid, split_eng;
  logic        cut, cut_part;
  logic [5:0]  cut_order, processed;

  dispatch_walk u_walk (
    .clk       (clk),
    .rst       (rst),
    .start     (walk_go),
    .tag       (start ? close_tag : go_tag),
    .valid     (go_valid),
    .ncand     (go_ncand),
    .dir_raddr (walk_raddr),
    .dir_rdata (walk_rdata),
    .head       (head),
    .desc_raddr (desc_raddr),
    .desc_first (desc_first),
    .desc_last  (desc_last),
    .closed    (closed),
    .busy      (walk_busy),
    .fill_eng  (fill_eng),
    .fill_valid (fill_valid),
    .fill_ri   (fill_ri),
    .fill_pos  (fill_pos),
    .rt_we     (rt_we),
    .rt_waddr  (rt_waddr),
    .rt_wdata  (rt_wdata),
    .split_we  (split_we),
    .split_sid (split_sid),
    .split_eng (split_eng),
    .cut       (cut),
    .cut_part  (cut_part),
    .cut_order (cut_order),
    .processed (processed)
  );

  // Round table, one half per event parity
  rtab_t rtab [32];
  logic  walk_parity;

  always_ff @(posedge clk)
    if (rt_we) rtab[{walk_parity, rt_waddr}] <= rt_wdata;

  assign rt_rdata = rtab[{walk_parity, rt_raddr}];

  // Parts
  part_t      part_out;
  logic [7:0] prec_push;
  prec_t      prec_data;
  logic       emit_busy;
  logic       late_pulse;

  dispatch_emit u_emit (
    .clk        (clk),
    .rst        (rst),
    .start      (walk_go),
    .tag        (go_tag),
    .parity     (go_parity),
    .head       (head),
    .desc_raddr (desc_raddr),
    .desc_first (desc_first),
    .desc_last  (desc_last),
    .closed     (closed),
    .fill_eng   (fill_eng),
    .fill_valid (fill_valid),
    .fill_ri    (fill_ri),
    .fill_pos   (fill_pos),
    .rel_now    (ev_rel[walk_parity]),
    .rt_raddr   (rt_raddr),
    .rt_rdata   (rt_rdata),
    .dir_raddr  (emit_raddr),
    .dir_rdata  (emit_rdata),
    .mask_rdata (mask_rdata),
    .part_valid (part_valid),
    .part_out   (part_out),
    .part_ready (part_ready),
    .prec_push  (prec_push),
    .prec_data  (prec_data),
    .busy       (emit_busy),
    .late_pulse (late_pulse)
  );

  always_comb
    for (int e = 0; e < 8; e++) part[e] = part_out;

  // ---------------------------------------------------------------------------------------------
  // Stub store of the fit issue

  // Block the store writes of a tag whose event has not finished its fit issue. The engines'
  // banks are free from cycle 172, so a wrong frame of that tag is written to them, but its
  // stubs would replace those that the issue still reads until cycle 204.
  logic [3:0]            store_hold, store_we;
  logic [1:0][8:0]       store_raddr;
  logic [1:0][3:0][50:0] store_rdata;

  always_comb begin
    store_hold = '0;
    for (int p = 0; p < 2; p++)
      if (ev_active[p]) store_hold[ev_tag[p]] = 1'b1;
    for (int k = 0; k < 4; k++) store_we[k] = mem_we[k] && !store_hold[2'(mem_addr[k] >> 7)];
  end

  dispatch_store #(.COPIES(2)) u_store (
    .clk   (clk),
    .we    (store_we),
    .waddr (mem_addr),
    .wdata (mem_data),
    .raddr (store_raddr),
    .rdata (store_rdata)
  );

  // ---------------------------------------------------------------------------------------------
  // Merge and fit issue

  logic [1:0][5:0] not_fitted;
  logic [3:0]      survivor_add;
  logic [5:0]      not_fitted_add;
  logic            merge_error;

  dispatch_merge #(.D_ENGINE(D_ENGINE)) u_merge (
    .clk            (clk),
    .rst            (rst),
    .now            (now),
    .start          (start),
    .clear_best     (slot_pos == 7'(T_SCAN_START + D_ENGINE)),
    .parity         (!parity),
    .base_time      (now - 8'(T_CLOSE)),
    .tag            (close_tag),
    .event_num      (slot_event),
    .cut_valid      (ev_cut_valid),
    .cut_order      (ev_cut_order),
    .prec_push      (prec_push),
    .prec_data      (prec_data),
    .split_we       (split_we),
    .split_par      (walk_parity),
    .split_sid      (split_sid),
    .split_eng      (split_eng),
    .result_valid   (result_valid),
    .result         (result),
    .store_raddr    (store_raddr),
    .store_rdata    (store_rdata),
    .fit_valid      (fit_valid),
    .fit_cand       (fit_cand),
    .not_fitted     (not_fitted),
    .survivor_add   (survivor_add),
    .not_fitted_add (not_fitted_add),
    .error_pulse    (merge_error)
  );

  // ---------------------------------------------------------------------------------------------
  // Event bookkeeping

  logic             count_cut;
  logic [15:0][8:0] add;
  logic             overrun;

  always_ff @(posedge clk) begin
    scan_start <= 1'b0;
    info_valid <= 1'b0;
    overrun    <= 1'b0;

    // Accept an event
    if (start) begin
      parity               <= !parity;
      walk_parity          <= !parity;
      ev_active[!parity]   <= 1'b1;
      ev_hold[!parity]     <= 1'b1;
      ev_base[!parity]     <= now - 8'(T_CLOSE);
      ev_tag[!parity]      <= close_tag;
      ev_num[!parity]      <= slot_event;
      ev_empty[!parity]    <= ~close_valid;
      ev_capped[!parity]   <= |(close_valid & snap_capped);
      ev_cut[!parity]      <= 1'b0;
      ev_cut_valid[!parity] <= 1'b0;
      ev_counted[!parity]  <= 1'b0;
      overrun              <= walk_busy || emit_busy || go_pending;
    end
    if (close) start_slot <= slot_run;

    // Start the scan one cycle before the first charged cycle
    if (slot_pos == 7'(T_SCAN_START - 2) && start_slot) scan_start <= 1'b1;

    // Truncation of the walking event, once the walk has finished
    if (walk_go) ev_work[walk_parity] <= go_work;
    if (count_cut) begin
      ev_counted[walk_parity]   <= 1'b1;
      ev_cut[walk_parity]       <= cut;
      ev_cut_valid[walk_parity] <= cut && cut_part;
      ev_cut_order[walk_parity] <= cut_order;
    end

    for (int p = 0; p < 2; p++) begin
      // Release the slot buffers once the engines have read them
      if (ev_hold[p] && ev_rel[p] == 8'(T_SCAN_DONE)) ev_hold[p] <= 1'b0;

      // Summary after the last issue slot
      if (ev_active[p] && ev_rel[p] == 8'(T_FIT_LAST + FIT_SPACING - 1) && !(start && p == int'(!parity))) begin
        ev_active[p]        <= 1'b0;
        info_valid          <= 1'b1;
        info.slot_tag       <= ev_tag[p];
        info.event_num      <= ev_num[p];
        info.sector_empty   <= ev_empty[p];
        info.truncated      <= ev_cut[p];
        info.capped         <= ev_capped[p];
        info.not_fitted     <= not_fitted[p];
      end
    end

    if (rst) begin
      parity       <= 1'b1;
      walk_parity  <= 1'b0;
      ev_active    <= '0;
      ev_hold      <= '0;
      ev_counted   <= '1;
      ev_cut_valid <= '0;
      start_slot   <= 1'b0;
      scan_start   <= 1'b0;
      info_valid   <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (merge_error) $error("merge: result without a part record or survivor FIFO full");
      if (overrun) $error("walk or emitter still busy at the close");
    end
`endif

  // ---------------------------------------------------------------------------------------------
  // Counters

  logic [5:0] cut_entirely;

  assign count_cut    = !start && !go_pending && !walk_busy && ev_active[walk_parity]
                        && !ev_counted[walk_parity];
  assign cut_entirely = ev_work[walk_parity] - processed;

  always_comb begin
    add = '0;
    add[C_WRONG]      = 9'(wrong_pulse[0]) + 9'(wrong_pulse[1]) + 9'(wrong_pulse[2])
                        + 9'(wrong_pulse[3]);
    add[C_NOT_FITTED] = 9'(not_fitted_add);
    add[C_SURVIVORS]  = 9'(survivor_add);
    add[C_FITTED]     = 9'(|fit_valid);
    add[C_PARTS]      = 9'(|prec_push);
    add[C_FAULT]      = 9'(late_pulse || merge_error || overrun);

    // Count caps only in the frames of an accepted event
    if (start) begin
      add[C_ACCEPTED] = 9'd1;
      add[C_NO_WORK]  = 9'(close_cands - close_work);
      for (int k = 0; k < 4; k++) begin
        add[C_UNLOCKED] = add[C_UNLOCKED] + 9'(close_unlocked[k]);
        add[C_MISSING]  = add[C_MISSING] + 9'(close_missing[k]);
        add[C_BAD]      = add[C_BAD] + 9'(close_bad[k]);
        if (close_valid[k]) begin
          add[C_DROPPED] = add[C_DROPPED] + 9'(snap_dropped[k]);
          add[C_CAPPED]  = add[C_CAPPED] + 9'(snap_ncapped[k]);
        end
      end
    end
    if (close && !slot_run) add[C_IDLE] = 9'd1;
    if (count_cut) begin
      add[C_TRUNCATED] = 9'(cut && cut_part);
      add[C_CUT]       = cut ? 9'(cut_entirely) : 9'd0;
    end
  end

  // Give out the queued counts, up to three a cycle for the dropped stubs and one for every other
  // kind. Four frames drop up to 264 stubs in one event, which three a cycle give out in 88 cycles.
  logic [15:0][9:0] pending;
  logic [15:0][1:0] give;

  for (genvar i = 0; i < 16; i++) begin : g_give
    if (i == C_DROPPED) begin : g_three
      assign give[i] = (pending[i] > 10'd3) ? 2'd3 : pending[i][1:0];
    end else begin : g_one
      assign give[i] = 2'(pending[i] != 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      count_add[i] <= give[i];
      pending[i]   <= pending[i] + 10'(add[i]) - 10'(give[i]);
    end
    if (rst) begin
      pending   <= '0;
      count_add <= '0;
    end
  end

endmodule
