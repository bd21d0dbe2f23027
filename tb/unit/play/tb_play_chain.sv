// Playback chain testbench

`timescale 1ns / 1ps

module tb_play_chain;
  import ff_pkg::*;

  localparam int EVENTS    = 4;
  localparam int BAD_EVENT = 2;
  localparam int BAD_LINK  = 1;
  localparam int SLOTS     = 64;

  logic clk = 1'b0, rst = 1'b1, dispatch_rst = 1'b1;

  always #5.556 clk = !clk;

  always_ff @(posedge clk) dispatch_rst <= rst;

  // Processing copy of the slot timer, no link locked
  logic [6:0] slot_pos = '0;
  logic [7:0] slot_event = 8'd97;
  logic       slot_run = 1'b0, run_wanted = 1'b0;
  int         slot_count = 0;

  always_ff @(posedge clk) begin
    if (slot_pos == 7'(PROC_SLOT - 1)) begin
      slot_pos   <= '0;
      slot_event <= slot_event + 8'd1;
      slot_run   <= run_wanted;
      slot_count <= slot_count + 1;
    end else begin
      slot_pos <= slot_pos + 7'd1;
    end
  end

  // Playback delivery from a prefetch buffer that the bench fills
  logic             play_mode = 1'b0, event_ready = 1'b0, event_taken;
  logic [8:0]       pf_addr;
  logic [3:0][23:0] pf_data;
  logic             play_request, play_active;
  logic [3:0]       play_valid, play_frame_start;
  logic [3:0][23:0] play_word;

  assign play_request = slot_run && slot_pos == 7'd0 && slot_event[1:0] == 2'd0;

  sram_proc_side proc_side (
    .clk(clk), .rst(rst), .unit_rst(rst),
    .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(4'd0), .reg_wdata(32'd0),
    .reg_done(), .reg_error(), .reg_rdata(),
    .req_valid(), .req(), .req_ready(1'b0), .ans_valid(1'b0), .ans(33'd0),
    .play_mode(play_mode), .event_ready(event_ready), .event_taken(event_taken),
    .pf_addr(pf_addr), .pf_data(pf_data), .play_request(play_request),
    .play_active(play_active), .play_valid(play_valid), .play_word(play_word),
    .play_frame_start(play_frame_start)
  );

  logic [23:0] recorded [EVENTS * 576];
  logic [23:0] prefetch [2][144][4];

  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++) pf_data[k] <= prefetch[pf_addr[8]][pf_addr[7:0]][k];

  task automatic fill(input int half, input int event_index);
    for (int i = 0; i < 144; i++)
      for (int k = 0; k < 4; k++)
        prefetch[half][i][k] = recorded[576 * event_index + 144 * k + i];
  endtask

  // Playback input, conversion and event builder
  logic [3:0]       sector_locked, in_valid, error_inc, conv_valid;
  rx_item_t [3:0]   in_item;
  conv_item_t [3:0] conv_item;

  playback_input playback (
    .clk(clk), .rst(rst), .slot_event(slot_event),
    .play_active(play_active), .play_valid(play_valid[0]),
    .play_frame_start(play_frame_start[0]), .play_word(play_word),
    .link_locked(4'b0000), .link_valid(4'b0000), .link_item('0),
    .sector_locked(sector_locked), .item_valid(in_valid), .item(in_item),
    .error_inc(error_inc)
  );

  for (genvar k = 0; k < 4; k++) begin : link
    stub_convert convert (
      .clk(clk), .rst(rst), .geo_wr('0),
      .in_valid(in_valid[k]), .in_item(in_item[k]),
      .out_valid(conv_valid[k]), .out_item(conv_item[k])
    );
  end

  logic            info_valid, scan_start;
  event_info_t     info;
  logic [15:0][1:0] count_add;
  logic [3:0]      fit_valid;
  logic [7:0]      part_valid;

  dispatcher dispatch (
    .clk(clk), .rst(dispatch_rst),
    .slot_pos(slot_pos), .slot_event(slot_event), .slot_run(slot_run),
    .link_locked(sector_locked), .in_valid(conv_valid), .in_item(conv_item),
    .cfg_wr('0),
    .mem_we(), .mem_addr(), .mem_data(),
    .scan_start(scan_start),
    .part_valid(part_valid), .part(), .part_ready(8'hFF),
    .result_valid(8'h00), .result('0), .result_last(8'h00),
    .fit_valid(fit_valid), .fit_cand(),
    .info_valid(info_valid), .info(info),
    .count_add(count_add)
  );

  // Expected sectors of each played event, by its number
  logic [3:0] expect_empty [int];
  bit         accepted_at_close [int];
  bit         seen [int];
  int         errors = 0, takes = 0, aborts = 0, bad_accepted = 0;
  int         wrong = 0, unlocked = 0, missing = 0, bad = 0, accepted = 0, parts = 0;
  int         error_pulses = 0, bad_taken = 0, closes_outside = 0;
  int         abort_number = -1;

  task automatic error(input string what);
    if (errors < 10) $display("- chain: %s", what);
    errors++;
  endtask

  // Note the number that each taken event must carry
  always @(posedge clk) begin
    if (event_taken) begin
      automatic int number = (slot_event + 2) % 256;
      if (slot_pos != 7'd1 || !slot_run)
        error($sformatf("event taken at slot position %0d, slot_run %b", slot_pos, slot_run));
      expect_empty[number] = (takes % EVENTS == BAD_EVENT) ? 4'(1 << BAD_LINK) : 4'b0000;
      bad_taken += int'(takes % EVENTS == BAD_EVENT);
      takes++;
    end
    if (slot_pos == 7'(T_CLOSE)) begin
      accepted_at_close[slot_event] = slot_run;
      closes_outside += int'(slot_run && !play_active);
    end
    if (info_valid) begin
      seen[info.event_num] = 1'b1;
      if (expect_empty.exists(info.event_num)) begin
        if (info.sector_empty !== expect_empty[info.event_num])
          error($sformatf("event %0d sectors empty %b, expected %b", info.event_num,
                          info.sector_empty, expect_empty[info.event_num]));
      end else if (info.sector_empty !== 4'b1111) begin
        error($sformatf("event %0d without playback has sectors %b", info.event_num,
                        info.sector_empty));
      end
    end
    // Played frames reach the event builder at fixed cycles after the request slot's E
    if (conv_valid[0] && conv_item[0].kind == ITEM_HEADER && slot_pos != 7'd14)
      error($sformatf("played header at the event builder at slot position %0d", slot_pos));
    if (conv_valid[0] && conv_item[0].kind == ITEM_END && slot_pos != 7'(157 - PROC_SLOT))
      error($sformatf("played frame end at the event builder at slot position %0d", slot_pos));

    wrong        += count_add[5];
    unlocked     += count_add[6];
    missing      += count_add[7];
    bad          += count_add[8];
    accepted     += count_add[9];
    error_pulses += $countones(error_inc);
    parts        += $countones(part_valid);
    if (^{info_valid, count_add, sector_locked, in_valid} === 1'bx)
      error("unknown control output");
  end

  // Fetch the next event into the free half after each take, as the SRAM domain does,
  // and start again after the end of playback
  bit abort_now = 1'b0;

  initial begin : fetch
    int    half, wait_left;
    string folder;
    if (!$value$plusargs("chain=%s", folder)) begin
      $display("FAIL chain: no +chain folder");
      $display("play: 0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/events.hex"}, recorded);

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (3 * PROC_SLOT) @(posedge clk);
    run_wanted <= 1'b1;

    half = 0;
    wait_left = 1;
    play_mode <= 1'b1;
    forever begin
      @(posedge clk);
      event_ready <= 1'b0;
      if (abort_now) begin
        abort_now = 1'b0;
        play_mode <= 1'b0;
        aborts++;
        repeat (2 * PROC_SLOT) @(posedge clk);
        play_mode <= 1'b1;
        half = 0;
        wait_left = 1;
      end else if (event_taken) begin
        wait_left = 100;
      end else if (wait_left > 0) begin
        wait_left--;
        if (wait_left == 0) begin
          fill(half, takes % EVENTS);
          event_ready <= 1'b1;
          half = 1 - half;
        end
      end
    end
  end

  // End playback in the middle of the sixth event's frames
  initial begin : abort
    wait (takes == 6);
    @(posedge clk);
    while (!play_valid[0]) @(posedge clk);
    repeat (60) @(posedge clk);
    abort_number = (slot_event + 2) % 256;
    expect_empty[abort_number] = 4'b1111;
    abort_now = 1'b1;
  end

  // Stop accepting for a while, then run to the end and report
  initial begin : finish
    int passed, failed, played, played_bad;
    wait (slot_count == 30);
    run_wanted <= 1'b0;
    wait (slot_count == 38);
    run_wanted <= 1'b1;
    wait (slot_count == SLOTS - 6);
    run_wanted <= 1'b0;
    wait (slot_count == SLOTS);

    played = 0;
    played_bad = 0;
    foreach (expect_empty[number]) begin
      if (!accepted_at_close.exists(number)) continue;
      if (accepted_at_close[number] && !seen.exists(number))
        error($sformatf("played event %0d accepted at its close but never summarized", number));
      if (!accepted_at_close[number] && seen.exists(number))
        error($sformatf("played event %0d summarized although not accepted", number));
      if (accepted_at_close[number] && number != abort_number) played++;
      if (accepted_at_close[number] && expect_empty[number] == 4'(1 << BAD_LINK)) played_bad++;
    end

    passed = 0;
    failed = 0;
    $display("play: chain %0d slots, %0d events taken, %0d played and accepted, %0d accepted in all",
             SLOTS, takes, played, accepted);
    $display("play: chain counts wrong event %0d, unlocked %0d, missing %0d, bad frames %0d, playback errors %0d",
             wrong, unlocked, missing, bad, error_pulses);
    if (errors == 0 && takes >= 8 && played >= 6) begin
      $display("PASS chain_close (%0d played events, sectors as recorded)", played);
      passed++;
    end else begin
      $display("FAIL chain_close (%0d errors, %0d taken, %0d played)", errors, takes, played);
      failed++;
    end
    // Sectors are unlocked only at closes outside playback, with no link locked
    if (wrong == 0 && unlocked == 4 * closes_outside && parts == 0 && bad == played_bad &&
        played_bad > 0 && missing + unlocked == 4 * (accepted - played)) begin
      $display("PASS chain_counts (no wrong event, %0d bad, %0d missing, %0d unlocked at %0d closes outside playback)",
               bad, missing, unlocked, closes_outside);
      passed++;
    end else begin
      $display("FAIL chain_counts (wrong event %0d, unlocked %0d of %0d, parts %0d, bad %0d of %0d, missing and unlocked %0d of %0d)",
               wrong, unlocked, 4 * closes_outside, parts, bad, played_bad, missing + unlocked,
               4 * (accepted - played));
      failed++;
    end
    if (error_pulses == bad_taken + 4 * aborts && aborts == 1) begin
      $display("PASS chain_errors (%0d bad played frames, %0d cut frames)", bad_taken, 4 * aborts);
      passed++;
    end else begin
      $display("FAIL chain_errors (playback errors %0d, expected %0d bad and %0d cut)", error_pulses,
               bad_taken, 4 * aborts);
      failed++;
    end
    $display("play: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
