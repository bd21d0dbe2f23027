// Track sorter and output link chain testbench

`timescale 1ps / 1ps

module tb_chain;
  import ff_pkg::*;

  // Processing and transmit clocks in the exact ratio 3:4, references aligned
  localparam int BASE        = 300;      // processing cycle of E(0)
  localparam int TX_BASE     = 400;      // transmit cycle of E(0)
  localparam int FIRST_EVENT = 250;
  localparam int MAX_EVENTS  = 64;

  logic proc_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic tx90_clk = 1'b0;

  // Rising edges at 11112k - 5556 and 8334m - 5556 ps, so that processing
  // cycle 300 and transmit cycle 400 start together
  always #5556 proc_clk = ~proc_clk;
  initial begin
    #2778;
    forever begin
      tx_clk = 1'b1;
      #4167;
      tx_clk = 1'b0;
      #4167;
    end
  end
  initial begin
    #4862;
    forever begin
      tx90_clk = 1'b1;
      #4167;
      tx90_clk = 1'b0;
      #4167;
    end
  end

  logic             rst = 1'b1;
  logic             tx_rst = 1'b1;
  logic [6:0]       proc_pos = '0;
  logic [7:0]       slot_pos = '0;
  logic [7:0]       slot_event = '0;
  logic [1:0]       in_valid = '0;
  graded_t [1:0]    in_track = '0;
  logic             info_valid = 1'b0;
  event_info_t      info = '0;
  logic [1:0]       buf_we;
  logic [1:0][5:0]  buf_addr;
  logic [1:0][79:0] buf_data;
  logic [1:0][1:0]  mark_valid;
  logic [1:0][1:0][7:0] mark_event;
  logic [7:0]       sorter_count;
  wire  [1:0]       pin_clk;
  wire  [1:0][4:0]  pin_data;
  logic [1:0][3:0]  count_inc;

  track_sorter sorter (
    .clk(proc_clk), .rst, .slot_pos(proc_pos), .in_valid, .in_track, .info_valid, .info,
    .buf_we, .buf_addr, .buf_data, .mark_valid, .mark_event, .count_inc(sorter_count)
  );

  for (genvar l = 0; l < 2; l++) begin : g_link
    tx_link #(.LINK(l)) link (
      .tx_clk, .tx90_clk, .tx_rst, .slot_pos, .slot_event,
      .proc_clk, .buf_we(buf_we[l]), .buf_addr(buf_addr[l]), .buf_data(buf_data[l]),
      .mark_valid(mark_valid[l]), .mark_event(mark_event[l]),
      .pin_clk(pin_clk[l]), .pin_data(pin_data[l]), .count_inc(count_inc[l])
    );
  end

  int    proc_cycle = 0;
  int    tx_cycle = 0;
  int    events = 0;
  int    errors = 0;
  int    frames_checked = 0;
  string dir;
  logic [9:0] frame [MAX_EVENTS][2][144];

  function automatic void error(string text);
    $display("ERROR tx cycle %0d: %s", tx_cycle, text);
    errors++;
  endfunction

  // Run both slot timers from the same reference
  always @(posedge proc_clk) proc_cycle <= proc_cycle + 1;

  always @(posedge tx_clk) begin
    tx_cycle   <= tx_cycle + 1;
    slot_pos   <= 8'((tx_cycle + 1 - TX_BASE + 144 * 100) % 144);
    slot_event <= 8'(FIRST_EVENT + (tx_cycle + 1 - TX_BASE + 144 * 100) / 144 - 100);
  end

  // Read the expected frames
  initial begin
    int    fd, code, s, link;
    string kind;
    logic [9:0] value;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    fd = $fopen({dir, "/frames.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open frames.txt");
    while ($fscanf(fd, "%s %d %d", kind, s, link) == 3) begin
      if (kind != "F" || s >= MAX_EVENTS) $fatal(1, "bad frame line");
      for (int w = 0; w < 144; w++) begin
        code = $fscanf(fd, " %h", value);
        frame[s][link][w] = value;
      end
      if (s + 1 > events) events = s + 1;
    end
    $fclose(fd);
  end

  // Drive the graded tracks and summaries on the processing clock
  initial begin
    int    fd, code, at, port;
    string kind;
    logic [103:0] word;
    fd = $fopen({dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus.txt");
    code = $fscanf(fd, "%s %d %d %h\n", kind, at, port, word);
    while (code == 4) begin
      @(posedge proc_clk);
      #1;
      proc_pos   <= 7'((proc_cycle - BASE + 108 * 100) % 108);
      in_valid   <= '0;
      info_valid <= 1'b0;
      if (proc_cycle == 4) rst <= 1'b0;
      while (code == 4 && at == proc_cycle) begin
        if (kind == "T") begin
          in_valid[port] <= 1'b1;
          in_track[port] <= graded_t'(word[101:0]);
        end else if (kind == "I") begin
          info_valid <= 1'b1;
          info       <= event_info_t'(word[21:0]);
        end
        code = $fscanf(fd, "%s %d %d %h\n", kind, at, port, word);
      end
    end
    $fclose(fd);
    forever begin
      @(posedge proc_clk);
      #1;
      proc_pos   <= 7'((proc_cycle - BASE + 108 * 100) % 108);
      in_valid   <= '0;
      info_valid <= 1'b0;
    end
  end

  initial begin
    repeat (8) @(posedge tx_clk);
    tx_rst <= 1'b0;
  end

  // Deserialize each link on its forwarded clock and compare every frame
  logic [1:0][4:0] first_bits;
  int   capture [2] = '{-1, -1};
  int   capture_slot [2];
  logic [9:0] captured [2][144];

  for (genvar l = 0; l < 2; l++) begin : g_check
    always @(posedge pin_clk[l]) begin
      first_bits[l] <= pin_data[l];
      if (slot_pos == 8'd24) begin
        capture[l]      <= 0;
        capture_slot[l] <= (tx_cycle - TX_BASE) / 144 - 3;
      end else if (capture[l] >= 0) begin
        capture[l] <= capture[l] + 1;
      end
    end

    always @(negedge pin_clk[l]) begin
      logic [9:0] word;
      int         s;
      for (int b = 0; b < 5; b++) begin
        word[2*b+1] = first_bits[l][b];
        word[2*b]   = pin_data[l][b];
      end
      if (capture[l] >= 0 && capture[l] < 144) begin
        captured[l][capture[l]] = word;
        if (capture[l] == 143) begin
          s = capture_slot[l];
          if (s >= 0 && s < events) begin
            for (int w = 0; w < 144; w++) begin
              if (captured[l][w] !== frame[s][l][w]) begin
                error($sformatf("link %0d event %0d word %0d: got %h expected %h",
                                l, s, w, captured[l][w], frame[s][l][w]));
                break;
              end
            end
            frames_checked++;
          end
        end
      end
    end
  end

  initial begin
    wait (events > 0);
    wait (tx_cycle == TX_BASE + 144 * (events + 3) + 30);
    if (frames_checked != 2 * events)
      error($sformatf("%0d frames checked, expected %0d", frames_checked, 2 * events));
    if (errors == 0) $display("PASS %0d frames", frames_checked);
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
