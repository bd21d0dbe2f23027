// Serial input link model

`timescale 1ps/1ps

module link_tx #(
  parameter int LINK      = 0,
  parameter int MAX_WORDS = 4096 * 144
) (
  output logic       clk,
  output logic [5:0] data
);
  import tb_pkg::*;

  localparam int MAX_STOPS = 4;

  logic [23:0] words [MAX_WORDS];
  longint      num_words = 0;

  // Link timing, set by the testbench before start_clock
  longint start_cycle  = 0;       // T0 in transmit cycles
  longint skew         = 0;       // transmit cycles
  real    phase        = 0.0;     // ps
  longint lane_delay [6];         // bit periods, negative for early
  real    wander_amplitude = 0.0; // ps
  real    wander_period    = 1.0; // ps
  int     wander_shape     = 0;   // 0 none, 1 sine, 2 triangle
  bit     off              = 1'b0;

  // Clock stops in nominal link time, each followed by a phase step
  real    stop_begin [MAX_STOPS];
  real    stop_end   [MAX_STOPS];
  real    stop_step  [MAX_STOPS];
  int     num_stops = 0;

  real    clock_start = -1.0;
  bit     started = 1'b0;

  // Phase offset of the link at nominal time t
  function automatic real offset(input real t);
    real result = phase;
    real x;
    for (int i = 0; i < num_stops; i++)
      if (t >= stop_end[i]) result += stop_step[i];
    if (wander_shape == 1) begin
      result += wander_amplitude * $sin(2.0 * 3.14159265358979 * t / wander_period);
    end else if (wander_shape == 2) begin
      x = t / wander_period - $floor(t / wander_period);
      result += wander_amplitude * (x < 0.5 ? 4.0 * x - 1.0 : 3.0 - 4.0 * x);
    end
    return result;
  endfunction

  function automatic bit stopped(input real t);
    if (off) return 1'b1;
    for (int i = 0; i < num_stops; i++)
      if (t >= stop_begin[i] && t < stop_end[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Empty frames sent before slot 0, so that the link is locked when the case starts
  localparam int MAX_WARMUP = 32;

  logic [23:0] warmup_words [MAX_WARMUP * 144];
  int          warmup_slots = 0;

  // Empty frames after the last slot, so that the link stays locked while the case drains
  logic [23:0] tail_words [MAX_WARMUP * 144];

  task automatic make_tail();
    logic [7:0]  ev;
    logic [11:0] p;
    logic [15:0] crc;
    logic [23:0] word;
    int          base;
    word = words[int'(num_words) - 144];
    for (int l = 2; l < 6; l++) ev[2 * (l - 2) +: 2] = word[4 * l +: 2];
    for (int i = 0; i < MAX_WARMUP; i++) begin
      ev = ev + 8'd1;
      p = {ev, 4'd0};
      base = i * 144;
      for (int l = 0; l < 6; l++) word[4 * l +: 4] = {2'b10, p[2 * l +: 2]};
      tail_words[base] = word;
      for (int w = 1; w < 142; w++) tail_words[base + w] = 24'h000000;
      tail_words[base + 142] = 24'hCCCCCC;
      crc = 16'hFFFF;
      for (int w = 0; w < 143; w++) crc = crc_step(crc, tail_words[base + w], 24);
      tail_words[base + 143] = {8'd0, crc};
    end
  endtask

  task automatic make_warmup(input int slots);
    logic [7:0]  first_event;
    logic [7:0]  ev;
    logic [11:0] p;
    logic [15:0] crc;
    logic [23:0] word;
    int          base;
    word = words[0];
    for (int l = 2; l < 6; l++) first_event[2 * (l - 2) +: 2] = word[4 * l +: 2];
    warmup_slots = slots;
    make_tail();
    for (int i = 0; i < slots; i++) begin
      ev = first_event - 8'(slots - i);
      p = {ev, 4'd0};
      base = i * 144;
      for (int l = 0; l < 6; l++) word[4 * l +: 4] = {2'b10, p[2 * l +: 2]};
      warmup_words[base] = word;
      for (int w = 1; w < 142; w++) warmup_words[base + w] = 24'h000000;
      warmup_words[base + 142] = 24'hCCCCCC;
      crc = 16'hFFFF;
      for (int w = 0; w < 143; w++) crc = crc_step(crc, warmup_words[base + w], 24);
      warmup_words[base + 143] = {8'd0, crc};
    end
  endtask

  // Serial bit of lane l in bit period n
  function automatic logic lane_bit(input longint n, input int l);
    longint m = n - 4 * (start_cycle + skew) - lane_delay[l];
    longint w;
    if (m < 0) begin
      w = (m + 4 * 144 * warmup_slots) / 4;
      if (m + 4 * 144 * warmup_slots < 0) return 1'b0;
      return warmup_words[int'(w)][4 * l + 3 - int'((m + 4 * 144 * warmup_slots) % 4)];
    end
    w = m / 4;
    if (w >= num_words + MAX_WARMUP * 144) return 1'b0;
    if (w >= num_words) return tail_words[int'(w - num_words)][4 * l + 3 - int'(m % 4)];
    return words[int'(w)][4 * l + 3 - int'(m % 4)];
  endfunction

  // Read the link's vector file, 6 hex digits a line
  task automatic load(input string path, output bit ok, output string message);
    int fd, code;
    string line;
    logic [23:0] value;
    int lineno = 0;
    ok = 1'b0;
    num_words = 0;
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
      if (code != 1 || line.len() != 6 || !is_hex(line)) begin
        message = $sformatf("%s:%0d: cannot parse '%s'", path, lineno, line);
        $fclose(fd);
        return;
      end
      if (num_words == MAX_WORDS) begin
        message = $sformatf("%s: more than %0d words", path, MAX_WORDS);
        $fclose(fd);
        return;
      end
      words[num_words] = value;
      num_words++;
    end
    $fclose(fd);
    ok = 1'b1;
    message = "";
  endtask

  // Record a clock stop at word w of the link's frame in slot s
  task automatic add_stop(input longint s, input longint w, input real duration, input real step);
    stop_begin[num_stops] = real'(start_cycle + skew + 144 * s + w) * TX_PERIOD;
    stop_end[num_stops]   = stop_begin[num_stops] + duration;
    stop_step[num_stops]  = step;
    num_stops++;
  endtask

  // Time at the pins when the trailer of slot s ends on the latest lane, negative if not sent
  // unless the schedule alone is asked for
  function automatic real trailer_end(input longint s, input bit schedule);
    longint latest = lane_delay[0];
    longint n;
    real t;
    for (int l = 1; l < 6; l++) if (lane_delay[l] > latest) latest = lane_delay[l];
    n = 4 * (start_cycle + skew + 144 * s + 143) + 3 + latest;
    t = real'(n + 1) * BIT_PERIOD;
    if (!schedule && (off || stopped(t - BIT_PERIOD))) return -1.0;
    return t + offset(t);
  endfunction

  // Time at the pins when word w of slot s starts on lane 0
  function automatic real word_start(input longint s, input longint w);
    real t = real'(4 * (start_cycle + skew + 144 * s + w) + lane_delay[0]) * BIT_PERIOD;
    return t + offset(t);
  endfunction

  // Drive the lanes and the centered clock
  initial begin
    longint n;
    real nominal, t;
    clk = 1'b0;
    data = '0;
    wait (started);
    n = longint'($ceil(clock_start / BIT_PERIOD));
    forever begin
      nominal = real'(n) * BIT_PERIOD;
      t = nominal + offset(nominal);
      if (t > $realtime) #(t - $realtime);
      if (stopped(nominal)) data = '0;
      else for (int l = 0; l < 6; l++) data[l] = lane_bit(n, l);

      nominal = nominal + BIT_PERIOD / 2.0;
      t = nominal + offset(nominal);
      if (t > $realtime) #(t - $realtime);
      clk = stopped(nominal) ? 1'b0 : ~n[0];
      n++;
    end
  end

  task automatic start_clock(input real at);
    clock_start = at;
    started = 1'b1;
  endtask

endmodule
