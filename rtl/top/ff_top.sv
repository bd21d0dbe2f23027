// Final-fit board top level

module ff_top
  import ff_pkg::*;
(
`ifdef FF_SIM_HOST
  output logic       sim_proc_clk,
  input  logic       sim_req_valid,
  input  bus_req_t   sim_req,
  output logic       sim_req_ready,
  output logic       sim_rsp_valid,
  output bus_rsp_t   sim_rsp,
`endif
  input  wire        clk_dist,
  input  wire        osc_clk,
  input  wire        rst_n,
  input  wire [3:0]  rx_clk,
  input  wire [23:0] rx_data,
  input  wire        rx_anchor,
  output wire [1:0]  tx_clk,
  output wire [9:0]  tx_data,
  input  wire        rgmii_rxc,
  input  wire        rgmii_rx_ctl,
  input  wire [3:0]  rgmii_rxd,
  output wire        rgmii_txc,
  output wire        rgmii_tx_ctl,
  output wire [3:0]  rgmii_txd,
  output wire        mdc,
  inout  wire        mdio,
  output wire        phy_reset_n,
  output wire        sram_clk,
  output wire        sram_cke_n,
  output wire        sram_ce_n,
  output wire        sram_adv_ld_n,
  output wire        sram_we_n,
  output wire        sram_oe_n,
  output wire [3:0]  sram_bw_n,
  output wire        sram_zz,
  output wire [20:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire [7:0]  led,
  input  wire [3:0]  board_id
);

  // Position at which the slot timer sees a trailer that ends at E. With 7
  // the top-level testbench measured the timer wrapping 1.0 transmit cycle
  // before the trailer end (runs/tb-ci-third.md), so 5 puts the wrap 1.0
  // cycle after it, in the middle of the 0 to 3 cycle window.
  localparam int RX_TRAILER_LAG = 2;
  localparam int TRAILER_LAG    = RX_TRAILER_LAG + 3;

  // Clocks
  logic board_arst;
  logic tx_clk_int, tx90_clk, proc_clk, dist_locked;
  logic mac_tx_clk, mac_tx90_clk, sram_clk_int, sram_out_clk, osc_locked;

  assign board_arst = !rst_n;

  pll_dist pll_a (
    .clk_in(clk_dist), .rst(board_arst),
    .tx_clk(tx_clk_int), .tx90_clk(tx90_clk), .proc_clk(proc_clk), .locked(dist_locked)
  );

  pll_osc pll_b (
    .clk_in(osc_clk), .rst(board_arst),
    .mac_tx_clk(mac_tx_clk), .mac_tx90_clk(mac_tx90_clk),
    .sram_clk(sram_clk_int), .sram_out_clk(sram_out_clk), .locked(osc_locked)
  );

  // Resets
  logic [7:0] domain_reset;
  logic       dist_arst, osc_arst;
  logic       proc_base_rst, tx_base_rst, proc_rst, tx_rst, tx_tap_rst, mac_rst, sram_rst;
  logic [3:0] link_rst;

  assign dist_arst = board_arst || !dist_locked;
  assign osc_arst  = board_arst || !osc_locked;

  reset_sync proc_base_sync (.clk(proc_clk),     .arst(dist_arst), .rst(proc_base_rst));
  reset_sync tx_base_sync   (.clk(tx_clk_int),   .arst(dist_arst), .rst(tx_base_rst));
  reset_sync proc_sync      (.clk(proc_clk),     .arst(dist_arst || domain_reset[0]), .rst(proc_rst));
  reset_sync tx_sync        (.clk(tx_clk_int),   .arst(dist_arst || domain_reset[1]), .rst(tx_rst));
  reset_sync tx_tap_sync    (.clk(tx_clk_int),   .arst(dist_arst || domain_reset[1]), .rst(tx_tap_rst));
  reset_sync mac_sync       (.clk(mac_tx_clk),   .arst(osc_arst || domain_reset[6]),  .rst(mac_rst));
  reset_sync sram_sync      (.clk(sram_clk_int), .arst(osc_arst || domain_reset[7]),  .rst(sram_rst));

  // A copy of the processing reset that the register block reads as a level.
  // The units take every table write whatever their reset, so a cycle of
  // difference between the two synchronizers does no harm.
  logic proc_rst_status;
  reset_sync proc_status_sync (
    .clk(proc_clk), .arst(dist_arst || domain_reset[0]), .rst(proc_rst_status)
  );

  for (genvar k = 0; k < 4; k++) begin : link_reset
    reset_sync sync (
      .clk(proc_clk), .arst(dist_arst || domain_reset[0] || domain_reset[2 + k]), .rst(link_rst[k])
    );
  end

  // Words toward the SRAM capture
  logic [3:0]        tap_rx_rst, tap_rx_valid, tap_rx_start;
  logic [3:0][23:0]  tap_rx_word;
  logic [1:0][9:0]   tap_tx_word;
  logic [1:0]        tap_tx_start;

  // SRAM register requests from the register block
  logic              sram_reg_valid, sram_reg_write, sram_reg_done, sram_reg_error;
  logic [3:0]        sram_reg_addr;
  logic [31:0]       sram_reg_wdata, sram_reg_rdata;

  // Input links
  logic [3:0]       trailer_toggle, link_locked, rx_valid;
  logic [3:0][7:0]  trailer_event, rx_count_inc;
  rx_item_t [3:0]   rx_item;
  logic [3:0]       sector_locked, in_valid, play_error;
  rx_item_t [3:0]   in_item;
  logic [3:0]       conv_valid;
  conv_item_t [3:0] conv_item;
  table_wr_t [3:0]  geo_wr, geo_wr_q;

  // Only link 3's edge clock has a load, the anchor below
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] gear_edge_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] gear_clk;

  for (genvar k = 0; k < 4; k++) begin : input_link
    rx_link #(.LINK(k)) rx (
      .pin_clk(rx_clk[k]), .pin_data(rx_data[6 * k +: 6]),
      .gear_edge_clk(gear_edge_clk[k]), .gear_clk(gear_clk[k]),
      .trailer_toggle(trailer_toggle[k]), .trailer_event(trailer_event[k]),
      .proc_clk(proc_clk), .proc_rst(link_rst[k]),
      .proc_locked(link_locked[k]), .proc_valid(rx_valid[k]), .proc_item(rx_item[k]),
      .proc_count_inc(rx_count_inc[k]),
      .tap_rst(tap_rx_rst[k]), .tap_valid(tap_rx_valid[k]), .tap_word(tap_rx_word[k]),
      .tap_frame_start(tap_rx_start[k])
    );

    stub_convert convert (
      .clk(proc_clk), .rst(proc_rst), .geo_wr(geo_wr_q[k]),
      .in_valid(in_valid[k]), .in_item(in_item[k]),
      .out_valid(conv_valid[k]), .out_item(conv_item[k])
    );
  end

  // Anchor link 3's edge clock in bank 2. nextpnr takes cells in name order
  // and gives a bank's first edge clock index 0, so this cell, whose name sorts
  // before link 2's gearing, puts link 3's clock on bank 2 ECLK0 and leaves
  // ECLK1 and CLKDIV1 to link 2. Ball F30 is unconnected on the board.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] anchor_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *)
  IDDRX2F eclk_anchor (
    .D(rx_anchor), .SCLK(gear_clk[3]), .ECLK(gear_edge_clk[3]), .RST(1'b0), .ALIGNWD(1'b0),
    .Q0(anchor_bits[0]), .Q1(anchor_bits[1]), .Q2(anchor_bits[2]), .Q3(anchor_bits[3])
  );

  // Transmit slot timer
  logic [7:0]      tx_slot_pos, tx_slot_event, marker_event;
  logic            marker_toggle, epoch;
  logic            timer_cmd_valid, timer_cmd_ready, tx_cmd_valid;
  logic [20:0]     timer_cmd, tx_cmd;
  logic [3:0][7:0] trailer_pos, trailer_num;
  logic [3:0]      trailer_seen, cmd_count;
  logic            align_busy, align_done, align_failed;
  logic [1:0]      align_link;

  handshake_cross #(.WIDTH(21)) timer_cmd_cross (
    .src_clk(proc_clk), .src_rst(proc_base_rst),
    .src_valid(timer_cmd_valid), .src_data(timer_cmd), .src_ready(timer_cmd_ready),
    .dst_clk(tx_clk_int), .dst_rst(tx_base_rst),
    .dst_valid(tx_cmd_valid), .dst_data(tx_cmd)
  );

  slot_timer #(.TRAILER_LAG(TRAILER_LAG)) timer (
    .clk(tx_clk_int), .rst(tx_base_rst),
    .trailer_toggle(trailer_toggle), .trailer_event(trailer_event),
    .cmd_valid(tx_cmd_valid), .cmd_align(tx_cmd[20]), .cmd_shift(tx_cmd[11:4]),
    .cmd_event_add(tx_cmd[19:12]), .cmd_locked(tx_cmd[3:0]),
    .slot_pos(tx_slot_pos), .slot_event(tx_slot_event),
    .marker_toggle(marker_toggle), .marker_event(marker_event), .epoch(epoch),
    .trailer_pos(trailer_pos), .trailer_num(trailer_num), .trailer_seen(trailer_seen),
    .align_busy(align_busy), .align_done(align_done), .align_failed(align_failed),
    .align_link(align_link), .cmd_count(cmd_count)
  );

  // Send timer status snapshots to the processing domain
  localparam int STATUS_W = 4 + 2 + 3 + 8 + 4 + 4 * 8 + 4 * 8;
  logic                status_valid;
  logic [STATUS_W-1:0] status;

  handshake_cross #(.WIDTH(STATUS_W)) timer_status_cross (
    .src_clk(tx_clk_int), .src_rst(tx_base_rst), .src_valid(1'b1),
    .src_data({cmd_count, align_link, align_failed, align_done, align_busy, tx_slot_event,
               trailer_seen, trailer_num, trailer_pos}),
    .src_ready(),
    .dst_clk(proc_clk), .dst_rst(proc_base_rst),
    .dst_valid(status_valid), .dst_data(status)
  );

  // Processing copy of the timer
  logic [6:0] slot_pos;
  logic [7:0] slot_event;
  logic       slot_aligned, slot_slipped, slot_run;

  slot_copy copy (
    .clk(proc_clk), .rst(proc_rst),
    .marker_toggle(marker_toggle), .marker_event(marker_event), .epoch(epoch),
    .slot_pos(slot_pos), .slot_event(slot_event),
    .aligned(slot_aligned), .slipped(slot_slipped)
  );

  // Register bus
  logic     bus_req_valid, bus_req_ready, bus_rsp_valid;
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;
  logic     mac_req_valid;
  bus_req_t mac_req;

  logic [7:0][2:0] mac_count_inc;

  host_mac mac (
    .mac_tx_clk(mac_tx_clk), .mac_tx90_clk(mac_tx90_clk), .mac_rst(mac_rst), .board_id(board_id),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .proc_clk(proc_clk), .proc_rst(proc_base_rst),
    .bus_req_valid(mac_req_valid), .bus_req(mac_req), .bus_req_ready(bus_req_ready),
    .bus_rsp_valid(bus_rsp_valid), .bus_rsp(bus_rsp), .count_inc(mac_count_inc)
  );

`ifdef FF_SIM_HOST
  assign sim_proc_clk  = proc_clk;
  assign bus_req_valid = sim_req_valid;
  assign bus_req       = sim_req;
  assign sim_req_ready = bus_req_ready;
  assign sim_rsp_valid = bus_rsp_valid;
  assign sim_rsp       = bus_rsp;
`else
  assign bus_req_valid = mac_req_valid;
  assign bus_req       = mac_req;
`endif

  // Status levels into the processing domain
  logic       dist_locked_sync, osc_locked_sync;
  logic [3:0] board_id_sync;

  sync_level #(.WIDTH(6)) status_sync (
    .clk(proc_clk), .rst(proc_base_rst),
    .d({board_id, osc_locked, dist_locked}), .q({board_id_sync, osc_locked_sync, dist_locked_sync})
  );

  // Counters: rx 0..31, dispatcher 32..47, sorter 48..55, tx 56..63, MAC 64..71
  logic [71:0][2:0] count_add;
  logic [15:0][1:0] dispatch_count_add;
  logic [7:0]       sorter_count_inc;
  logic [1:0][3:0]  tx_count_inc;
  logic [1:0][3:0][2:0] tx_count_delta;

  for (genvar i = 0; i < 8; i++) begin : count_map
    for (genvar k = 0; k < 4; k++) begin : rx
      assign count_add[8 * k + i] = {2'b0, i == 7 ? play_error[k] : rx_count_inc[k][i]};
    end
    assign count_add[32 + i] = {1'b0, dispatch_count_add[i]};
    assign count_add[40 + i] = {1'b0, dispatch_count_add[8 + i]};
    assign count_add[48 + i] = {2'b0, sorter_count_inc[i]};
    assign count_add[56 + i] = tx_count_delta[i / 4][i % 4];
    assign count_add[64 + i] = mac_count_inc[i];
  end

  // Table buses leave the register block registered once more here
  table_wr_t win_wr, fit_wr, tree_wr, win_wr_q, fit_wr_q, tree_wr_q;

  reg_block #(.NUM_COUNTERS(72)) regs (
    .clk(proc_clk), .rst(proc_base_rst),
    .req_valid(bus_req_valid), .req(bus_req), .req_ready(bus_req_ready),
    .rsp_valid(bus_rsp_valid), .rsp(bus_rsp),
    .units_in_reset(proc_rst_status),
    .slot_pos(slot_pos), .slot_event(slot_event),
    .slot_aligned(slot_aligned), .slot_slipped(slot_slipped), .slot_run(slot_run),
    .timer_cmd_valid(timer_cmd_valid), .timer_cmd(timer_cmd), .timer_cmd_ready(timer_cmd_ready),
    .timer_status_valid(status_valid), .timer_status(status),
    .pll_dist_locked(dist_locked_sync), .pll_osc_locked(osc_locked_sync),
    .link_locked(link_locked), .board_id(board_id_sync),
    .domain_reset(domain_reset),
    .geo_wr(geo_wr), .win_wr(win_wr), .fit_wr(fit_wr), .tree_wr(tree_wr),
    .count_add(count_add),
    .sram_reg_valid(sram_reg_valid), .sram_reg_write(sram_reg_write),
    .sram_reg_addr(sram_reg_addr), .sram_reg_wdata(sram_reg_wdata),
    .sram_reg_done(sram_reg_done), .sram_reg_error(sram_reg_error),
    .sram_reg_rdata(sram_reg_rdata)
  );

  always_ff @(posedge proc_clk or posedge proc_base_rst) begin
    if (proc_base_rst) begin
      geo_wr_q  <= '0;
      win_wr_q  <= '0;
      fit_wr_q  <= '0;
      tree_wr_q <= '0;
    end else begin
      geo_wr_q  <= geo_wr;
      win_wr_q  <= win_wr;
      fit_wr_q  <= fit_wr;
      tree_wr_q <= tree_wr;
    end
  end

  // Dispatcher
  logic [3:0]           mem_we;
  logic [3:0][8:0]      mem_addr;
  gstub_t [3:0]         mem_data;
  logic                 scan_start;
  logic [7:0]           part_valid, part_ready, result_valid, result_last;
  part_t [7:0]          part;
  scan_res_t [7:0]      result;
  logic [3:0]           fit_valid;
  tcand_t               fit_cand;
  logic                 info_valid;
  event_info_t          info;

  // The dispatcher resets synchronously, so it gets its own copy of the
  // reset, asserted with the others and released one cycle after them
  logic dispatch_rst;

  always_ff @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) dispatch_rst <= 1'b1;
    else          dispatch_rst <= 1'b0;
  end

  dispatcher dispatch (
    .clk(proc_clk), .rst(dispatch_rst),
    .slot_pos(slot_pos), .slot_event(slot_event), .slot_run(slot_run),
    .link_locked(sector_locked), .in_valid(conv_valid), .in_item(conv_item),
    .cfg_wr(win_wr_q),
    .mem_we(mem_we), .mem_addr(mem_addr), .mem_data(mem_data),
    .scan_start(scan_start),
    .part_valid(part_valid), .part(part), .part_ready(part_ready),
    .result_valid(result_valid), .result(result), .result_last(result_last),
    .fit_valid(fit_valid), .fit_cand(fit_cand),
    .info_valid(info_valid), .info(info),
    .count_add(dispatch_count_add)
  );

  // Register the stub memory broadcast twice on its way across the die. An
  // event's last stub is written near the close, 32 cycles before its scan
  // starts, so the two cycles cost no schedule.
  logic [3:0]           mem_we_1, mem_we_2;
  logic [3:0][8:0]      mem_addr_1, mem_addr_2;
  gstub_t [3:0]         mem_data_1, mem_data_2;

  always_ff @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) begin
      mem_we_1 <= '0;
      mem_we_2 <= '0;
    end else begin
      mem_we_1 <= mem_we;
      mem_we_2 <= mem_we_1;
    end
  end

  always_ff @(posedge proc_clk) begin
    mem_addr_1 <= mem_addr;
    mem_data_1 <= mem_data;
    mem_addr_2 <= mem_addr_1;
    mem_data_2 <= mem_data_1;
  end

  // Scan engines
  for (genvar i = 0; i < 8; i++) begin : scan
    scan_engine engine (
      .clk(proc_clk), .rst(proc_rst),
      .mem_we(mem_we_2), .mem_addr(mem_addr_2), .mem_data(mem_data_2),
      .win_wr(win_wr_q),
      .part_valid(part_valid[i]), .part(part[i]), .part_ready(part_ready[i]),
      .start(scan_start),
      .result_valid(result_valid[i]), .result(result[i]), .result_last(result_last[i])
    );
  end

  // Fit engines, issue j goes to engine j mod 4
  logic [3:0]    fit_out_valid;
  fitres_t [3:0] fit_out;

  for (genvar j = 0; j < 4; j++) begin : fit
    fit_engine engine (
      .clk(proc_clk), .rst(proc_rst), .cfg_wr(fit_wr_q),
      .in_valid(fit_valid[j]), .in_cand(fit_cand),
      .out_valid(fit_out_valid[j]), .out_res(fit_out[j])
    );
  end

  // Tree scorers take fit engines 0 and 2, and 1 and 3. The two engines of
  // a pair are issued at least 8 cycles apart and have the same fixed
  // latency, so their results never meet.
  logic [1:0]      score_valid;
  graded_t [1:0]   score_track;

  for (genvar s = 0; s < 2; s++) begin : scorer
    tree_scorer engine (
      .clk(proc_clk), .rst(proc_rst), .tree_wr(tree_wr_q),
      .in_valid(fit_out_valid[s] || fit_out_valid[s + 2]),
      .in_res(fit_out_valid[s] ? fit_out[s] : fit_out[s + 2]),
      .out_valid(score_valid[s]), .out_track(score_track[s])
    );
  end

  // Sorter and output links
  logic [1:0]            buf_we;
  logic [1:0][5:0]       buf_addr;
  logic [1:0][79:0]      buf_data;
  logic [1:0][1:0]       mark_valid;
  logic [1:0][1:0][7:0]  mark_event;

  track_sorter sorter (
    .clk(proc_clk), .rst(proc_rst), .slot_pos(slot_pos),
    .in_valid(score_valid), .in_track(score_track),
    .info_valid(info_valid), .info(info),
    .buf_we(buf_we), .buf_addr(buf_addr), .buf_data(buf_data),
    .mark_valid(mark_valid), .mark_event(mark_event),
    .count_inc(sorter_count_inc)
  );

  for (genvar j = 0; j < 2; j++) begin : output_link
    tx_link #(.LINK(j)) tx (
      .tx_clk(tx_clk_int), .tx90_clk(tx90_clk), .tx_rst(tx_rst),
      .slot_pos(tx_slot_pos), .slot_event(tx_slot_event),
      .proc_clk(proc_clk), .buf_we(buf_we[j]), .buf_addr(buf_addr[j]), .buf_data(buf_data[j]),
      .mark_valid(mark_valid[j]), .mark_event(mark_event[j]),
      .pin_clk(tx_clk[j]), .pin_data(tx_data[5 * j +: 5]),
      .count_inc(tx_count_inc[j]),
      .tap_word(tap_tx_word[j]), .tap_frame_start(tap_tx_start[j])
    );

    // Count in the transmit domain, which no transmit-only reset clears
    for (genvar i = 0; i < 4; i++) begin : count
      count_cross #(.WIDTH(3)) crossing (
        .src_clk(tx_clk_int), .src_rst(tx_base_rst), .src_pulse(tx_count_inc[j][i] && !tx_rst),
        .dst_clk(proc_clk), .dst_rst(proc_base_rst), .dst_delta(tx_count_delta[j][i])
      );
    end
  end

  // SRAM capture, playback and host access
  logic              play_request, play_active;
  logic [3:0][23:0]  play_word;

  // Every link delivers in the same cycles, so link 0 paces all four
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        play_valid, play_frame_start;
  /* verilator lint_on UNUSEDSIGNAL */

  // Request a playback event at the start of every fourth accepted slot. The
  // copy stands at position 0 of event 0 during a processing reset, and
  // slot_run keeps that from requesting in every cycle.
  assign play_request = slot_run && slot_pos == 7'd0 && slot_event[1:0] == 2'd0;

  playback_input playback (
    .clk(proc_clk), .rst(proc_rst), .slot_event(slot_event),
    .play_active(play_active), .play_valid(play_valid[0]),
    .play_frame_start(play_frame_start[0]), .play_word(play_word),
    .link_locked(link_locked), .link_valid(rx_valid), .link_item(rx_item),
    .sector_locked(sector_locked), .item_valid(in_valid), .item(in_item),
    .error_inc(play_error)
  );

  sram_ctrl sram (
    .sram_clk(sram_clk_int), .sram_out_clk(sram_out_clk), .sram_rst(sram_rst),
    .proc_clk(proc_clk), .proc_rst(proc_base_rst),
    .reg_valid(sram_reg_valid), .reg_write(sram_reg_write), .reg_addr(sram_reg_addr),
    .reg_wdata(sram_reg_wdata), .reg_done(sram_reg_done), .reg_error(sram_reg_error),
    .reg_rdata(sram_reg_rdata),
    .rx_clk(gear_clk), .rx_rst(tap_rx_rst), .rx_word(tap_rx_word), .rx_word_valid(tap_rx_valid),
    .rx_frame_start(tap_rx_start), .rx_locked(link_locked),
    .tx_clk(tx_clk_int), .tx_rst(tx_tap_rst), .tx_word(tap_tx_word), .tx_frame_start(tap_tx_start),
    .play_request(play_request), .play_active(play_active),
    .play_valid(play_valid), .play_word(play_word), .play_frame_start(play_frame_start),
    .pin_clk(sram_clk), .pin_cke_n(sram_cke_n), .pin_ce_n(sram_ce_n),
    .pin_adv_ld_n(sram_adv_ld_n), .pin_we_n(sram_we_n), .pin_oe_n(sram_oe_n),
    .pin_bw_n(sram_bw_n), .pin_zz(sram_zz), .pin_a(sram_a), .pin_dq(sram_dq)
  );

  // Status LEDs
  // The PLL lights come straight from the PLLs, so each one works while the
  // other PLL and the processing clock are down. The processing lights are
  // gated with PLL A's lock, because their flops hold any value without a clock.
  assign led = {dist_locked ? {slot_run, slot_aligned, link_locked} : 6'd0, osc_locked, dist_locked};

endmodule
