// SRAM playback

localparam logic [19:0] REG_SRAM_MODE     = 20'h00200;
localparam logic [19:0] REG_SRAM_ADDR     = 20'h00205;
localparam logic [19:0] REG_SRAM_WDATA_HI = 20'h00206;
localparam logic [19:0] REG_SRAM_WDATA    = 20'h00207;
localparam logic [19:0] REG_SRAM_RDATA    = 20'h00208;
localparam logic [19:0] REG_SRAM_RDATA_HI = 20'h00209;
localparam logic [19:0] REG_PLAY_EVENTS   = 20'h0020A;
localparam logic [19:0] REG_PLAY_COUNT    = 20'h0020B;

localparam logic [31:0] SRAM_IDLE     = 32'd0;
localparam logic [31:0] SRAM_PLAYBACK = 32'd3;
localparam logic [31:0] SRAM_HOST     = 32'd4;

localparam int  PLAY_MAX_EVENTS = 16;
localparam real PROC_PERIOD     = 1.0e6 / 90.0;
localparam real FETCH_TIME      = 582.0 * 1.0e6 / 150.0;   // 576 reads and 6 cycles of pipeline
localparam real READY_TIME      = 3.95e6;                  // request to a prefetched event, at most
localparam int  ANSWER_CYCLES   = 24;                      // SRAM register request to its execution
localparam int  IDLE_CYCLES     = 4;                       // idle write to the fall of play_active

int          play_events = 0;
logic [35:0] play_words [PLAY_MAX_EVENTS * 576];
int          play_cuts = 0;

// Read the playback keys of the scenario into the action list
task automatic play_parse(input string line, input int fields, output bit good);
  string key, mode, cut;
  int code, a, b;
  good = 1'b0;
  code = $sscanf(line, "%s", key);
  if (key == "play_loop") begin
    code = fields == 2 ? $sscanf(line, "%s %d", key, a) : 0;
    good = code == 2 && a >= 1 && a <= PLAY_MAX_EVENTS && play_events == 0;
    if (good) begin
      play_events = a;
      sram_fitted = 1'b1;
    end
  end else if (key == "sram_mode") begin
    code = fields == 5 ? $sscanf(line, "%s %d %d %s %s", key, a, b, mode, cut) : 0;
    good = code == 5 && a >= 0 && a < num_slots && b >= 0 && b < PROC_SLOT &&
           (mode == "playback" || mode == "idle") && (cut == "candidate" || cut == "any");
    action_slot[num_actions] = a;
    action_word[num_actions] = b;
    action_text[num_actions] = mode;
    action_arg[num_actions]  = cut == "candidate";
    if (good) num_actions++;
  end
endtask

// Load the loop through the host bus and set its length, before the links start
task automatic play_prepare();
  logic [31:0] value, high;
  logic [35:0] word;
  real started;
  int fd, count, wrong;
  string line;
  if (play_events == 0) return;
  fd = $fopen({case_dir, "/sram.hex"}, "r");
  if (fd == 0) begin
    fail($sformatf("cannot open %s/sram.hex", case_dir));
    return;
  end
  count = 0;
  while ($fgets(line, fd) > 0 && count < PLAY_MAX_EVENTS * 576) begin
    if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
    if (line.len() != 9 || !is_hex(line) || $sscanf(line, "%h", word) != 1) begin
      fail($sformatf("sram.hex line %0d: cannot parse '%s'", count + 1, line));
      $fclose(fd);
      return;
    end
    play_words[count] = word;
    count++;
  end
  $fclose(fd);
  if (count != play_events * 576) begin
    fail($sformatf("sram.hex holds %0d words, play_loop %0d needs %0d", count, play_events, play_events * 576));
    return;
  end

  // Write every word in host access, the high bits only when they change
  started = $realtime;
  bus_write(REG_SRAM_MODE, SRAM_HOST, 1'b0, "playback load");
  high = 32'hFFFFFFFF;
  for (int i = 0; i < count; i++) begin
    if (32'(play_words[i][35:32]) != high) begin
      high = 32'(play_words[i][35:32]);
      bus_write(REG_SRAM_WDATA_HI, high, 1'b0, "playback load");
    end
    bus_write(REG_SRAM_ADDR, 32'(i), 1'b0, "playback load");
    bus_write(REG_SRAM_WDATA, play_words[i][31:0], 1'b0, "playback load");
  end

  // Read back the first word of every frame
  wrong = 0;
  for (int i = 0; i < count; i += 144) begin
    bus_write(REG_SRAM_ADDR, 32'(i), 1'b0, "playback read");
    bus_read(REG_SRAM_RDATA, value, "playback read");
    bus_read(REG_SRAM_RDATA_HI, high, "playback read");
    if ({high[3:0], value} != play_words[i]) begin
      fail($sformatf("playback read: SRAM word %0d reads %09h, written %09h", i, {high[3:0], value},
                     play_words[i]));
      wrong++;
    end
  end

  // Set the loop length in idle
  bus_write(REG_SRAM_MODE, SRAM_IDLE, 1'b0, "playback load");
  bus_write(REG_PLAY_EVENTS, 32'(play_events), 1'b0, "playback load");
  bus_read(REG_PLAY_EVENTS, value, "playback load");
  if (value != 32'(play_events)) fail($sformatf("PLAY_EVENTS reads %0d, written %0d", value, play_events));
  $display("playback: %0d events of 576 words written through the host bus in %0.1f us", play_events,
           ($realtime - started) / 1.0e6);
  $display("playback: %0d of %0d frame starts read back wrong", wrong, count / 144);
endtask

`ifndef FF_TB_MOCK
`ifndef FF_NETLIST
// Items that reach the event builder, per link, and their state when play_active changes
bit         item_open [4], item_in_cand [4];
logic [7:0] item_event [4];
int         item_cand [4], item_size [4], item_stubs [4];
logic       active_seen = 1'b0;
real        switch_time = -1.0;
int         switch_count = 0;
bit         switch_delivering = 1'b0;
bit         switch_open [4], switch_in_cand [4];
logic [7:0] switch_event [4];
int         switch_cand [4], switch_size [4], switch_stubs [4];
int         delivery_words = 0;

always @(posedge dut.proc_clk) begin
  for (int k = 0; k < 4; k++)
    if (dut.in_valid[k] === 1'b1)
      case (dut.in_item[k].kind)
        ITEM_HEADER: begin
          item_open[k]    = 1'b1;
          item_in_cand[k] = 1'b0;
          item_event[k]   = dut.in_item[k].payload[11:4];
          item_cand[k]    = -1;
        end
        ITEM_CAND: begin
          item_in_cand[k] = 1'b1;
          item_cand[k]++;
          item_size[k]    = int'(dut.in_item[k].payload[7:0]);
          item_stubs[k]   = 0;
        end
        ITEM_STUB: item_stubs[k]++;
        default: begin
          item_open[k]    = 1'b0;
          item_in_cand[k] = 1'b0;
        end
      endcase

  // Count the words of the delivery in progress
  if (dut.play_valid[0] === 1'b1) delivery_words = dut.play_frame_start[0] === 1'b1 ? 1 : delivery_words + 1;

  if (dut.play_active !== active_seen) begin
    active_seen = dut.play_active;
    switch_time = $realtime;
    switch_delivering = delivery_words > 0 && delivery_words < 144;
    for (int k = 0; k < 4; k++) begin
      switch_open[k]    = item_open[k];
      switch_in_cand[k] = item_in_cand[k];
      switch_event[k]   = item_event[k];
      switch_cand[k]    = item_cand[k];
      switch_size[k]    = item_size[k];
      switch_stubs[k]   = item_stubs[k];
    end
    switch_count++;
  end
  if (dut.play_valid[0] !== 1'b1) delivery_words = 0;
end

// Write MODE at a processing cycle after copy position 0 of a slot, and check where the switch cuts
task automatic play_mode(input int index);
  int slot = action_slot[index];
  int cycle = action_word[index];
  bit playback = action_text[index] == "playback";
  int switches_before, cut_inside;
  real reference, taken, low, high, limit;
  string where;

  // Find copy position 0 of the slot's event
  wait_until(slot_time(slot, 72));
  limit = $realtime + 2.0 * 144.0 * TX_PERIOD;
  do begin
    @(posedge dut.proc_clk);
    #1;
  end while (!(dut.slot_pos == 7'd0 && dut.slot_event == frames.event_num[slot]) && $realtime < limit);
  if ($realtime >= limit) begin
    fail($sformatf("sram_mode %0d: copy position 0 of event %0d not found", slot, frames.event_num[slot]));
    return;
  end
  reference = $realtime - 1.0;
  repeat (cycle) @(posedge dut.proc_clk);

  // Write and see it taken at the next edge
  switches_before = switch_count;
  bus_write(REG_SRAM_MODE, playback ? SRAM_PLAYBACK : SRAM_IDLE, 1'b0,
            to_text($sformatf("slot %0d sram_mode", slot)));
  taken = host.accept_time;
  if (taken - reference > real'(cycle + 1) * PROC_PERIOD + 1.0)
    fail($sformatf("sram_mode %0d: write taken %0.1f cycles after copy position 0, planned %0d", slot,
                   (taken - reference) / PROC_PERIOD, cycle + 1));

  // Check the change of play_active against the documented times, one cycle more for its register
  if (playback) begin
    low = taken + FETCH_TIME;
    high = taken + READY_TIME + real'(ANSWER_CYCLES + 2) * PROC_PERIOD;
  end else begin
    low = taken;
    high = taken + real'(ANSWER_CYCLES + IDLE_CYCLES + 1) * PROC_PERIOD;
  end
  limit = high + 10.0 * PROC_PERIOD;
  while (switch_count == switches_before && $realtime < limit) @(posedge dut.proc_clk);
  if (switch_count == switches_before) begin
    fail($sformatf("sram_mode %0d: play_active did not change within %0.3f us of the write", slot,
                   (limit - taken) / 1.0e6));
    return;
  end
  $display("slot %0d: MODE %0s written %0d cycles after copy position 0, play_active %0s %0.3f us later",
           slot, action_text[index], cycle, playback ? "rose" : "fell", (switch_time - taken) / 1.0e6);
  if (switch_time < low - 1.0 || switch_time > high + 1.0)
    fail($sformatf("sram_mode %0d: play_active changed %0.3f us after the write, outside %0.3f to %0.3f us",
                   slot, (switch_time - taken) / 1.0e6, (low - taken) / 1.0e6, (high - taken) / 1.0e6));

  // Report what the switch cut, and hold it to the case's premise
  cut_inside = 0;
  for (int k = 0; k < 4; k++) begin
    if (switch_open[k] && switch_in_cand[k] && switch_stubs[k] > 0 && switch_stubs[k] < switch_size[k]) begin
      cut_inside++;
      where = $sformatf("candidate %0d after %0d of %0d stubs", switch_cand[k], switch_stubs[k],
                        switch_size[k]);
    end else if (switch_open[k] && switch_in_cand[k] && switch_stubs[k] > 0)
      where = $sformatf("candidate %0d after all its %0d stubs", switch_cand[k], switch_stubs[k]);
    else if (switch_open[k] && switch_in_cand[k])
      where = $sformatf("candidate %0d before its first stub", switch_cand[k]);
    else if (switch_open[k]) where = "before its first candidate";
    else where = "no frame open";
    $display("slot %0d: link %0d frame of event %0d cut %0s", slot, k, switch_event[k], where);
  end
  if (!playback && switch_delivering) play_cuts++;
  if (action_arg[index] != 0 && cut_inside == 0)
    fail($sformatf("sram_mode %0d: the switch cut no candidate in the middle, the case misses its point", slot));
endtask
`else
task automatic play_mode(input int index);
  fail("sram_mode needs the probes of the RTL design");
endtask
`endif
`else
task automatic play_mode(input int index);
  fail("sram_mode needs the probes of the RTL design");
endtask
`endif

// Playback counts after the drain
task automatic play_finish();
  logic [31:0] value;
  if (play_events == 0) return;
  bus_read(REG_PLAY_COUNT, value, "playback counts");
  $display("playback: PLAY_COUNT %0d delivered, %0d missed", value[15:0], value[31:16]);
  if (value[31:16] != 16'd0) fail($sformatf("playback: %0d requests found no event", value[31:16]));
  for (int k = 0; k < 4; k++) begin
    bus_read(REG_COUNTER + 20'(8 * k + 7), value, "playback counts");
    if (value != 32'(play_cuts))
      fail($sformatf("playback: counter %0d (link %0d playback errors) = %0d, expected %0d cut deliveries",
                     8 * k + 7, k, value, play_cuts));
  end
  $display("playback: playback error counters compared with %0d cut deliveries", play_cuts);
endtask
