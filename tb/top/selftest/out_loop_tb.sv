// Output frames loopback

`timescale 1ps/1ps

module out_loop_tb;
  import tb_pkg::*;

  localparam int SLOTS = 20;

  // Slots with planted faults and the slots that must fail
  localparam int BAD_WORD_SLOT    = 7;
  localparam int LATE_SLOT        = 10;
  localparam int NODATA_SLOT      = 12;
  localparam int LATENCY_SLOT     = 14;
  localparam int EITHER_SLOT      = 5;
  localparam int NODATA_OK_SLOT   = 16;

  logic       tx_clk = 1'b0;
  logic [1:0] pin_clk = '0;
  logic [9:0] pin_data = '0;

  out_checker #(.MAX_SLOTS(SLOTS)) frames (.clk(pin_clk), .data(pin_data));

  logic [9:0] frame [2][SLOTS][144];
  logic [9:0] alt   [2][SLOTS][144];
  string      build_dir;
  real        first_trailer = 100000.0;
  int         errors = 0;

  // Build a frame with random tracks and its CRC
  task automatic make_frame(input int link, input int slot, output logic [9:0] words [144]);
    logic [15:0] crc = 16'hFFFF;
    words[0] = SYNC;
    words[1] = {link[0], 1'b0, slot[7:0]};
    words[2] = {4'h0, 6'd17};
    words[3] = '0;
    for (int w = 4; w < 140; w++) words[w] = 10'($urandom());
    words[140] = '0;
    words[141] = '0;
    for (int w = 0; w < 142; w++) crc = crc_step(crc, {14'd0, words[w]}, 10);
    words[142] = {2'b00, crc[15:8]};
    words[143] = {2'b00, crc[7:0]};
  endtask

  function automatic real trailer_time(input int slot);
    return first_trailer + real'(144 * slot) * TX_PERIOD;
  endfunction

  // Transmit clock from exact edge times, forwarded clock a quarter cycle later
  initial forever begin
    static longint k = 0;
    real t;
    t = real'(k) * TX_PERIOD / 2.0;
    if (t > $realtime) #(t - $realtime);
    tx_clk = ~k[0];
    k++;
  end

  always @(tx_clk) #(TX_PERIOD / 4.0) pin_clk = {tx_clk, tx_clk};

  // Serialize the frames, first word one cycle after E(s) + 456
  initial begin
    logic [9:0] word [2];
    longint cycle;
    longint start;
    forever begin
      @(posedge tx_clk);
      cycle = cycles($realtime - first_trailer) - 457;
      for (int j = 0; j < 2; j++) begin
        word[j] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          start = 144 * s;
          if (s == LATE_SLOT) start++;
          if (cycle >= start && cycle < start + 144 && !(s == LATE_SLOT && cycle == start + 143))
            word[j] = (s == NODATA_SLOT || s == NODATA_OK_SLOT) ?
                      (cycle - start == 142 ? {2'b00, nodata_crc(j, s[7:0]) >> 8} :
                       cycle - start == 143 ? {2'b00, nodata_crc(j, s[7:0]) & 16'hFF} :
                       nodata_word(j, s[7:0], int'(cycle - start))) :
                      (s == EITHER_SLOT ? alt[j][s][cycle - start] : frame[j][s][cycle - start]);
        end
        if (cycle == 144 * BAD_WORD_SLOT + 60 && j == 1) word[j] = word[j] ^ 10'h004;
      end
      for (int l = 0; l < 5; l++) begin
        pin_data[l]     = word[0][2 * l + 1];
        pin_data[5 + l] = word[1][2 * l + 1];
      end
      @(negedge tx_clk);
      for (int l = 0; l < 5; l++) begin
        pin_data[l]     = word[0][2 * l];
        pin_data[5 + l] = word[1][2 * l];
      end
    end
  end

  initial begin
    int fd;
    bit ok, pass;
    string message;
    int failed [$];
    real t;
    if (!$value$plusargs("build=%s", build_dir)) build_dir = ".";

    // Write the expected files
    for (int s = 0; s < SLOTS; s++)
      for (int j = 0; j < 2; j++) begin
        make_frame(j, s, frame[j][s]);
        make_frame(j, s, alt[j][s]);
      end
    for (int j = 0; j < 2; j++) begin
      fd = $fopen($sformatf("%s/out%0d.hex", build_dir, j), "w");
      for (int s = 0; s < SLOTS; s++) for (int w = 0; w < 144; w++) $fdisplay(fd, "%03h", frame[j][s][w]);
      $fclose(fd);
      fd = $fopen($sformatf("%s/out%0d_alt.hex", build_dir, j), "w");
      for (int s = 0; s < SLOTS; s++) for (int w = 0; w < 144; w++) $fdisplay(fd, "%03h", alt[j][s][w]);
      $fclose(fd);
    end
    fd = $fopen({build_dir, "/expect.txt"}, "w");
    for (int s = 0; s < SLOTS; s++)
      $fdisplay(fd, "%0d %0d %s", s, s, s < 2 ? "skip" : s == EITHER_SLOT ? "either" :
                s == NODATA_OK_SLOT ? "nodata_or_exact" : "exact");
    $fclose(fd);
    frames.load(build_dir, ok, message);
    if (!ok) begin
      $display("FAIL load: %s", message);
      errors++;
    end

    // Check every slot once its frame has passed
    for (int s = 0; s < SLOTS; s++) begin
      t = trailer_time(s) + 602.0 * TX_PERIOD;
      if (t > $realtime) #(t - $realtime);
      frames.check_slot(s, s == LATENCY_SLOT ? trailer_time(s) + 3.0 * TX_PERIOD : trailer_time(s), pass);
      if (!pass) failed.push_back(s);
    end

    // Exactly the planted slots must fail
    if (failed.size() != 4 || failed[0] != BAD_WORD_SLOT || failed[1] != LATE_SLOT ||
        failed[2] != NODATA_SLOT || failed[3] != LATENCY_SLOT) begin
      $display("FAIL failing slots %p, planted %0d %0d %0d %0d", failed, BAD_WORD_SLOT, LATE_SLOT,
               NODATA_SLOT, LATENCY_SLOT);
      errors++;
    end else $display("planted faults caught in slots %p", failed);
    if (frames.frames_alt != 2 || frames.frames_nodata != 2) begin
      $display("FAIL alt frames %0d, nodata frames %0d", frames.frames_alt, frames.frames_nodata);
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end
endmodule
