// Crossing primitives and reset synchronizer testbench

`timescale 1ns / 1ps

module tb_crossings;

  // Transmit-like and processing-like clocks, 4:3, plus a drifting third clock
  logic fast_clk = 1'b0, slow_clk = 1'b0, odd_clk = 1'b0;
  always #6 fast_clk = ~fast_clk;
  always #8 slow_clk = ~slow_clk;
  always #6.9 odd_clk = ~odd_clk;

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

  // Reset synchronizer
  logic arst = 1'b1, sync_rst;
  reset_sync rs (.clk(slow_clk), .arst(arst), .rst(sync_rst));

  // Handshake crossing, fast to slow
  logic        hs_src_rst = 1'b1, hs_dst_rst = 1'b1;
  logic        hs_valid = 1'b0, hs_ready, hs_dst_valid;
  logic [15:0] hs_data = '0, hs_dst_data;
  handshake_cross #(.WIDTH(16)) hs (
    .src_clk(fast_clk), .src_rst(hs_src_rst), .src_valid(hs_valid), .src_data(hs_data),
    .src_ready(hs_ready),
    .dst_clk(slow_clk), .dst_rst(hs_dst_rst), .dst_valid(hs_dst_valid), .dst_data(hs_dst_data)
  );

  // FIFO, odd clock to slow clock
  logic        f_wr_rst = 1'b1, f_rd_rst = 1'b1;
  logic        f_wr_valid = 1'b0, f_wr_ready, f_rd_valid, f_rd_ready = 1'b0;
  logic [15:0] f_wr_data = '0, f_rd_data;
  logic [4:0]  f_wr_level, f_rd_level;
  async_fifo #(.WIDTH(16), .ADDR_W(4)) fifo (
    .wr_clk(odd_clk), .wr_rst(f_wr_rst), .wr_valid(f_wr_valid), .wr_data(f_wr_data),
    .wr_ready(f_wr_ready), .wr_level(f_wr_level),
    .rd_clk(slow_clk), .rd_rst(f_rd_rst), .rd_valid(f_rd_valid), .rd_data(f_rd_data),
    .rd_ready(f_rd_ready), .rd_level(f_rd_level)
  );

  // Count crossing, fast to slow at the full source rate
  logic       c_src_rst = 1'b1, c_dst_rst = 1'b1, c_pulse = 1'b0;
  logic [2:0] c_delta;
  count_cross #(.WIDTH(3)) cc (
    .src_clk(fast_clk), .src_rst(c_src_rst), .src_pulse(c_pulse),
    .dst_clk(slow_clk), .dst_rst(c_dst_rst), .dst_delta(c_delta)
  );
  int c_sent = 0, c_got = 0;
  always @(posedge fast_clk) if (c_pulse && !c_src_rst) c_sent++;
  always @(posedge slow_clk) if (!c_dst_rst) c_got += c_delta;

  // Pulse crossing, slow to fast
  logic p_src_rst = 1'b1, p_dst_rst = 1'b1, p_pulse = 1'b0, p_dst_pulse;
  pulse_cross pc (
    .src_clk(slow_clk), .src_rst(p_src_rst), .src_pulse(p_pulse),
    .dst_clk(fast_clk), .dst_rst(p_dst_rst), .dst_pulse(p_dst_pulse)
  );
  int p_got = 0;
  always @(posedge fast_clk) if (p_dst_pulse) p_got++;

  // FIFO traffic: writer sends a counting sequence, reader checks it
  int  f_next_write = 0, f_next_read = 0, f_errors = 0, f_reads = 0;
  bit  f_run = 1'b0, f_drain = 1'b0;
  always @(posedge odd_clk) begin
    if (f_wr_valid && f_wr_ready) f_next_write <= f_next_write + 1;
  end
  always @(negedge odd_clk) begin
    f_wr_valid <= f_run && ($urandom_range(3) != 0);
    f_wr_data  <= 16'(f_next_write);
  end
  always @(posedge slow_clk) begin
    if (f_rd_valid && f_rd_ready) begin
      if (f_rd_data != 16'(f_next_read)) f_errors <= f_errors + 1;
      f_next_read <= f_next_read + 1;
      f_reads <= f_reads + 1;
    end
  end
  always @(negedge slow_clk) f_rd_ready <= (f_run || f_drain) && ($urandom_range(4) != 0);

  int rel;
  bit early;

  initial begin
    // Reset synchronizer: asserted at once, released on the third edge
    #50;
    check(sync_rst === 1'b1, "synchronized reset asserted while the input is");
    @(negedge slow_clk);
    #3 arst = 1'b0;
    rel = 0;
    while (sync_rst) begin
      @(posedge slow_clk);
      #1 rel++;
    end
    check(rel == 3, $sformatf("reset released on edge %0d after the input (3)", rel));
    @(negedge slow_clk);
    #4 arst = 1'b1;
    #0.1;
    check(sync_rst === 1'b1, "reset asserted without a clock edge");
    #20 arst = 1'b0;

    // Handshake: transfer right after both resets end
    @(negedge fast_clk);
    hs_src_rst = 1'b0;
    hs_dst_rst = 1'b0;
    check(hs_ready, "handshake ready in the first cycle after reset");
    hs_valid = 1'b1;
    hs_data = 16'hBEEF;
    @(negedge fast_clk);
    hs_valid = 1'b0;
    hs_data = 16'h0000;
    @(posedge slow_clk iff hs_dst_valid);
    check(hs_dst_data == 16'hBEEF, $sformatf("handshake data %04x", hs_dst_data));
    for (int i = 0; i < 20; i++) begin
      @(negedge fast_clk iff hs_ready);
      hs_valid = 1'b1;
      hs_data = 16'(i * 7 + 1);
      @(negedge fast_clk);
      hs_valid = 1'b0;
      @(posedge slow_clk iff hs_dst_valid);
      if (hs_dst_data != 16'(i * 7 + 1)) early = 1'b1;
    end
    check(!early, "twenty handshake transfers arrive intact");

    // Handshake reset on both sides in mid-transfer leaves no stray transfer
    @(negedge fast_clk iff hs_ready);
    hs_valid = 1'b1;
    hs_data = 16'h5555;
    @(negedge fast_clk);
    hs_valid = 1'b0;
    hs_src_rst = 1'b1;
    hs_dst_rst = 1'b1;
    repeat (4) @(posedge slow_clk);
    hs_src_rst = 1'b0;
    hs_dst_rst = 1'b0;
    early = 1'b0;
    repeat (20) begin
      @(posedge slow_clk);
      if (hs_dst_valid) early = 1'b1;
    end
    check(!early, "no transfer after a reset of both sides in mid-transfer");

    // FIFO: order kept under random stalls across unrelated clocks
    f_wr_rst = 1'b0;
    f_rd_rst = 1'b0;
    f_run = 1'b1;
    repeat (2000) @(posedge slow_clk);
    f_run = 1'b0;
    f_drain = 1'b1;
    repeat (60) @(posedge slow_clk);
    f_drain = 1'b0;
    check(f_errors == 0 && f_reads > 500 && f_reads == f_next_write,
          $sformatf("FIFO order kept: %0d words, %0d errors, %0d written", f_reads, f_errors, f_next_write));

    // FIFO reset of both sides with data inside: nothing stale comes out
    f_run = 1'b1;
    repeat (50) @(posedge slow_clk);
    f_run = 1'b0;
    f_rd_ready = 1'b0;
    @(posedge odd_clk);
    f_wr_rst = 1'b1;
    f_rd_rst = 1'b1;
    #30;
    check(!f_wr_ready && !f_rd_valid, "FIFO takes and offers nothing in reset");
    @(negedge slow_clk);
    f_wr_rst = 1'b0;
    f_rd_rst = 1'b0;
    early = 1'b0;
    repeat (20) begin
      @(posedge slow_clk);
      if (f_rd_valid) early = 1'b1;
    end
    check(!early, "FIFO empty after a reset of both sides");
    f_next_read = f_next_write;
    f_run = 1'b1;
    repeat (500) @(posedge slow_clk);
    f_run = 1'b0;
    f_drain = 1'b1;
    repeat (60) @(posedge slow_clk);
    f_drain = 1'b0;
    check(f_errors == 0 && f_next_read == f_next_write,
          $sformatf("FIFO order kept after reset: %0d errors", f_errors));

    // Count crossing: every pulse of a full-rate burst arrives
    c_src_rst = 1'b0;
    c_dst_rst = 1'b0;
    repeat (5) @(posedge slow_clk);
    @(negedge fast_clk);
    c_pulse = 1'b1;
    repeat (1000) @(negedge fast_clk);
    c_pulse = 1'b0;
    repeat (300) begin
      @(negedge fast_clk);
      c_pulse = ($urandom_range(2) == 0);
    end
    c_pulse = 1'b0;
    repeat (10) @(posedge slow_clk);
    check(c_sent == c_got && c_sent > 1000, $sformatf("count crossing: %0d sent, %0d counted", c_sent, c_got));

    // Pulse crossing: isolated pulses each arrive once
    p_src_rst = 1'b0;
    p_dst_rst = 1'b0;
    repeat (5) @(posedge slow_clk);
    repeat (10) begin
      @(negedge slow_clk);
      p_pulse = 1'b1;
      @(negedge slow_clk);
      p_pulse = 1'b0;
      repeat (5) @(negedge slow_clk);
    end
    repeat (5) @(posedge fast_clk);
    check(p_got == 10, $sformatf("pulse crossing: %0d of 10 pulses", p_got));

    $display("crossings: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $display("crossings: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
