// Link watchdog, resets and lock

module rx_monitor
  import ff_pkg::*;
(
  input  logic       proc_clk,
  input  logic       proc_rst,

  // clock-present bit from the receive domain, unsynchronized
  input  logic       present,

  // crossing FIFO read side
  input  logic       fifo_valid,
  input  rx_item_t   fifo_item,
  input  logic       overflow,

  output logic       link_reset,
  output logic       proc_locked,
  output logic       proc_valid,
  output rx_item_t   proc_item,
  output logic [7:0] count_inc
);

  localparam int LOST_CYCLES   = 32;
  localparam int STEADY_CYCLES = 64;
  localparam int STEADY_GAP    = 8;
  localparam int REALIGN_PULSE = 16;
  localparam int LOCK_GOOD     = 2;
  localparam int UNLOCK_BAD    = 4;
  localparam int REALIGN_CRC   = 4;

  localparam int C_CRC      = 0;
  localparam int C_FORMAT   = 1;
  localparam int C_LOCK     = 2;
  localparam int C_CLOCK    = 3;
  localparam int C_REALIGN  = 4;
  localparam int C_RELOCK   = 5;
  localparam int C_OVERFLOW = 6;

  // Watch the clock-present bit
  logic present_sync, present_seen, changed;
  logic [5:0] gap;
  logic [6:0] steady;
  logic       clock_ok, toggling, clock_lost;

  sync_level present_cross (
    .clk(proc_clk), .rst(proc_rst), .d(present), .q(present_sync)
  );

  assign changed    = present_sync != present_seen;
  assign toggling   = changed || gap < 6'(STEADY_GAP - 1);
  assign clock_lost = clock_ok && !changed && gap == 6'(LOST_CYCLES - 1);

  always_ff @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) begin
      present_seen <= 1'b0;
      gap          <= '0;
      steady       <= '0;
      clock_ok     <= 1'b0;
    end else begin
      present_seen <= present_sync;
      gap          <= changed ? 6'd0 : (gap == 6'd63 ? gap : gap + 6'd1);
      if (clock_ok) begin
        steady <= '0;
        if (clock_lost) clock_ok <= 1'b0;
      end else if (!toggling) begin
        steady <= '0;
      end else if (steady == 7'(STEADY_CYCLES - 1)) begin
        clock_ok <= 1'b1;
      end else begin
        steady <= steady + 7'd1;
      end
    end
  end

  // Frame results and decisions
  logic       frame_end, frame_ok, crc_ok, format_ok;
  logic [1:0] good_run;
  logic [2:0] bad_run, crc_run;
  logic       lock_now, unlock_now, realign_now;

  // Register the crossing FIFO output. Hold back the item that follows a
  // realignment or clock loss decision, because the FIFO reset comes one
  // cycle later and would cut its frame.
  always_ff @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) proc_valid <= 1'b0;
    else          proc_valid <= fifo_valid && !realign_now && !clock_lost;
  end

  always_ff @(posedge proc_clk) proc_item <= fifo_item;

  // Count frames for lock and realignment. The reset output has a copy for
  // synchronous use, which keeps the flop that drives asynchronous resets
  // out of the logic.
  logic [4:0] realign_left;
  logic       resetting;

  assign frame_end = proc_valid && proc_item.kind == ITEM_END;
  assign frame_ok  = proc_item.payload[2];
  assign crc_ok    = proc_item.payload[1];
  assign format_ok = proc_item.payload[0];

  // Realign after the first CRC failure while unlocked, because the
  // alignment itself is then the likely fault.
  assign lock_now    = frame_end && frame_ok && !proc_locked && good_run == 2'(LOCK_GOOD - 1);
  assign unlock_now  = frame_end && !frame_ok && proc_locked && bad_run == 3'(UNLOCK_BAD - 1);
  assign realign_now = frame_end && !crc_ok && (!proc_locked || crc_run == 3'(REALIGN_CRC - 1));

  always_ff @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) begin
      proc_locked  <= 1'b0;
      good_run     <= '0;
      bad_run      <= '0;
      crc_run      <= '0;
      realign_left <= '0;
      link_reset   <= 1'b1;
      resetting    <= 1'b1;
    end else begin
      if (realign_left != '0) realign_left <= realign_left - 5'd1;
      if (realign_now) realign_left <= 5'(REALIGN_PULSE - 1);

      link_reset <= !clock_ok || realign_left != '0 || realign_now;
      resetting  <= !clock_ok || realign_left != '0 || realign_now;

      if (resetting) begin
        proc_locked <= 1'b0;
        good_run    <= '0;
        bad_run     <= '0;
        crc_run     <= '0;
      end else if (frame_end) begin
        good_run <= frame_ok ? (good_run == 2'd3 ? good_run : good_run + 2'd1) : 2'd0;
        bad_run  <= frame_ok ? 3'd0 : (bad_run == 3'd7 ? bad_run : bad_run + 3'd1);
        crc_run  <= crc_ok   ? 3'd0 : (crc_run == 3'd7 ? crc_run : crc_run + 3'd1);
        if (lock_now)   proc_locked <= 1'b1;
        if (unlock_now) proc_locked <= 1'b0;
      end
    end
  end

  // Counter events
  logic [7:0] frame_count_inc;

  always_ff @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) begin
      frame_count_inc <= '0;
    end else begin
      frame_count_inc             <= '0;
      frame_count_inc[C_CRC]      <= frame_end && !crc_ok;
      frame_count_inc[C_FORMAT]   <= frame_end && !format_ok;
      frame_count_inc[C_CLOCK]    <= clock_lost;
      frame_count_inc[C_REALIGN]  <= realign_now;
      frame_count_inc[C_RELOCK]   <= lock_now;
      frame_count_inc[C_OVERFLOW] <= overflow;
    end
  end

  // Count every fall of the lock, the one that proc_rst makes included, so
  // these two flops have no reset. The counters after them are reset only
  // with the processing base reset.
  logic locked_last, lock_lost;

  always_ff @(posedge proc_clk) begin
    locked_last <= proc_locked;
    lock_lost   <= locked_last && !proc_locked;
  end

  always_comb begin
    count_inc         = frame_count_inc;
    count_inc[C_LOCK] = lock_lost;
  end

endmodule
