// Output frame checker

`timescale 1ps/1ps

module out_checker #(
  parameter int  MAX_SLOTS  = 4096,
  parameter real LATENCY_LO = 0.0,   // E(s) - t_trailer(s), transmit cycles
  parameter real LATENCY_HI = 2.0
) (
  input wire [1:0] clk,
  input wire [9:0] data
);
  import tb_pkg::*;

  localparam int MODE_SKIP   = 0;
  localparam int MODE_EXACT  = 1;
  localparam int MODE_EITHER = 2;
  localparam int MODE_NODATA_OR_EXACT = 3;
  localparam int MODE_NODATA = 4;

  out_rx #(.LINK(0)) rx0 (.clk(clk[0]), .data(data[4:0]));
  out_rx #(.LINK(1)) rx1 (.clk(clk[1]), .data(data[9:5]));

  logic [9:0] expected     [2][MAX_SLOTS * 144];
  logic [9:0] received     [2][MAX_SLOTS * 144];
  logic [9:0] expected_alt [2][MAX_SLOTS * 144];
  int         mode      [MAX_SLOTS];
  logic [7:0] event_num [MAX_SLOTS];
  int         num_slots = 0;
  bit         have_alt = 1'b0;

  // Release reference from the first compared slot
  bit         have_reference = 1'b0;
  int         reference_slot;
  real        reference_time;

  int         slots_checked = 0;
  int         slots_failed  = 0;
  int         frames_exact  = 0;
  int         frames_alt    = 0;
  int         frames_nodata = 0;
  real        latency_min = 1.0e9;
  real        latency_max = -1.0e9;
  bit         verbose = 1'b1;

  // Read one expected frame file, 3 hex digits a line
  task automatic load_frames(input string path, input int link, input bit alt, input int slots,
                             output bit ok, output string message);
    int fd, lineno, n, code;
    string line;
    logic [9:0] value;
    ok = 1'b0;
    n = 0;
    lineno = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      message = $sformatf("cannot open %s", path);
      return;
    end
    while ($fgets(line, fd) > 0) begin
      lineno++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      code = $sscanf(line, "%h", value);
      if (code != 1 || line.len() != 3 || !is_hex(line) || n == MAX_SLOTS * 144) begin
        message = $sformatf("%s:%0d: cannot parse '%s'", path, lineno, line);
        $fclose(fd);
        return;
      end
      if (alt) expected_alt[link][n] = value;
      else     expected[link][n] = value;
      n++;
    end
    $fclose(fd);
    if (n != slots * 144) begin
      message = $sformatf("%s: %0d words, expected %0d slots of 144", path, n, slots);
      return;
    end
    ok = 1'b1;
  endtask

  // Read expect.txt and the frame files that it needs
  task automatic load(input string dir, output bit ok, output string message);
    int fd, lineno, code, slot, ev;
    string line, word;
    ok = 1'b0;
    num_slots = 0;
    have_alt = 1'b0;
    lineno = 0;
    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      message = $sformatf("cannot open %s/expect.txt", dir);
      return;
    end
    while ($fgets(line, fd) > 0) begin
      lineno++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      code = count_fields(line) == 3 ? $sscanf(line, "%d %d %s", slot, ev, word) : 0;
      if (code != 3 || slot != num_slots || num_slots == MAX_SLOTS || ev < 0 || ev > 255) begin
        message = $sformatf("expect.txt:%0d: cannot parse '%s'", lineno, line);
        $fclose(fd);
        return;
      end
      event_num[slot] = ev[7:0];
      if (word == "exact") mode[slot] = MODE_EXACT;
      else if (word == "either") begin
        mode[slot] = MODE_EITHER;
        have_alt = 1'b1;
      end
      else if (word == "nodata_or_exact") mode[slot] = MODE_NODATA_OR_EXACT;
      else if (word == "nodata") mode[slot] = MODE_NODATA;
      else if (word == "skip") mode[slot] = MODE_SKIP;
      else begin
        message = $sformatf("expect.txt:%0d: unknown mode '%s'", lineno, word);
        $fclose(fd);
        return;
      end
      num_slots++;
    end
    $fclose(fd);
    if (num_slots == 0) begin
      message = "expect.txt has no slots";
      return;
    end
    for (int j = 0; j < 2; j++) begin
      load_frames($sformatf("%s/out%0d.hex", dir, j), j, 1'b0, num_slots, ok, message);
      if (!ok) return;
      if (have_alt) begin
        load_frames($sformatf("%s/out%0d_alt.hex", dir, j), j, 1'b1, num_slots, ok, message);
        if (!ok) return;
      end
    end
    ok = 1'b1;
  endtask

  // Write the received frames in the layout of outJ.hex, zero where a slot was not compared
  task automatic dump(input string dir);
    int fd;
    for (int j = 0; j < 2; j++) begin
      fd = $fopen($sformatf("%s/got%0d.hex", dir, j), "w");
      if (fd == 0) begin
        $display("FAIL cannot write %s/got%0d.hex", dir, j);
        continue;
      end
      for (int i = 0; i < num_slots * 144; i++) $fdisplay(fd, "%03h", received[j][i]);
      $fclose(fd);
    end
  endtask

  function automatic logic [9:0] got_word(input int link, input longint i);
    return link == 0 ? rx0.word_at(i) : rx1.word_at(i);
  endfunction

  function automatic longint find(input int link, input real t);
    return link == 0 ? rx0.find(t) : rx1.find(t);
  endfunction

  function automatic real time_at(input int link, input longint i);
    return link == 0 ? rx0.time_at(i) : rx1.time_at(i);
  endfunction

  // First word index where the received frame differs, 144 if none
  function automatic int first_difference(input int link, input longint start, input int slot,
                                          input int kind);
    logic [9:0] want, nodata_crc_word;
    logic [15:0] crc;
    crc = nodata_crc(link, event_num[slot]);
    for (int w = 0; w < 144; w++) begin
      if (kind == 0) want = expected[link][slot * 144 + w];
      else if (kind == 1) want = expected_alt[link][slot * 144 + w];
      else if (w == 142) want = {2'b00, crc[15:8]};
      else if (w == 143) want = {2'b00, crc[7:0]};
      else want = nodata_word(link, event_num[slot], w);
      if (got_word(link, start + w) !== want) return w;
    end
    return 144;
  endfunction

  function automatic logic [9:0] want_word(input int link, input int slot, input int kind,
                                           input int w);
    logic [15:0] crc = nodata_crc(link, event_num[slot]);
    if (kind == 0) return expected[link][slot * 144 + w];
    if (kind == 1) return expected_alt[link][slot * 144 + w];
    if (w == 142) return {2'b00, crc[15:8]};
    if (w == 143) return {2'b00, crc[7:0]};
    return nodata_word(link, event_num[slot], w);
  endfunction

  // CRC of a received frame
  function automatic bit crc_good(input int link, input longint start);
    logic [15:0] crc = 16'hFFFF;
    for (int w = 0; w < 142; w++) crc = crc_step(crc, {14'd0, got_word(link, start + w)}, 10);
    return got_word(link, start + 142) == {2'b00, crc[15:8]} &&
           got_word(link, start + 143) == {2'b00, crc[7:0]};
  endfunction

  // Look for the first compared frame near its expected start
  function automatic longint search_start(input int slot, input real t_trailer);
    longint i;
    logic [9:0] second;
    for (int c = 440; c <= 480; c++) begin
      i = find(0, t_trailer + real'(c) * TX_PERIOD);
      if (i < 0) continue;
      second = got_word(0, i + 1);
      if (got_word(0, i) == SYNC && crc_good(0, i) && second[9] == 1'b0 &&
          second[7:0] == event_num[slot])
        return i;
    end
    return -1;
  endfunction

  // Report a frame that matched nothing
  task automatic report_mismatch(input int slot, input int link, input longint start,
                                 input int kind);
    int w = first_difference(link, start, slot, kind);
    int count = 0;
    string name, crc_text, sync_text;
    for (int k = 0; k < 144; k++)
      if (got_word(link, start + k) !== want_word(link, slot, kind, k)) count++;
    if (kind == 0) name = "out";
    else if (kind == 1) name = "alt";
    else name = "nodata";
    if (crc_good(link, start)) crc_text = "good";
    else crc_text = "bad";
    sync_text = "";
    if (got_word(link, start) != SYNC)
      for (int c = 1; c <= 20; c++) begin
        if (got_word(link, start + c) == SYNC && got_word(link, start + c + 1) == want_word(link, slot, kind, 1)) begin
          sync_text = $sformatf(", a frame starts %0d cycles late", c);
          break;
        end
        if (got_word(link, start - c) == SYNC && got_word(link, start - c + 1) == want_word(link, slot, kind, 1)) begin
          sync_text = $sformatf(", a frame starts %0d cycles early", c);
          break;
        end
      end
    $display("FAIL slot %0d link %0d: first mismatch at word %0d, got %03h expected %03h (%s), %0d words differ, received CRC %s%s",
             slot, link, w, got_word(link, start + w), want_word(link, slot, kind, w), name, count,
             crc_text, sync_text);
  endtask

  // Check both frames of one slot, t_trailer is the end of its latest input trailer
  task automatic check_slot(input int slot, input real t_trailer, output bit pass);
    longint start [2];
    real    e_time, latency;
    int     diff [2][3];
    bit     link_ok [2];
    string  result [2];
    bit     timing_ok;
    string  tail;
    pass = 1'b1;
    if (slot >= num_slots) begin
      $display("FAIL slot %0d: no expectation", slot);
      pass = 1'b0;
      slots_checked++;
      slots_failed++;
      return;
    end
    if (mode[slot] == MODE_SKIP) return;
    slots_checked++;

    // Locate the frame
    if (!have_reference) begin
      start[0] = search_start(slot, t_trailer);
      if (start[0] < 0) begin
        $display("FAIL slot %0d: no frame with sync, good CRC and event %0d within 440..480 cycles of the trailer",
                 slot, event_num[slot]);
        pass = 1'b0;
        slots_failed++;
        return;
      end
      have_reference = 1'b1;
      reference_slot = slot;
      reference_time = rx0.time_at(start[0]);
    end
    e_time = reference_time + real'(144 * (slot - reference_slot)) * TX_PERIOD;
    for (int j = 0; j < 2; j++) begin
      start[j] = find(j, e_time);
      if (start[j] < 0) begin
        $display("FAIL slot %0d link %0d: no word starts at the release time %0.0f ps", slot, j, e_time);
        pass = 1'b0;
      end else if (rabs(time_at(j, start[j] + 143) - e_time - 143.0 * TX_PERIOD) > TX_PERIOD / 8.0) begin
        $display("FAIL slot %0d link %0d: the frame's 144 words are not contiguous", slot, j);
        pass = 1'b0;
      end
    end
    if (!pass) begin
      slots_failed++;
      return;
    end
    e_time = e_time - 456.0 * TX_PERIOD;
    latency = (e_time - t_trailer) / TX_PERIOD;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    timing_ok = latency >= LATENCY_LO - 0.001 && latency <= LATENCY_HI + 0.001;
    if (!timing_ok)
      $display("FAIL slot %0d: E(s) - t_trailer(s) = %0.3f transmit cycles, outside %0.1f..%0.1f",
               slot, latency, LATENCY_LO, LATENCY_HI);

    // Keep the frames for the dump
    for (int j = 0; j < 2; j++)
      for (int w = 0; w < 144; w++) received[j][slot * 144 + w] = got_word(j, start[j] + w);

    // Compare the content
    for (int j = 0; j < 2; j++) begin
      diff[j][0] = first_difference(j, start[j], slot, 0);
      diff[j][1] = have_alt ? first_difference(j, start[j], slot, 1) : 0;
      diff[j][2] = first_difference(j, start[j], slot, 2);
    end
    case (mode[slot])
      MODE_EXACT: begin
        for (int j = 0; j < 2; j++) begin
          link_ok[j] = diff[j][0] == 144;
          result[j] = "exact";
          if (!link_ok[j]) report_mismatch(slot, j, start[j], 0);
        end
        if (link_ok[0] && link_ok[1]) frames_exact += 2;
      end
      MODE_EITHER: begin
        if (diff[0][0] == 144 && diff[1][0] == 144) begin
          link_ok = '{1'b1, 1'b1};
          result = '{"exact", "exact"};
          frames_exact += 2;
        end else if (diff[0][1] == 144 && diff[1][1] == 144) begin
          link_ok = '{1'b1, 1'b1};
          result = '{"alt", "alt"};
          frames_alt += 2;
        end else begin
          link_ok = '{1'b0, 1'b0};
          for (int j = 0; j < 2; j++) begin
            report_mismatch(slot, j, start[j], 0);
            report_mismatch(slot, j, start[j], 1);
          end
        end
      end
      MODE_NODATA_OR_EXACT: begin
        for (int j = 0; j < 2; j++) begin
          link_ok[j] = diff[j][0] == 144 || diff[j][2] == 144;
          result[j] = diff[j][0] == 144 ? "exact" : "nodata";
          if (diff[j][0] == 144) frames_exact++;
          else if (diff[j][2] == 144) frames_nodata++;
          else begin
            report_mismatch(slot, j, start[j], 0);
            report_mismatch(slot, j, start[j], 2);
          end
        end
      end
      default: begin
        for (int j = 0; j < 2; j++) begin
          link_ok[j] = diff[j][2] == 144;
          result[j] = "nodata";
          if (link_ok[j]) frames_nodata++;
          else report_mismatch(slot, j, start[j], 2);
        end
      end
    endcase
    pass = link_ok[0] && link_ok[1] && timing_ok;
    if (!pass) slots_failed++;
    for (int j = 0; j < 2; j++) if (!link_ok[j]) result[j] = "MISMATCH";

    // Pick the tail with an if, because Icarus returns an empty string from a string ternary
    tail = "";
    if (!pass) tail = ", FAIL";
    if (verbose || !pass)
      $display("slot %0d event %0d: link 0 %s, link 1 %s, E - trailer %0.2f cycles%s",
               slot, event_num[slot], result[0], result[1], latency, tail);
  endtask

endmodule
