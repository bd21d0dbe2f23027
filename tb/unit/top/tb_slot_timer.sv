// Slot timer, alignment and processing copy testbench

`timescale 1ns / 1ps

module tb_slot_timer;
  import ff_pkg::*;

  localparam int TRAILER_LAG = 12;

  // Transmit and processing clocks in the exact 4:3 ratio, 12 and 16 time units
  logic tx_clk = 1'b0, proc_clk = 1'b0, rx_clk = 1'b0;
  always #6 tx_clk = ~tx_clk;
  always #8 proc_clk = ~proc_clk;
  initial begin
    #5;
    forever #6 rx_clk = ~rx_clk;
  end

  logic tx_rst = 1'b1, proc_rst = 1'b1;

  // Trailer sources, one per link, in a receive domain
  logic [3:0]      trailer_toggle = '0;
  logic [3:0][7:0] trailer_event = '0;

  logic            cmd_valid = 1'b0, cmd_align = 1'b0;
  logic [7:0]      cmd_shift = '0, cmd_event_add = '0;
  logic [3:0]      cmd_locked = '0;

  logic [7:0]      slot_pos, slot_event, marker_event;
  logic            marker_toggle, epoch;
  logic [3:0][7:0] trailer_pos, trailer_num;
  logic [3:0]      trailer_seen, cmd_count;
  logic            align_busy, align_done, align_failed;
  logic [1:0]      align_link;

  slot_timer #(.TRAILER_LAG(TRAILER_LAG)) timer (
    .clk(tx_clk), .rst(tx_rst),
    .trailer_toggle(trailer_toggle), .trailer_event(trailer_event),
    .cmd_valid(cmd_valid), .cmd_align(cmd_align), .cmd_shift(cmd_shift),
    .cmd_event_add(cmd_event_add), .cmd_locked(cmd_locked),
    .slot_pos(slot_pos), .slot_event(slot_event),
    .marker_toggle(marker_toggle), .marker_event(marker_event), .epoch(epoch),
    .trailer_pos(trailer_pos), .trailer_num(trailer_num), .trailer_seen(trailer_seen),
    .align_busy(align_busy), .align_done(align_done), .align_failed(align_failed),
    .align_link(align_link), .cmd_count(cmd_count)
  );

  // Route the phase epoch slower than the marker by almost a processing cycle,
  // the worst that the crossing bound allows
  logic epoch_late;
  assign #15 epoch_late = epoch;

  logic [6:0] copy_pos;
  logic [7:0] copy_event;
  logic       copy_aligned, copy_slipped;

  slot_copy copy (
    .clk(proc_clk), .rst(proc_rst),
    .marker_toggle(marker_toggle), .marker_event(marker_event), .epoch(epoch_late),
    .slot_pos(copy_pos), .slot_event(copy_event),
    .aligned(copy_aligned), .slipped(copy_slipped)
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Link frames: each link sends a trailer every 144 receive cycles, at a
  // receive cycle chosen by its offset from the transmit timer.
  int   link_offset [4];
  bit   link_on [4];
  int   link_skip [4];
  int   rx_cycle = 0;
  logic [7:0] link_event [4];

  always @(posedge rx_clk) begin
    rx_cycle <= rx_cycle + 1;
    for (int k = 0; k < 4; k++) begin
      if (link_on[k] && (rx_cycle % 144) == link_offset[k]) begin
        // A bad frame flips no toggle but still takes its event number
        if (link_skip[k] > 0) begin
          link_skip[k] <= link_skip[k] - 1;
        end else begin
          trailer_toggle[k] <= ~trailer_toggle[k];
          trailer_event[k]  <= link_event[k];
        end
        link_event[k] <= link_event[k] + 1'b1;
      end
    end
  end

  task automatic tx_cycles(input int n);
    repeat (n) @(posedge tx_clk);
  endtask

  task automatic send_cmd(input bit align, input logic [7:0] shift, input logic [7:0] add,
                          input logic [3:0] locked);
    @(negedge tx_clk);
    cmd_valid = 1'b1; cmd_align = align; cmd_shift = shift; cmd_event_add = add; cmd_locked = locked;
    @(negedge tx_clk);
    cmd_valid = 1'b0;
  endtask

  // Set the link offsets so that the measured positions take given values
  task automatic place_links(input int p0, input int p1, input int p2, input int p3);
    int want [4];
    want = '{p0, p1, p2, p3};
    // Measure the position that offset 0 gives, then shift every link from it
    for (int k = 0; k < 4; k++) begin
      link_offset[k] = 0;
      link_on[k] = 1'b0;
    end
    link_on[0] = 1'b1;
    tx_cycles(2 * 144 + 20);
    for (int k = 0; k < 4; k++) begin
      link_offset[k] = ((want[k] - int'(trailer_pos[0])) % 144 + 144) % 144;
      link_on[k] = 1'b1;
    end
    tx_cycles(3 * 144);
  endtask

  // Wait for an align to finish
  task automatic wait_align(output bit done, output bit fail);
    int guard = 0;
    tx_cycles(4);
    while (align_busy && guard < 1000) begin
      tx_cycles(1);
      guard++;
    end
    done = align_done;
    fail = align_failed;
  endtask

  // Transmit position 0 starts, then the copy must reach position 0 within
  // one processing cycle
  realtime tx_zero_time, copy_zero_time;
  always @(posedge tx_clk) if (slot_pos == 8'd143) tx_zero_time = $realtime;
  always @(posedge proc_clk) if (copy_pos == 7'd107) copy_zero_time = $realtime;

  task automatic check_copy(input string when);
    int guard = 0;
    tx_cycles(10);
    while (!copy_aligned && guard < 400) begin
      @(posedge proc_clk);
      guard++;
    end
    @(posedge proc_clk iff copy_pos == 7'd107);
    @(posedge proc_clk iff copy_pos == 7'd50);
    check(copy_aligned, {when, ": copy aligned"});
    check(copy_zero_time - tx_zero_time >= 0.0 && copy_zero_time - tx_zero_time <= 16.0,
          $sformatf("%s: copy position 0 starts %0.1f units after E (0 to 16)", when,
                    copy_zero_time - tx_zero_time));
    check(copy_event == slot_event,
          $sformatf("%s: copy event %0d equals timer event %0d", when, copy_event, slot_event));
  endtask

  bit done, fail;
  int expect_pos;

  initial begin
    for (int k = 0; k < 4; k++) begin
      link_offset[k] = 0; link_on[k] = 1'b0; link_skip[k] = 0; link_event[k] = 8'(10 * k + 40);
    end

    #100 tx_rst = 1'b0;
    #30  proc_rst = 1'b0;

    // Count and event number
    @(posedge tx_clk iff slot_pos == 8'd143);
    @(posedge tx_clk);
    check(slot_pos == 8'd0, "timer wraps from 143 to 0");
    begin
      logic [7:0] e0;
      e0 = slot_event;
      tx_cycles(144);
      check(slot_event == e0 + 8'd1, "event number counts once per slot");
    end

    // The copy aligns after reset from the first marker
    check_copy("after reset");

    // Align across the wrap: positions 110, 115, 120, 10 pick link 3
    link_event[3] = 8'd77;
    place_links(110, 115, 120, 10);
    check(trailer_pos[0] == 8'd110 && trailer_pos[3] == 8'd10,
          $sformatf("positions placed %0d %0d %0d %0d", trailer_pos[0], trailer_pos[1],
                    trailer_pos[2], trailer_pos[3]));
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(done && !fail && align_link == 2'd3, $sformatf("align 110/115/120/10 picks link %0d", align_link));
    tx_cycles(2 * 144);
    check(trailer_pos[3] == 8'(TRAILER_LAG), $sformatf("link 3 trailer now at %0d", trailer_pos[3]));
    check(trailer_pos[0] == 8'(110 + TRAILER_LAG - 10), $sformatf("link 0 trailer moved to %0d", trailer_pos[0]));
    check(trailer_num[3] == slot_event - (slot_pos < 8'(TRAILER_LAG) ? 8'd1 : 8'd0),
          $sformatf("event of link 3's last frame %0d matches its slot (timer %0d at %0d)",
                    trailer_num[3], slot_event, slot_pos));

    // The copy drops its alignment on the phase change and comes back
    check_copy("after align");

    // No wrap: the latest trailer is the largest position
    place_links(20, 25, 30, 35);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(done && align_link == 2'd3, $sformatf("align 20/25/30/35 picks link %0d", align_link));

    // A link that is not locked is left out
    place_links(110, 115, 120, 10);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b0111);
    wait_align(done, fail);
    check(done && align_link == 2'd2, $sformatf("align without link 3 picks link %0d", align_link));

    // One bad frame of the latest link, then an align 200 cycles after its
    // last good trailer, when that trailer is older than one slot
    place_links(110, 115, 120, 10);
    @(posedge rx_clk iff (rx_cycle % 144) == link_offset[3] + 1);
    link_skip[3] = 1;
    tx_cycles(200 - 2);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(done && !fail && align_link == 2'd3,
          $sformatf("align after a bad frame of the latest link picks link %0d (done %0d)", align_link, done));

    // Both sides of the wrap with the gap in the middle: 130, 5, 140, 60
    place_links(130, 5, 140, 60);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(done && align_link == 2'd3, $sformatf("align 130/5/140/60 picks link %0d", align_link));

    // Equal positions: the higher link number is the later one
    place_links(50, 50, 40, 45);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(done && align_link == 2'd1, $sformatf("align 50/50/40/45 picks link %0d", align_link));

    // Equal positions with link 3, which the search reaches from the other end
    place_links(60, 40, 45, 60);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(done && align_link == 2'd3, $sformatf("align 60/40/45/60 picks link %0d", align_link));

    // One link alone
    send_cmd(1'b1, 8'd0, 8'd0, 4'b0100);
    wait_align(done, fail);
    check(done && align_link == 2'd2, $sformatf("align on link 2 alone picks link %0d", align_link));

    // No usable link fails
    send_cmd(1'b1, 8'd0, 8'd0, 4'b0000);
    wait_align(done, fail);
    check(!done && fail, "align with no locked link fails");

    // A locked link that stops sending times out
    for (int k = 0; k < 4; k++) link_on[k] = 1'b0;
    tx_cycles(200);
    send_cmd(1'b1, 8'd0, 8'd0, 4'b1111);
    wait_align(done, fail);
    check(!done && fail, "align on stale positions fails");

    // Shift by 100 cycles and add 5 to the event number
    @(posedge tx_clk iff slot_pos == 8'd20);
    begin
      logic [7:0] e0;
      e0 = slot_event;
      send_cmd(1'b0, 8'd100, 8'd5, 4'b0000);
      // The command lands in the cycle after the negedge that follows position 20
      expect_pos = (21 + 1 + 100) % 144;
      check(slot_pos == 8'(expect_pos), $sformatf("shift 100 from 21 lands on %0d (expected %0d)",
                                                  slot_pos, expect_pos));
      check(slot_event == e0 + 8'd5, $sformatf("event add 5 gives %0d", slot_event));
      repeat (6) @(posedge proc_clk);
      check(!copy_aligned, "copy drops its alignment after a shift");
    end
    check_copy("after shift");

    // A shift across position 0 counts the event like a wrap
    @(posedge tx_clk iff slot_pos == 8'd100);
    begin
      logic [7:0] e0;
      e0 = slot_event;
      send_cmd(1'b0, 8'd60, 8'd0, 4'b0000);
      check(slot_pos == 8'((101 + 1 + 60) % 144), $sformatf("shift 60 from 101 lands on %0d", slot_pos));
      check(slot_event == e0 + 8'd1, "shift across position 0 counts one event");
    end
    check_copy("after shift across the wrap");

    // Shift by the largest value late in the slot, where the sum passes 255
    @(posedge tx_clk iff slot_pos == 8'd140);
    begin
      logic [7:0] e0;
      e0 = slot_event;
      send_cmd(1'b0, 8'd143, 8'd0, 4'b0000);
      check(slot_pos == 8'((141 + 1 + 143) % 144), $sformatf("shift 143 from 141 lands on %0d", slot_pos));
      check(slot_event == e0 + 8'd1, "shift 143 from 141 counts one event");
    end
    check_copy("after the largest shift");

    // A shift that lands just before position 0 sends no marker until the
    // slow epoch has reached the copy
    @(posedge tx_clk iff slot_pos == 8'd60);
    send_cmd(1'b0, 8'd81, 8'd0, 4'b0000);
    check(slot_pos == 8'd143, $sformatf("shift 81 from 61 lands on %0d", slot_pos));
    check_copy("after a shift onto position 143");
    check(!copy_slipped, "no marker seen off its place after a shift onto position 143");

    // The copy stays unaligned from its reset to the next marker. Reset it in
    // two slots in a row, so the marker toggle is high during one of them.
    for (int r = 0; r < 2; r++) begin
      bit early = 1'b0;
      @(posedge proc_clk iff copy_pos == 7'd40);
      proc_rst = 1'b1;
      repeat (3) @(posedge proc_clk);
      proc_rst = 1'b0;
      while (!copy_aligned) begin
        @(posedge proc_clk);
        if (copy_aligned && !(slot_pos <= 8'd6)) early = 1'b1;
      end
      check(!early, $sformatf("copy realigns only at a marker, marker toggle %0d (timer at %0d)",
                              marker_toggle, slot_pos));
      check_copy($sformatf("after processing reset %0d", r));
    end
    check(!copy_slipped, "copy never saw a marker off its place");

    $display("slot timer: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Guard against a hang
  initial begin
    #20000000;
    $display("FAIL time-out");
    $display("slot timer: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
