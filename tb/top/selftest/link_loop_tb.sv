// Input link model loopback

`timescale 1ps/1ps

module link_loop_tb;
  import tb_pkg::*;

  localparam int  SLOTS      = 24;
  localparam int  WORDS      = SLOTS * 144;
  localparam int  SKEW       = 5;
  localparam real PHASE      = 700.0;
  localparam real AMPLITUDE  = 400.0;
  localparam int  STOP_SLOT  = 8;
  localparam int  STOP_WORD  = 50;
  localparam real STOP_NS    = 10000.0;
  localparam real STOP_STEP  = 1000.0;
  localparam int  MAX_BITS   = 4 * WORDS + 64;

  wire       link_clk;
  wire [5:0] link_data;

  link_tx #(.LINK(0), .MAX_WORDS(WORDS)) dut (.clk(link_clk), .data(link_data));

  logic [23:0] source [WORDS];
  string       build_dir;
  int          errors = 0;

  // Received bits per lane with their sampling times
  logic        lane_bits  [6][MAX_BITS];
  real         edge_time  [MAX_BITS];
  int          num_bits = 0;
  real         last_edge = -1.0e9;
  real         last_change = -1.0e9;
  real         min_margin = 1.0e9;
  logic [5:0]  previous_data = '0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // Build one frame of random content with its sync fields, comma and CRC
  task automatic make_frame(input int slot);
    logic [15:0] crc = 16'hFFFF;
    logic [11:0] p = {slot[7:0], 4'd3};
    logic [23:0] header;
    for (int l = 0; l < 6; l++) header[4 * l +: 4] = {2'b10, p[2 * l +: 2]};
    source[slot * 144] = header;
    for (int w = 1; w < 142; w++) source[slot * 144 + w] = 24'($urandom());
    source[slot * 144 + 142] = 24'hCCCCCC;
    for (int w = 0; w < 143; w++) crc = crc_step(crc, source[slot * 144 + w], 24);
    source[slot * 144 + 143] = {8'd37, crc};
  endtask

  // Sample every lane on both clock edges and check the margins
  always @(link_clk) begin
    if ($realtime - last_change < min_margin) min_margin = $realtime - last_change;
    last_edge = $realtime;
    if (num_bits < MAX_BITS) begin
      for (int l = 0; l < 6; l++) lane_bits[l][num_bits] = link_data[l];
      edge_time[num_bits] = $realtime;
      num_bits++;
    end
  end

  always @(link_data) begin
    if ($realtime - last_edge < min_margin && last_edge > 0.0) min_margin = $realtime - last_edge;
    last_change = $realtime;
  end

  // Find the lane's bit offset from the comma and header sync nibbles
  function automatic int lane_offset(input int l, input int first, input int last, input int near);
    int best = -1;
    bit good;
    for (int o = first; o < first + 4 * 144; o++) begin
      good = 1'b1;
      for (int f = 0; f < 3 && good; f++) begin
        int b = o + 4 * 144 * f;
        if (b + 4 * 143 + 4 > last) begin
          good = 1'b0;
          break;
        end
        if (lane_bits[l][b] !== 1'b1 || lane_bits[l][b + 1] !== 1'b0) good = 1'b0;
        if (lane_bits[l][b + 4 * 142] !== 1'b1 || lane_bits[l][b + 4 * 142 + 1] !== 1'b1 ||
            lane_bits[l][b + 4 * 142 + 2] !== 1'b0 || lane_bits[l][b + 4 * 142 + 3] !== 1'b0)
          good = 1'b0;
      end
      if (good && (best < 0 || (near >= 0 && (o - near) * (o - near) < (best - near) * (best - near))))
        best = o;
    end
    return best;
  endfunction

  // Rebuild words from aligned lanes and compare them with the source
  task automatic compare_words(input int first, input int last, input int near_word,
                               output int first_word, output int count);
    int offset [6];
    int base, w0;
    logic [23:0] word;
    offset[0] = lane_offset(0, first, last, -1);
    for (int l = 1; l < 6; l++) offset[l] = lane_offset(l, first, last, offset[0]);
    for (int l = 0; l < 6; l++)
      if (offset[l] < 0) begin
        fail($sformatf("lane %0d: no alignment between bits %0d and %0d", l, first, last));
        count = 0;
        return;
      end
    // Frame that starts at lane 0's offset, by matching the header against the source
    w0 = -1;
    for (int s = 0; s < SLOTS; s++) begin
      word = '0;
      for (int l = 0; l < 6; l++)
        for (int b = 0; b < 4; b++) word[4 * l + 3 - b] = lane_bits[l][offset[l] + b];
      if (word == source[s * 144]) begin
        w0 = s * 144;
        break;
      end
    end
    if (w0 < 0) begin
      fail("no source frame matches the first received header");
      count = 0;
      return;
    end
    first_word = w0;
    count = 0;
    for (int k = 0; w0 + k < WORDS; k++) begin
      bit complete = 1'b1;
      for (int l = 0; l < 6; l++) if (offset[l] + 4 * k + 3 >= last) complete = 1'b0;
      if (!complete) break;
      for (int l = 0; l < 6; l++)
        for (int b = 0; b < 4; b++) word[4 * l + 3 - b] = lane_bits[l][offset[l] + 4 * k + b];
      if (word !== source[w0 + k]) begin
        fail($sformatf("word %0d: received %06h, sent %06h", w0 + k, word, source[w0 + k]));
        return;
      end
      count++;
    end
    $display("lanes aligned at bit offsets %0d %0d %0d %0d %0d %0d, words %0d to %0d match",
             offset[0], offset[1], offset[2], offset[3], offset[4], offset[5], w0, w0 + count - 1);
  endtask

  initial begin
    int fd;
    bit ok;
    string message;
    int gap, first_word, count, first_after;
    real deviation, deviation_min, deviation_max, t;

    if (!$value$plusargs("build=%s", build_dir)) build_dir = ".";
    for (int s = 0; s < SLOTS; s++) make_frame(s);

    // Write the vector file and read it back through the model
    fd = $fopen({build_dir, "/link_loop.hex"}, "w");
    for (int i = 0; i < WORDS; i++) $fdisplay(fd, "%06h", source[i]);
    $fclose(fd);
    dut.load({build_dir, "/link_loop.hex"}, ok, message);
    if (!ok || dut.num_words != WORDS) fail($sformatf("load: %s", message));

    // Check that a bad line is refused
    fd = $fopen({build_dir, "/link_bad.hex"}, "w");
    $fdisplay(fd, "123456\n12x456");
    $fclose(fd);
    dut.load({build_dir, "/link_bad.hex"}, ok, message);
    if (ok) fail("a bad vector line was accepted");
    else $display("bad vector line refused: %s", message);
    dut.load({build_dir, "/link_loop.hex"}, ok, message);

    // Plant a fault on request, so that the checks are seen to fail
    if ($test$plusargs("plant_word")) dut.words[700][5] = ~dut.words[700][5];

    // Set the link timing
    dut.start_cycle = 12;
    dut.skew = SKEW;
    dut.phase = PHASE;
    dut.lane_delay = '{0, 1, -2, 3, 0, -1};
    dut.wander_amplitude = AMPLITUDE;
    dut.wander_period = 3.0e6;
    dut.wander_shape = 1;
    if (!$test$plusargs("plant_nostop")) dut.add_stop(STOP_SLOT, STOP_WORD, STOP_NS * 1000.0, STOP_STEP);
    dut.start_clock(0.0);

    t = dut.trailer_end(SLOTS - 1, 1'b0);
    #(t + 20000.0 - $realtime);

    // Check the clock positions against the ideal grid
    deviation_min = 1.0e9;
    deviation_max = -1.0e9;
    gap = -1;
    for (int i = 1; i < num_bits; i++) begin
      if (edge_time[i] - edge_time[i - 1] > 10.0 * BIT_PERIOD) gap = i;
      if (gap < 0) begin
        deviation = edge_time[i] - BIT_PERIOD / 2.0 - PHASE;
        deviation = deviation - BIT_PERIOD * $floor(deviation / BIT_PERIOD + 0.5);
        if (deviation < deviation_min) deviation_min = deviation;
        if (deviation > deviation_max) deviation_max = deviation;
      end
    end
    $display("clock edges before the stop wander from %0.1f to %0.1f ps, data to clock margin %0.1f ps",
             deviation_min, deviation_max, min_margin);
    if (deviation_max - deviation_min < 1.5 * AMPLITUDE || deviation_max - deviation_min > 2.0 * AMPLITUDE + 4.0)
      fail("wander amplitude out of range");
    if (min_margin < BIT_PERIOD / 2.0 - 20.0) fail("data changes too close to a clock edge");
    if (gap < 0) fail("the clock never stopped");
    else begin
      t = edge_time[gap] - edge_time[gap - 1];
      $display("clock stopped for %0.1f ns", t / 1000.0);
      if (rabs(t - STOP_NS * 1000.0) > 2.0 * BIT_PERIOD + STOP_STEP) fail("clock stop length wrong");
    end

    // Recover the words before and after the stop
    compare_words(0, gap, -1, first_word, count);
    if (count < (STOP_SLOT - 1) * 144) fail($sformatf("only %0d words before the stop", count));
    compare_words(gap, num_bits, -1, first_after, count);
    if (count < 4 * 144) fail($sformatf("only %0d words after the restart", count));
    if (first_word != 0) fail($sformatf("first received frame is word %0d", first_word));
    if (first_after != (STOP_SLOT + 9) * 144)
      fail($sformatf("after the restart the first frame is word %0d, expected %0d",
                     first_after, (STOP_SLOT + 9) * 144));

    // Check the trailer end times against the sampled edges
    for (int s = 1; s < STOP_SLOT; s++) begin
      real measured;
      automatic int n = 4 * (12 + SKEW + 144 * s + 143) + 3 + 3;
      for (int i = 0; i < gap; i++)
        if (edge_time[i] > real'(n) * BIT_PERIOD + 300.0) begin
          measured = edge_time[i] + BIT_PERIOD / 2.0;
          break;
        end
      if (rabs(dut.trailer_end(s, 1'b0) - measured) > 3.0)
        fail($sformatf("slot %0d trailer end %0.1f, measured %0.1f", s, dut.trailer_end(s, 1'b0), measured));
    end
    if (dut.trailer_end(STOP_SLOT + 1, 1'b0) >= 0.0) fail("a trailer inside the stop is reported as sent");

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end
endmodule
