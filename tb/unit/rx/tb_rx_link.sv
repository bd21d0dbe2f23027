// Receiver testbench

`timescale 1ns/1ps

module tb_rx_link;
  import ff_pkg::*;

  localparam int  MAX_WORDS = 144 * 250;
  localparam int  MAX_ITEMS = 20000;
  localparam real UI        = 1000.0 / 480.0;     // bit period, ns
  localparam real PROC_HALF = 1000.0 / 90.0 / 2.0;
  localparam real RX_CYCLE  = 1000.0 / 120.0;
  localparam real START     = 300.0;              // first bit of slot 0

  // Design
  logic       pin_clk = 1'b0;
  logic [5:0] pin_data = '0;
  logic       proc_clk = 1'b0;
  logic       proc_rst = 1'b1;
  logic       trailer_toggle;
  logic       gear_edge_clk, gear_clk;
  logic [7:0] trailer_event;
  logic       proc_locked;
  logic       proc_valid;
  rx_item_t   proc_item;
  logic [7:0] proc_count_inc;

  // SRAM capture taps, not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tap_rst, tap_valid, tap_frame_start;
  logic [23:0] tap_word;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_link dut (.*);

  always #(PROC_HALF) proc_clk = ~proc_clk;

  // Vectors
  logic [23:0] words [MAX_WORDS];
  logic [67:0] items [MAX_ITEMS];
  int          slot_count, item_count;
  int          slot_first [256];
  string       frame_dir;

  // Link settings
  int  phase;
  int  skew [6];
  real wander_amplitude = 0.0;
  real wander_period    = 1.0;
  bit  configured       = 1'b0;
  real stop_begin, stop_end;

  function automatic real bit_time(input longint k);
    real t;
    t = START + k * UI;
    return t + wander_amplitude * $sin(2.0 * 3.14159265 * t / wander_period);
  endfunction

  function automatic logic lane_bit(input int lane, input longint k);
    longint n;
    n = k - phase - skew[lane];
    if (n < 0 || n / 4 >= longint'(slot_count) * 144) return 1'b0;
    return words[n / 4][4 * lane + 3 - int'(n % 4)];
  endfunction

  function automatic logic stopped(input real t);
    return t >= stop_begin && t < stop_end;
  endfunction

  // Serialize, with the clock edge in the middle of every bit
  initial begin
    longint k;
    real    t;
    k = -64;
    wait (configured);
    forever begin
      t = bit_time(k);
      if (t > $realtime) #(t - $realtime);
      for (int l = 0; l < 6; l++) pin_data[l] = stopped(t) ? 1'b0 : lane_bit(l, k);
      t = t + UI / 2.0;
      if (t > $realtime) #(t - $realtime);
      pin_clk = stopped(t) ? 1'b0 : (k % 2 == 0);
      k++;
    end
  end

  // Scoreboard
  int     matched = 0, mismatched = 0, stale = 0, cut = 0, unexpected_cut = 0;
  int     current = -1;
  int     last_slot = -1;
  bit     in_frame = 1'b0;
  bit     disturbed = 1'b0;
  int     ends_seen = 0, good_ends = 0, crc_bad_ends = 0, format_bad_ends = 0;
  int     good_run = 0;
  int     lock_checks_failed = 0;
  int     count_total [8];
  int     unknown_outputs = 0;
  int     locks = 0, unlocks = 0;
  bit     locked_seen = 1'b0;
  real    lock_time [$];
  longint trailer_toggles = 0;
  logic   trailer_seen = 1'b0;
  int     last_good_event = -1;
  real    end_latency_max = 0.0;
  int     end_latency_count = 0;

  function automatic logic [49:0] expected_item(input int index);
    return {items[index][49:48], items[index][47:0]};
  endfunction

  always @(posedge proc_clk) begin
    // Count in reset too, as the counters do, which the processing reset leaves alone
    for (int b = 0; b < 8; b++) count_total[b] += int'(proc_count_inc[b]);
    if (!proc_rst) begin
      // Reduce with XOR to find unknown bits, which works in every simulator
      if ((^{proc_valid, proc_locked, proc_count_inc}) === 1'bx || (proc_valid && (^proc_item) === 1'bx))
        unknown_outputs++;
      if (proc_count_inc[3] || proc_count_inc[4]) begin
        disturbed = 1'b1;
        good_run  = 0;
      end

      if (proc_valid) begin
        if (proc_item.kind == ITEM_HEADER) begin
          int slot;
          slot = int'(proc_item.payload[11:4]);
          if (in_frame) begin
            if (disturbed) cut++;
            else begin
              unexpected_cut++;
              $display("  frame %0d cut without a disturbance at %.2f us", last_slot, ($realtime - START) / 1000.0);
            end
          end
          if (slot <= last_slot || slot >= slot_count) begin
            stale++;
            in_frame = 1'b0;
          end else begin
            current   = slot_first[slot];
            last_slot = slot;
            in_frame  = 1'b1;
            disturbed = 1'b0;
            if ({proc_item.kind, proc_item.payload} === expected_item(current)) matched++;
            else mismatched++;
          end
        end else if (!in_frame) begin
          stale++;
        end else begin
          current++;
          if (int'(items[current][67:52]) == last_slot
              && {proc_item.kind, proc_item.payload} === expected_item(current)) begin
            matched++;
          end else begin
            if (mismatched < 5) $display("  slot %0d item %0d: got %013h, expected %013h", last_slot, current,
                                         {proc_item.kind, proc_item.payload}, expected_item(current));
            mismatched++;
          end
          if (proc_item.kind == ITEM_END) begin
            real latency;
            in_frame = 1'b0;
            ends_seen++;
            if (proc_item.payload[2]) begin
              good_ends++;
              good_run++;
              last_good_event = last_slot;
            end else begin
              good_run = 0;
            end
            if (!proc_item.payload[1]) crc_bad_ends++;
            if (!proc_item.payload[0]) format_bad_ends++;
            // Time from the last trailer bit at the pins to this item
            latency = ($realtime - bit_time(longint'(last_slot * 144 + 144) * 4 + phase)) / (2.0 * PROC_HALF);
            if (latency > end_latency_max) end_latency_max = latency;
            end_latency_count++;
          end
        end
      end

      if (proc_locked && !locked_seen) begin
        locks++;
        lock_time.push_back($realtime);
        if (good_run != 2) begin
          $display("  lock after %0d good frames", good_run);
          lock_checks_failed++;
        end
      end
      if (!proc_locked && locked_seen) unlocks++;
      locked_seen = proc_locked;
    end else begin
      // A processing reset cuts the frame in flight, restarts the lock count and
      // loses the lock
      if (locked_seen) unlocks++;
      disturbed   = 1'b1;
      good_run    = 0;
      locked_seen = 1'b0;
    end
  end

  // Deepest crossing FIFO fill seen by the writer
  int fifo_level_max = 0;

  always @(posedge dut.gearing.rx_clk) begin
    if (int'(dut.core.fifo.wr_level) > fifo_level_max && !dut.core.rx_rst) fifo_level_max = int'(dut.core.fifo.wr_level);
  end

  always @(posedge dut.gearing.rx_clk) begin
    if (trailer_toggle !== trailer_seen) trailer_toggles++;
    trailer_seen <= trailer_toggle;
  end

  // Pins to aligned word, measured on the header of every frame
  real word_latency_max = 0.0;

  always @(posedge dut.gearing.rx_clk) begin
    if (dut.core.word_valid && dut.core.word_index == 8'd0) begin
      real   latency;
      int    slot;
      slot    = int'((($realtime - START) / UI - phase) / 576.0);
      latency = ($realtime - bit_time(longint'(slot) * 576 + phase + 4)) / RX_CYCLE;
      if (latency > word_latency_max && latency < 20.0) word_latency_max = latency;
    end
  end

  // Checks
  int checks_failed = 0;

  task automatic report(input string name, input bit ok);
    $display("%s %s", ok ? "PASS" : "FAIL", name);
    if (!ok) checks_failed++;
  endtask

  task automatic wait_until(input real t);
    while ($realtime < t) #(100.0);
  endtask

  initial begin
    int  seed;
    int  fd;
    real t_lock_first, reset_at, relock_clock, relock_reset;
    int  slots_run;
    int  realign_before, lost_before;

    if (!$value$plusargs("frames=%s", frame_dir)) $fatal(1, "no +frames= given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({frame_dir, "/words.hex"}, words);
    $readmemh({frame_dir, "/items.hex"}, items);
    fd = $fopen({frame_dir, "/sizes.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d %d", slot_count, item_count) != 2) $fatal(1, "cannot read sizes");
    $fclose(fd);
    for (int i = item_count - 1; i >= 0; i--) slot_first[int'(items[i][67:52])] = i;

    // Random bit phase, lane skew within one word and slow wander
    phase = $urandom_range(3);
    for (int l = 0; l < 6; l++) skew[l] = $urandom_range(8) - 4;
    wander_amplitude = 1.0 + $urandom_range(1000) / 1000.0;
    wander_period    = 40000.0 + $urandom_range(20000);
    stop_begin       = START + (55.0 + $urandom_range(99) / 100.0) * 1200.0;
    stop_end         = stop_begin + 10000.0;
    $display("rx tb: seed %0d, phase %0d, skew %0d %0d %0d %0d %0d %0d, wander %.2f ns over %.0f ns",
             seed, phase, skew[0], skew[1], skew[2], skew[3], skew[4], skew[5], wander_amplitude, wander_period);
    $display("rx tb: %0d slots, %0d expected items", slot_count, item_count);
    configured = 1'b1;

    // Leave the processing reset after the link clock runs
    #(200.0);
    @(negedge proc_clk);
    proc_rst = 1'b0;

    // First lock
    wait (proc_locked);
    t_lock_first = $realtime;
    $display("rx tb: first lock after %.2f us", (t_lock_first - START) / 1000.0);
    report("first lock within 100 us", t_lock_first - START < 100000.0);

    // Single errors, then four CRC failures in a row, which realign
    $display("rx tb: error frames");
    wait_until(START + 29.0 * 1200.0);
    report("single CRC and format errors keep the lock", count_total[2] == 0 && proc_locked);
    realign_before = count_total[4];
    wait_until(START + 40.0 * 1200.0);
    report("four CRC failures realign", count_total[4] == realign_before + 1 && count_total[2] == 1);
    wait (proc_locked);
    $display("rx tb: locked again after the CRC burst at %.2f us", ($realtime - START) / 1000.0);

    // Clock stop of 10 us in mid-frame
    $display("rx tb: clock stop at %.2f us", (stop_begin - START) / 1000.0);
    wait_until(stop_begin);
    wait (!proc_locked);
    report("clock loss drops the lock", ($realtime - stop_begin) < 2000.0);
    wait_until(stop_end);
    wait (proc_locked);
    relock_clock = $realtime - stop_end;
    $display("rx tb: relock %.2f us after the clock returned", relock_clock / 1000.0);
    report("relock within 100 us of the clock returning", relock_clock < 100000.0);
    report("clock loss counted once", count_total[3] == 1);

    // Processing reset in mid-traffic, then look at the first cycle after it
    wait_until($realtime + 10000.0 + $urandom_range(1200));
    $display("rx tb: processing reset at %.2f us", ($realtime - START) / 1000.0);
    #(3.0);
    lost_before = count_total[2];
    proc_rst = 1'b1;
    repeat (4) @(posedge proc_clk);
    @(negedge proc_clk);
    proc_rst = 1'b0;
    reset_at = $realtime;
    @(posedge proc_clk);
    #(0.1);
    report("first cycle after reset: no item, no lock, no unknown",
           proc_valid === 1'b0 && proc_locked === 1'b0 && (^proc_count_inc) !== 1'bx);
    report("processing reset of the locked link counts one lock loss", count_total[2] == lost_before + 1);
    wait (proc_locked);
    relock_reset = $realtime - reset_at;
    $display("rx tb: relock %.2f us after the processing reset", relock_reset / 1000.0);
    report("relock within 100 us of the processing reset", relock_reset < 100000.0);

    // Drain the remaining frames
    slots_run = slot_count - 2;
    wait_until(START + slots_run * 1200.0 + 500.0);

    report("every delivered item matches its frame", mismatched == 0 && matched > 1000);
    report("no stale or out-of-order item", stale == 0);
    report("frames cut only by a disturbance", unexpected_cut == 0);
    report("lock after exactly two good frames", lock_checks_failed == 0 && locks >= 4);
    report("CRC and format counters match the frames", count_total[0] == crc_bad_ends
           && count_total[1] == format_bad_ends && crc_bad_ends >= 5 && format_bad_ends >= 3);
    report("lock and relock counters match", count_total[5] == locks && count_total[2] == unlocks);
    report("no FIFO overflow", count_total[6] == 0 && count_total[7] == 0 && fifo_level_max < 16);
    report("no unknown output", unknown_outputs == 0);
    $display("rx tb: %0d trailer toggles, last trailer event %0d, last good frame %0d", trailer_toggles,
             trailer_event, last_good_event);
    report("trailer toggles on good frames", trailer_toggles >= good_ends && trailer_toggles <= good_ends + 3
           && int'(trailer_event) == (last_good_event & 255));

    $display("rx tb: %0d items matched, %0d mismatched, %0d stale, %0d frames cut, %0d frames ended (%0d good)",
             matched, mismatched, stale, cut, ends_seen, good_ends);
    $display("rx tb: counters crc %0d format %0d lock-lost %0d clock-lost %0d realign %0d relock %0d overflow %0d",
             count_total[0], count_total[1], count_total[2], count_total[3], count_total[4], count_total[5],
             count_total[6]);
    $display("rx tb: crossing FIFO fill at most %0d of 16", fifo_level_max);
    $display("rx tb: latency pins to aligned header word at most %.2f receive cycles", word_latency_max);
    $display("rx tb: latency last trailer bit to END item at most %.2f processing cycles over %0d frames",
             end_latency_max, end_latency_count);
    $display("rx tb: %0d checks failed", checks_failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(400000.0);
    $display("FAIL time-out");
    $display("rx tb: %0d checks failed", checks_failed + 1);
    $finish;
  end

endmodule
