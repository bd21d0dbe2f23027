// Top-level testbench

`timescale 1ps/1ps

module tb_top;
  import ff_pkg::*;
  import tb_pkg::*;

  `include "registers.svh"

  localparam int  MAX_SLOTS   = 4096;
  localparam int  MAX_ACTIONS = 256;
  localparam int  MAX_TABLE   = 65536;
  localparam real CLOCK_LEAD  = 4.0e6;    // link clocks run this long before T0, ps
  localparam real RELOCK_MAX  = 100.0e6;  // ps
  localparam int  WARMUP_SLOTS = 12;

  // Limits that a plusarg can tighten
  real            relock_max  = RELOCK_MAX;
  real            fill_margin = 4.0;

  // Board clocks and pins
  logic        clk_dist = 1'b0;
  logic        osc_clk  = 1'b0;
  logic        rst_n    = 1'b0;
  wire  [3:0]  rx_clk;
  wire  [23:0] rx_data;
  wire  [1:0]  tx_clk;
  wire  [9:0]  tx_data;

  wire         rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire  [3:0]  rgmii_txd;
  wire         mdio;
  pullup (mdio);
  wire         sram_clk, sram_cke_n, sram_ce_n, sram_adv_ld_n, sram_we_n, sram_oe_n, sram_zz;
  wire  [3:0]  sram_bw_n;
  wire  [20:0] sram_a;
  wire  [35:0] sram_dq;
  wire  [7:0]  led;

  wire         proc_clk;
  wire         req_valid, req_ready, rsp_valid;
  bus_req_t    req;
  bus_rsp_t    rsp;

  // Clocks from exact edge times
  initial forever begin
    static longint k = 0;
    real t;
    t = real'(k) * 12500.0;
    if (t > $realtime) #(t - $realtime);
    clk_dist = ~k[0];
    k++;
  end

  initial forever begin
    static longint k = 0;
    real t;
    t = real'(k) * 4000.0;
    if (t > $realtime) #(t - $realtime);
    osc_clk = ~k[0];
    k++;
  end

  ff_top dut (
    .clk_dist      (clk_dist),
    .osc_clk       (osc_clk),
    .rst_n         (rst_n),
    .rx_clk        (rx_clk),
    .rx_data       (rx_data),
    .rx_anchor     (1'b0),
    .tx_clk        (tx_clk),
    .tx_data       (tx_data),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .rgmii_rxc     (1'b0),
    .rgmii_rx_ctl  (1'b0),
    .rgmii_rxd     (4'd0),
    .mdc           (mdc),
    .mdio          (mdio),
    .phy_reset_n   (phy_reset_n),
    .sram_clk      (sram_clk),
    .sram_cke_n    (sram_cke_n),
    .sram_ce_n     (sram_ce_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .sram_we_n     (sram_we_n),
    .sram_oe_n     (sram_oe_n),
    .sram_bw_n     (sram_bw_n),
    .sram_zz       (sram_zz),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .led           (led),
    .board_id      (4'd5),
    .sim_proc_clk  (proc_clk),
    .sim_req_valid (req_valid),
    .sim_req       (req),
    .sim_req_ready (req_ready),
    .sim_rsp_valid (rsp_valid),
    .sim_rsp       (rsp)
  );

  // Input links
  for (genvar k = 0; k < 4; k++) begin : link
    link_tx #(.LINK(k), .MAX_WORDS(MAX_SLOTS * 144)) tx (
      .clk  (rx_clk[k]),
      .data (rx_data[6 * k +: 6])
    );
  end

  // Output links and frame checks
  out_checker #(.MAX_SLOTS(MAX_SLOTS)) frames (.clk(tx_clk), .data(tx_data));

  host_bus host (
    .clk       (proc_clk),
    .req       (req),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .rsp_valid (rsp_valid),
    .rsp       (rsp)
  );

  // SRAM on the board. It sees the drive enables of the data pins in the RTL design only,
  // because the stand-in and the netlist show none, and their cases never write the SRAM.
`ifdef FF_TB_MOCK
  wire [35:0] sram_drive = '0;
`elsif FF_NETLIST
  wire [35:0] sram_drive = '0;
`else
  wire [35:0] sram_drive = ~dut.sram.io.dq_hold;
`endif
  bit         sram_fitted = 1'b0;

  sram_board board_sram (
    .clk      (sram_clk),
    .cke_n    (sram_cke_n),
    .ce_n     (sram_ce_n),
    .adv_ld_n (sram_adv_ld_n),
    .we_n     (sram_we_n),
    .oe_n     (sram_oe_n),
    .bw_n     (sram_bw_n),
    .zz       (sram_zz),
    .a        (sram_a),
    .drive    (sram_drive),
    .fitted   (sram_fitted),
    .dq       (sram_dq)
  );

  // Case data
  string       case_name;
  string       case_dir;
  int          num_slots;
  int          errors = 0;
  longint      start_cycle;

  logic [19:0] table_addr [MAX_TABLE];
  logic [31:0] table_data [MAX_TABLE];
  int          table_size = 0;

  string       counter_name  [64];
  longint      counter_value [64];
  int          num_counters = 0;

  // Scenario actions
  string       action_key  [MAX_ACTIONS];
  int          action_slot [MAX_ACTIONS];
  int          action_word [MAX_ACTIONS];
  int          action_link [MAX_ACTIONS];
  longint      action_arg  [MAX_ACTIONS];
  logic [31:0] action_addr [MAX_ACTIONS];
  logic [31:0] action_data [MAX_ACTIONS];
  string       action_text [MAX_ACTIONS];
  int          num_actions = 0;
  bit          link_off [4];

  // Run state seen by the actions
  bit          stopped = 1'b0;
  bit          aligned = 1'b0;
  bit          align_pending = 1'b0;
  int          actions_done = 0;
  int          first_compared;
  int          last_control;
  bit          final_done = 1'b0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  function automatic real slot_time(input int slot, input int word);
    return real'(start_cycle + 144 * slot + word) * TX_PERIOD;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Latest trailer end among the links that are on, from their schedule
  function automatic real latest_trailer(input int slot);
    real latest = -1.0;
    real t;
    for (int k = 0; k < 4; k++) begin
      if (link_off[k]) continue;
      case (k)
        0: t = link[0].tx.trailer_end(slot, 1'b1);
        1: t = link[1].tx.trailer_end(slot, 1'b1);
        2: t = link[2].tx.trailer_end(slot, 1'b1);
        default: t = link[3].tx.trailer_end(slot, 1'b1);
      endcase
      if (t > latest) latest = t;
    end
    return latest;
  endfunction

  // Bus access with an expected status
  task automatic bus_write(input logic [19:0] addr, input logic [31:0] data, input bit refused,
                           input text_t what);
    logic error;
    logic [31:0] rdata;
    bit ok;
    host.access(1'b1, addr, data, error, rdata, ok);
    if (!ok) fail($sformatf("%0s: write %05h timed out", what, addr));
    else if (error !== refused) begin
      if (refused) fail($sformatf("%0s: write %05h = %08h accepted, expected refused", what, addr, data));
      else fail($sformatf("%0s: write %05h = %08h refused, expected accepted", what, addr, data));
    end
  endtask

  task automatic bus_read(input logic [19:0] addr, output logic [31:0] data, input text_t what);
    logic error;
    bit ok;
    host.access(1'b0, addr, '0, error, data, ok);
    if (!ok) fail($sformatf("%0s: read %05h timed out", what, addr));
    else if (error) fail($sformatf("%0s: read %05h refused", what, addr));
  endtask

  // Read a file of lines "AAAAA DDDDDDDD"
  task automatic load_table(input string path, output bit ok);
    int fd, code, lineno;
    string line;
    logic [31:0] addr, data;
    ok = 1'b0;
    table_size = 0;
    lineno = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      lineno++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      code = count_fields(line) == 2 ? $sscanf(line, "%h %h", addr, data) : 0;
      if (code != 2 || line.len() != 14 || !is_hex(line.substr(0, 4)) || !is_hex(line.substr(6, 13)) ||
          addr > 32'hFFFFF || table_size == MAX_TABLE) begin
        fail($sformatf("%0s:%0d: cannot parse '%s'", path, lineno, line));
        $fclose(fd);
        return;
      end
      table_addr[table_size] = addr[19:0];
      table_data[table_size] = data;
      table_size++;
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  task automatic write_table(input text_t what);
    for (int i = 0; i < table_size; i++) bus_write(table_addr[i], table_data[i], 1'b0, what);
    $display("%0s: %0d table words written", what, table_size);
  endtask

  // Read counters.txt
  task automatic load_counters(input string path, output bit ok);
    int fd, code, lineno;
    string line, name;
    longint value;
    ok = 1'b0;
    lineno = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      lineno++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      code = count_fields(line) == 2 ? $sscanf(line, "%s %d", name, value) : 0;
      if (code != 2 || counter_number(name) < 0 || num_counters == 64) begin
        fail($sformatf("%0s:%0d: cannot parse '%s' or unknown counter", path, lineno, line));
        $fclose(fd);
        return;
      end
      counter_name[num_counters] = name;
      counter_value[num_counters] = value;
      num_counters++;
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  // Read scenario.txt into the action list and the link settings
  task automatic load_scenario(input string path, output bit ok);
    int fd, code, lineno, fields, a, b, c, d, e;
    string line, key, text;
    logic [31:0] addr, data;
    bit good;
    ok = 1'b0;
    lineno = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      lineno++;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "#") begin
          line = line.substr(0, i - 1);
          break;
        end
      key = "";
      fields = count_fields(line);
      if (fields == 0) continue;
      code = $sscanf(line, "%s", key);
      good = 1'b0;
      action_key[num_actions] = key;
      action_slot[num_actions] = 0;
      action_word[num_actions] = 72;
      action_link[num_actions] = 0;
      action_arg[num_actions] = 0;
      action_text[num_actions] = "";
      if (key == "skew") begin
        code = fields == 3 ? $sscanf(line, "%s %d %d", key, a, b) : 0;
        good = code == 3 && a >= 0 && a < 4 && b >= 0 && b < 144;
        if (good) link_settings(a, "skew", b, 0, 0.0, 0.0, 0);
      end else if (key == "link_phase") begin
        code = fields == 3 ? $sscanf(line, "%s %d %d", key, a, b) : 0;
        good = code == 3 && a >= 0 && a < 4 &&
               b >= -4166 && b <= 4166;
        if (good) link_settings(a, "phase", 0, 0, real'(b), 0.0, 0);
      end else if (key == "lane_skew") begin
        code = fields == 4 ? $sscanf(line, "%s %d %d %d", key, a, b, c) : 0;
        good = code == 4 && a >= 0 && a < 4 &&
               b >= 0 && b < 6 && c >= -4 && c <= 4;
        if (good) link_settings(a, "lane", b, c, 0.0, 0.0, 0);
      end else if (key == "wander") begin
        code = fields == 5 ? $sscanf(line, "%s %d %d %d %s", key, a, b, c, text) : 0;
        good = code == 5 && a >= 0 && a < 4 &&
               b >= 0 && c > 0 && (text == "sine" || text == "triangle");
        if (good) link_settings(a, "wander", 0, 0, real'(b), real'(c) * 1000.0, text == "sine" ? 1 : 2);
      end else if (key == "link_off") begin
        code = fields == 2 ? $sscanf(line, "%s %d", key, a) : 0;
        good = code == 2 && a >= 0 && a < 4;
        if (good) link_off[a] = 1'b1;
      end else if (key == "align" || key == "align_wrap" || key == "phase_write" || key == "start" || key == "stop") begin
        code = fields == 2 ? $sscanf(line, "%s %d", key, a) : 0;
        good = code == 2 && a >= 0 && a < num_slots;
        action_slot[num_actions] = a;
        if (good && key != "start" && key != "stop") align_pending = 1'b1;
        if (good) num_actions++;
      end else if (key == "write") begin
        code = fields == 5 ? $sscanf(line, "%s %d %h %h %s", key, a, addr, data, text) : 0;
        good = code == 5 &&
               a >= 0 && a < num_slots && addr <= 32'hFFFFF && (text == "ok" || text == "refused");
        action_slot[num_actions] = a;
        action_addr[num_actions] = addr;
        action_data[num_actions] = data;
        action_text[num_actions] = text;
        if (good) num_actions++;
      end else if (key == "load") begin
        code = fields == 3 ? $sscanf(line, "%s %d %s", key, a, text) : 0;
        good = code == 3 && a >= 0 && a < num_slots;
        action_slot[num_actions] = a;
        action_text[num_actions] = text;
        if (good) num_actions++;
      end else if (key == "play_loop" || key == "sram_mode") begin
        play_parse(line, fields, good);
      end else if (key == "crc_error") begin
        code = fields == 3 ? $sscanf(line, "%s %d %d", key, a, b) : 0;
        good = code == 3 && a >= 0 && a < num_slots &&
               b >= 0 && b < 4;
        action_slot[num_actions] = a;
        action_link[num_actions] = b;
        if (good) num_actions++;
      end else if (key == "clock_stop") begin
        code = fields == 6 ? $sscanf(line, "%s %d %d %d %d %d", key, a, b, c, d, e) : 0;
        good = code == 6 &&
               a >= 0 && a < 4 && b >= 0 && b < num_slots && c >= 0 && c < 144 && d > 0;
        if (good) begin
          action_arg[num_actions] = e;
          action_link[num_actions] = a;
          action_slot[num_actions] = b;
          action_word[num_actions] = c;
          action_addr[num_actions] = d;
          num_actions++;
        end
      end else if (key == "reset") begin
        code = fields == 5 ? $sscanf(line, "%s %s %d %d %d", key, text, a, b, c) : 0;
        good = code == 5 && a >= 0 &&
               a < num_slots && b >= 0 && b < 144 && c > 0 && reset_bit(text) >= -1;
        action_text[num_actions] = text;
        action_slot[num_actions] = a;
        action_word[num_actions] = b;
        action_arg[num_actions] = c;
        if (good) num_actions++;
      end else if (key == "align_after") begin
        code = fields == 4 ? $sscanf(line, "%s %d %d %d", key, a, b, c) : 0;
        good = code == 4 && a >= 1 && a < num_slots && b >= 0 && b < 4 && c >= 0 && c < 288;
        action_slot[num_actions] = a;
        action_link[num_actions] = b;
        action_arg[num_actions] = c;
        if (good) begin
          align_pending = 1'b1;
          num_actions++;
        end
      end else if (key == "wrong_event") begin
        code = fields == 4 ? $sscanf(line, "%s %d %d %d", key, a, b, c) : 0;
        good = code == 4 && a >= 0 && a < num_slots && b >= 0 && b < 4 && c >= 0 && c < 256;
        action_slot[num_actions] = a;
        action_link[num_actions] = b;
        action_arg[num_actions] = c;
        if (good) num_actions++;
      end else if (key == "write_reset") begin
        code = fields == 5 ? $sscanf(line, "%s %d %h %h %d", key, a, addr, data, b) : 0;
        good = code == 5 && a >= 0 && a < num_slots && addr <= 32'hFFFFF && b > 0;
        action_slot[num_actions] = a;
        action_addr[num_actions] = addr;
        action_data[num_actions] = data;
        action_arg[num_actions] = b;
        if (good) num_actions++;
      end else good = 1'b0;
      if (!good) begin
        fail($sformatf("%0s:%0d: cannot parse '%s'", path, lineno, line));
        $fclose(fd);
        return;
      end
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  // Apply one static link setting
  task automatic link_settings(input int k, input string what, input int a, input int b,
                               input real x, input real y, input int shape);
    case (k)
      0: apply_setting0(what, a, b, x, y, shape);
      1: apply_setting1(what, a, b, x, y, shape);
      2: apply_setting2(what, a, b, x, y, shape);
      default: apply_setting3(what, a, b, x, y, shape);
    endcase
  endtask

  `define LINK_SETTING(N) \
  task automatic apply_setting``N(input string what, input int a, input int b, input real x, \
                                  input real y, input int shape); \
    if (what == "skew") link[N].tx.skew = a; \
    else if (what == "phase") link[N].tx.phase = x; \
    else if (what == "lane") link[N].tx.lane_delay[a] = b; \
    else if (what == "wander") begin \
      link[N].tx.wander_amplitude = x; \
      link[N].tx.wander_period = y; \
      link[N].tx.wander_shape = shape; \
    end \
  endtask

  `LINK_SETTING(0)
  `LINK_SETTING(1)
  `LINK_SETTING(2)
  `LINK_SETTING(3)
  `undef LINK_SETTING

  // Check every input frame's CRC against the crc_error actions
  task automatic check_input_frames();
    logic [15:0] crc;
    logic [23:0] word;
    bit expect_bad;
    int bad = 0;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < num_slots; s++) begin
        crc = 16'hFFFF;
        for (int w = 0; w < 143; w++) begin
          word = link_word(k, s * 144 + w);
          crc = crc_step(crc, word, 24);
        end
        word = link_word(k, s * 144 + 143);
        expect_bad = 1'b0;
        for (int i = 0; i < num_actions; i++)
          if (action_key[i] == "crc_error" && action_slot[i] == s && action_link[i] == k) expect_bad = 1'b1;
        if ((word[15:0] != crc) != expect_bad) begin
          if (expect_bad) fail($sformatf("vectors: link %0d slot %0d CRC good, scenario says bad", k, s));
          else fail($sformatf("vectors: link %0d slot %0d CRC bad, scenario says good", k, s));
          bad++;
        end
      end
    if (bad == 0) $display("vectors: every input frame CRC agrees with the scenario");
  endtask

  // Check every input frame's event number against expect.txt and the wrong_event actions
  task automatic check_input_events();
    logic [23:0] word;
    logic [7:0] number, want;
    int bad = 0;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < num_slots; s++) begin
        word = link_word(k, s * 144);
        for (int l = 2; l < 6; l++) number[2 * (l - 2) +: 2] = word[4 * l +: 2];
        want = frames.event_num[s];
        for (int i = 0; i < num_actions; i++)
          if (action_key[i] == "wrong_event" && action_slot[i] == s && action_link[i] == k)
            want = 8'(action_arg[i]);
        if (number != want) begin
          fail($sformatf("vectors: link %0d slot %0d header event %0d, scenario says %0d", k, s, number, want));
          bad++;
        end
      end
    if (bad == 0) $display("vectors: every input frame event number agrees with the scenario");
  endtask

  function automatic logic [23:0] link_word(input int k, input int i);
    case (k)
      0: return link[0].tx.words[i];
      1: return link[1].tx.words[i];
      2: return link[2].tx.words[i];
      default: return link[3].tx.words[i];
    endcase
  endfunction

  // Lock status of every link
  task automatic read_locked(output logic [3:0] locked);
    logic [31:0] value;
    bus_read(REG_LOCK, value, "lock status");
    locked = value[LOCK_LINKS +: 4];
  endtask

  // Wait for every link that is on to lock
  task automatic wait_locked(input text_t what);
    logic [3:0] locked;
    logic [3:0] want = 4'b0;
    real limit = $realtime + 100.0e6;
    for (int k = 0; k < 4; k++) want[k] = !link_off[k];
    do begin
      read_locked(locked);
      if ((locked & want) == want) break;
      #(1.0e6);
    end while ($realtime < limit);
    if ((locked & want) != want) fail($sformatf("%0s: links locked %b, expected %b", what, locked, want));
    else $display("%0s: links %b locked at slot %0.1f", what, locked,
                  ($realtime - slot_time(0, 0)) / (144.0 * TX_PERIOD));
  endtask

  // Trailer positions and their event numbers
  int         position [4];
  logic [7:0] trailer_event [4];
  bit         trailer_seen [4];

  task automatic read_positions(input text_t what);
    logic [31:0] value;
    for (int k = 0; k < 4; k++) begin
      bus_read(REG_TRAILER + 20'(k), value, "trailer position");
      position[k] = int'(value[7:0]);
      trailer_event[k] = value[15:8];
      trailer_seen[k] = value[16];
    end
    $display("%0s: trailer positions %0d %0d %0d %0d, events %0d %0d %0d %0d, seen %0d%0d%0d%0d", what,
             position[0], position[1], position[2], position[3], trailer_event[0], trailer_event[1],
             trailer_event[2], trailer_event[3], trailer_seen[0], trailer_seen[1], trailer_seen[2],
             trailer_seen[3]);
  endtask

  // Link that sent the latest trailer: the largest gap to the next trailer around the slot
  function automatic int latest_link();
    int best = -1;
    int best_gap = -1;
    int gap, distance;
    for (int i = 0; i < 4; i++) begin
      if (link_off[i]) continue;
      gap = 144;
      for (int j = 0; j < 4; j++) begin
        if (j == i || link_off[j]) continue;
        if (position[j] == position[i]) distance = j > i ? 0 : 144;
        else distance = (position[j] - position[i] + 144) % 144;
        if (distance < gap) gap = distance;
      end
      if (gap > best_gap) begin
        best = i;
        best_gap = gap;
      end
    end
    return best;
  endfunction

  // Wait for a timer command to finish and check its outcome
  task automatic wait_align_done(input text_t what, output logic [31:0] value);
    real limit = $realtime + 10.0e6;
    do begin
      bus_read(REG_ALIGN, value, what);
      if (!value[ALIGN_BUSY]) break;
      #(200.0e3);
    end while ($realtime < limit);
    if (value[ALIGN_BUSY]) fail($sformatf("%0s: still busy after 10 us", what));
  endtask

  // Position of link k relative to the latest link, from the link timing
  function automatic int expected_position(input int k, input int latest);
    int offset;
    case (k)
      0: offset = int'(link[0].tx.skew);
      1: offset = int'(link[1].tx.skew);
      2: offset = int'(link[2].tx.skew);
      default: offset = int'(link[3].tx.skew);
    endcase
    case (latest)
      0: offset -= int'(link[0].tx.skew);
      1: offset -= int'(link[1].tx.skew);
      2: offset -= int'(link[2].tx.skew);
      default: offset -= int'(link[3].tx.skew);
    endcase
    return (TRAILER_LAG + offset + 288) % 144;
  endfunction

  function automatic bit near(input int a, input int b);
    int d = (a - b + 144) % 144;
    return d <= 1 || d == 143;
  endfunction

  // Align command or phase write, after an optional move across the slot wrap
  task automatic do_align(input int index);
    int lowest, highest, shift, latest;
    logic [31:0] value;
    logic [7:0] add;
    wait_locked("align");
    wait_until(mid_slot_time());
    read_positions("align");
    latest = latest_link();

    // Move the timer so that the earliest trailer sits 4 cycles before the wrap
    if (action_key[index] == "align_wrap") begin
      lowest = 1000;
      for (int k = 0; k < 4; k++) if (!link_off[k] && position[k] < lowest) lowest = position[k];
      shift = (140 - lowest + 144) % 144;
      bus_write(REG_PHASE, 32'(shift), 1'b0, "phase move");
      wait_align_done("phase move", value);
      wait_until(mid_slot_time());
      read_positions("phase move");
      lowest = 1000;
      highest = -1;
      for (int k = 0; k < 4; k++) if (!link_off[k]) begin
        if (position[k] < lowest) lowest = position[k];
        if (position[k] > highest) highest = position[k];
      end
      if (lowest > 30 || highest < 114) fail("align_wrap: the trailer positions do not lie on both sides of the wrap");
      if (latest_link() != latest) fail("align_wrap: the latest link changed with the phase move");
    end

    if (action_key[index] == "phase_write") begin
      // Shift the latest trailer to TRAILER_LAG, then correct the event number in mid-slot
      shift = (TRAILER_LAG - position[latest] + 144) % 144;
      bus_write(REG_PHASE, 32'(shift), 1'b0, "phase write");
      wait_align_done("phase write", value);
      wait_until(mid_slot_time());
      bus_read(REG_TIMER, value, "timer");
      read_positions("phase write");
      add = trailer_event[latest] - value[7:0];
      bus_write(REG_PHASE, {16'd0, add, 8'd0}, 1'b0, "event add");
      wait_align_done("event add", value);
    end else begin
      bus_write(REG_COMMAND, CMD_ALIGN, 1'b0, "align");
      wait_align_done("align", value);
      if (!value[ALIGN_DONE] || value[ALIGN_FAILED])
        fail($sformatf("align: ALIGN reads %08h, not done", value));
      if (int'(value[5:4]) != latest)
        fail($sformatf("align: chose link %0d, the latest trailer is on link %0d", value[5:4], latest));
    end
    aligned = 1'b1;

    // Check every position against the link timing one slot later, when every link has been seen again
    wait_until(latest_trailer(next_slot()) + 60.0 * TX_PERIOD);
    read_positions("after the align");
    for (int k = 0; k < 4; k++)
      if (!link_off[k] && !near(position[k], expected_position(k, latest)))
        fail($sformatf("align: link %0d trailer position %0d, expected %0d", k, position[k],
                       expected_position(k, latest)));
    bus_read(REG_TIMER, value, "timer");
    if (value[7:0] != trailer_event[latest])
      fail($sformatf("align: timer event %0d in mid-slot, latest trailer event %0d", value[7:0],
                     trailer_event[latest]));
  endtask

  // End of one link's trailer of a slot at the pins, from its schedule
  function automatic real link_trailer(input int k, input int slot);
    case (k)
      0: return link[0].tx.trailer_end(slot, 1'b1);
      1: return link[1].tx.trailer_end(slot, 1'b1);
      2: return link[2].tx.trailer_end(slot, 1'b1);
      default: return link[3].tx.trailer_end(slot, 1'b1);
    endcase
  endfunction

  // Align command a set number of transmit cycles after one link's trailer. The positions are
  // read in the slot before, so that a link whose last trailer was bad still counts for the
  // expected choice.
  task automatic do_align_after(input int index);
    int k = action_link[index];
    int slot = action_slot[index];
    real when = link_trailer(k, slot) + real'(action_arg[index]) * TX_PERIOD;
    real read_time = latest_trailer(slot - 1) + 60.0 * TX_PERIOD;
    int latest;
    logic [31:0] value;

    // Find the latest link while every trailer is seen
    wait_locked("align_after");
    if ($realtime > read_time) begin
      fail($sformatf("align_after: links locked only after slot %0d, too late for the positions", slot - 1));
      aligned = 1'b1;
      return;
    end
    wait_until(read_time);
    read_positions("align_after");
    latest = latest_link();

    // Write the command at its offset
    wait_until(when);
    bus_write(REG_COMMAND, CMD_ALIGN, 1'b0, "align_after");
    $display("align_after: command taken %0.1f transmit cycles after the trailer of link %0d in slot %0d",
             (host.accept_time - link_trailer(k, slot)) / TX_PERIOD, k, slot);
    wait_align_done("align_after", value);
    if (!value[ALIGN_DONE] || value[ALIGN_FAILED])
      fail($sformatf("align_after: ALIGN reads %08h, not done", value));
    if (int'(value[5:4]) != latest)
      fail($sformatf("align_after: chose link %0d, the latest trailer is on link %0d", value[5:4], latest));
    else $display("align_after: ALIGN reads %08h, link %0d chosen", value, latest);
    aligned = 1'b1;

    // Check the positions and the timer one slot later
    wait_until(latest_trailer(next_slot()) + 60.0 * TX_PERIOD);
    read_positions("after the align");
    for (int j = 0; j < 4; j++)
      if (!link_off[j] && !near(position[j], expected_position(j, latest)))
        fail($sformatf("align_after: link %0d trailer position %0d, expected %0d", j, position[j],
                       expected_position(j, latest)));
    bus_read(REG_TIMER, value, "timer");
    if (value[7:0] != trailer_event[latest])
      fail($sformatf("align_after: timer event %0d in mid-slot, latest trailer event %0d", value[7:0],
                     trailer_event[latest]));
  endtask

  // Reset a domain, and after a processing or input link reset wait for every link that was
  // locked before it to lock again
  task automatic reset_and_relock(input int index);
    int bit_number = reset_bit(action_text[index]);
    logic [3:0] locked_before, locked, held;
    real release_time, limit;
    if (bit_number != 0 && (bit_number < 2 || bit_number > 5)) begin
      do_reset(index);
      return;
    end

    // Read the lock status just before the reset
    wait_until(slot_time(action_slot[index], action_word[index]) - 30.0 * TX_PERIOD);
    read_locked(locked_before);
    held = bit_number == 0 ? locked_before : locked_before & ~(4'b1 << (bit_number - 2));
    do_reset(index);
    release_time = $realtime;
    limit = release_time + relock_max;

    // Poll until every link is back, with the others never dropping
    do begin
      #(1.0e6);
      read_locked(locked);
      if (bit_number != 0 && (locked & held) != held)
        fail($sformatf("%0s reset: another link lost lock (%b)", action_text[index], locked));
    end while ((locked & locked_before) != locked_before && $realtime < limit);
    if ((locked & locked_before) != locked_before)
      fail($sformatf("%0s reset: links locked %b, %b before the reset, %0.1f us after the release",
                     action_text[index], locked, locked_before, ($realtime - release_time) / 1.0e6));
    else $display("%0s reset: links %b locked again within %0.1f us of the release", action_text[index],
                  locked_before, ($realtime - release_time) / 1.0e6);
  endtask

  // A time in the middle of a slot, where the timer snapshot and the trailer positions are settled
  function automatic real mid_slot_time();
    real t = latest_trailer(next_slot() - 1) + 60.0 * TX_PERIOD;
    if (t < $realtime + 2.0 * TX_PERIOD) t = latest_trailer(next_slot()) + 60.0 * TX_PERIOD;
    return t;
  endfunction

  // Next input slot whose trailers are still to come
  function automatic int next_slot();
    int s = 0;
    while (latest_trailer(s) < $realtime) s++;
    return s;
  endfunction

  // Poll the run state until it reads configure
  task automatic wait_configure(input text_t what, output real when);
    logic [31:0] value;
    real limit = $realtime + 20.0e6;
    do begin
      bus_read(REG_STATE, value, what);
      if (value[STATE_RUN] == 1'b0) break;
      #(200.0e3);
    end while ($realtime < limit);
    when = $realtime;
    if (value[STATE_RUN] != 1'b0) fail($sformatf("%0s: run state never became configure", what));
  endtask

  // The run state must turn to configure in the slot after the last accepted frame has left
  task automatic check_drain(input int slot, input real when);
    real frame_end;
    if (!frames.have_reference) begin
      fail("stop: no frame was compared before the stop, so the drain cannot be checked");
      return;
    end
    frame_end = frames.reference_time + real'(144 * (slot - frames.reference_slot)) * TX_PERIOD;
    $display("stop: configure read %0.2f slots after the last accepted frame ended",
             (when - frame_end) / (144.0 * TX_PERIOD));
    if (when < frame_end) fail("stop: configure before the last accepted frame ended");
    else if (when > frame_end + 144.0 * TX_PERIOD + 1.0e6)
      fail("stop: configure later than the slot after the last accepted frame");
  endtask

  // Watch a stopped link lose lock and relock in time
  task automatic watch_relock(input int index);
    int k = action_link[index];
    real restart = slot_time(action_slot[index], action_word[index]) +
                   real'(action_addr[index]) * 1000.0;
    logic [3:0] locked, others_before;
    bit dropped = 1'b0;
    real limit = restart + relock_max;
    wait_until(slot_time(action_slot[index], action_word[index]) + 2.0e6);
    read_locked(locked);
    if (locked[k]) fail($sformatf("clock stop link %0d: still locked 2 us into the stop", k));
    else dropped = 1'b1;
    others_before = locked;
    others_before[k] = 1'b0;
    wait_until(restart);
    do begin
      #(1.0e6);
      read_locked(locked);
      if ((locked & others_before) != others_before)
        fail($sformatf("clock stop link %0d: another link lost lock (%b)", k, locked));
    end while (!locked[k] && $realtime < limit);
    if (!locked[k]) fail($sformatf("clock stop link %0d: not locked %0.1f us after the restart", k,
                                   ($realtime - restart) / 1.0e6));
    else $display("clock stop link %0d: lock dropped %0d, locked again within %0.1f us of the restart",
                  k, dropped, ($realtime - restart) / 1.0e6);
  endtask

  // Reset one domain for a number of its cycles, then access it at once
  task automatic do_reset(input int index);
    int bit_number = reset_bit(action_text[index]);
    logic [31:0] value;
    logic error;
    bit ok;
    real period;
    wait_until(slot_time(action_slot[index], action_word[index]));
    $display("slot %0d word %0d: %s reset for %0d cycles", action_slot[index], action_word[index],
             action_text[index], action_arg[index]);
    if (bit_number == -1) begin
      rst_n = 1'b0;
      #(real'(action_arg[index]) * 25000.0);
      rst_n = 1'b1;
      host.access(1'b0, REG_IDENT, '0, error, value, ok);
    end else begin
      if (bit_number == 0) period = 1.0e6 / 90.0;
      else if (bit_number == 6) period = 8000.0;
      else if (bit_number == 7) period = 1.0e6 / 150.0;
      else period = TX_PERIOD;
      bus_write(REG_RESET, 32'd1 << bit_number, 1'b0, to_text({action_text[index], " reset set"}));
      #(real'(action_arg[index]) * period);
      bus_write(REG_RESET, 32'd0, 1'b0, to_text({action_text[index], " reset clear"}));
      host.access(1'b0, REG_STATE, '0, error, value, ok);
    end
    if (!ok || error) fail($sformatf("%0s reset: the access after the release failed", action_text[index]));
    else $display("%0s reset: register read after the release at %0.3f us, STATE %08h", action_text[index],
                  host.accept_time / 1.0e6, value);
    if (bit_number == 0) check_accepting("proc reset", 3);
  endtask

  // Write a table word and set the processing reset at consecutive request edges, then release it
  task automatic do_write_reset(input int index);
    int slot = action_slot[index];
    logic error_table, error_reset;
    longint edge_table, edge_reset;
    bit ok;
    int next_start = -1;
    wait_until(slot_time(slot, 72));
    host.write_pair(action_addr[index][19:0], action_data[index], REG_RESET, 32'd1, error_table, error_reset,
                    edge_table, edge_reset, ok);
    if (!ok) fail($sformatf("write_reset %0d: a write of the pair timed out", slot));
    if (ok && error_table) fail($sformatf("write_reset %0d: write %05h refused, expected accepted", slot,
                                          action_addr[index][19:0]));
    if (ok && error_reset) fail($sformatf("write_reset %0d: RESET write refused, expected accepted", slot));
    if (ok && edge_reset - edge_table != 2)
      fail($sformatf("write_reset %0d: RESET write taken %0d edges after the table write, expected 2", slot,
                     edge_reset - edge_table));
    $display("slot %0d: write %05h = %08h at edge %0d, RESET = 1 at edge %0d", slot, action_addr[index][19:0],
             action_data[index], edge_table, edge_reset);

    // Release the processing reset and wait for every link
    #(real'(action_arg[index]) * 1.0e6 / 90.0);
    bus_write(REG_RESET, 32'd0, 1'b0, "write_reset clear");
    $display("write_reset %0d: processing reset cleared after %0d cycles", slot, action_arg[index]);
    wait_locked("write_reset relock");
    for (int i = 0; i < num_actions; i++)
      if (action_key[i] == "start" && action_slot[i] > slot && (next_start < 0 || action_slot[i] < next_start))
        next_start = action_slot[i];
    if (next_start >= 0 && $realtime > latest_trailer(next_start - 1) + 72.0 * TX_PERIOD)
      fail($sformatf("write_reset %0d: the links relocked after the start of slot %0d was due", slot, next_start));
  endtask

  // Events must be accepted again within a number of slots
  task automatic check_accepting(input text_t what, input int slots);
    logic [31:0] value;
    real limit = $realtime + real'(slots) * 144.0 * TX_PERIOD;
    do begin
      bus_read(REG_STATE, value, what);
      if (value[STATE_ACCEPT]) break;
      #(200.0e3);
    end while ($realtime < limit);
    if (!value[STATE_ACCEPT]) fail($sformatf("%0s: events not accepted %0d slots after the release", what, slots));
    else $display("%0s: events accepted again, STATE %08h", what, value);
  endtask

  // Run one action at its time
  task automatic run_action(input int index);
    int slot = action_slot[index];
    real when;
    if (action_key[index] == "align" || action_key[index] == "align_wrap" || action_key[index] == "phase_write") begin
      wait_until(slot_time(slot, 0));
      do_align(index);
    end else if (action_key[index] == "start" || action_key[index] == "stop") begin
      // Write in mid-slot after E(slot - 1), so that the next boundary is E(slot)
      if (action_key[index] == "start" && align_pending) wait (aligned);
      when = latest_trailer(slot - 1) + 72.0 * TX_PERIOD;
      if ($realtime > when) begin
        fail($sformatf("%0s %0d: issued %0.2f slots late", action_key[index], slot, ($realtime - when) / (144.0 * TX_PERIOD)));
      end
      wait_until(when);
      if (action_key[index] == "start") begin
        logic [31:0] state;
        bus_read(REG_STATE, state, "start");
        if (!state[STATE_ALIGNED])
          fail($sformatf("start %0d: the processing copy is not aligned yet (STATE %08h), so event %0d cannot be accepted",
                         slot, state, slot));
        bus_write(REG_COMMAND, CMD_START, 1'b0, "start");
        stopped = 1'b0;
        $display("slot %0d: start", slot);
      end else begin
        bus_write(REG_COMMAND, CMD_STOP, 1'b0, "stop");
        stopped = 1'b1;
        $display("slot %0d: stop", slot);
        wait_configure("stop", when);
        check_drain(slot, when);
      end
    end else if (action_key[index] == "write") begin
      wait_until(slot_time(slot, 72));
      if (action_text[index] == "ok" && stopped) wait_configure("write", when);
      bus_write(action_addr[index][19:0], action_data[index], action_text[index] == "refused",
                to_text($sformatf("slot %0d write", slot)));
      $display("slot %0d: write %05h = %08h, expected %0s", slot, action_addr[index][19:0],
               action_data[index], action_text[index]);
    end else if (action_key[index] == "load") begin
      bit ok;
      wait_until(slot_time(slot, 72));
      if (stopped) wait_configure("load", when);
      load_table({case_dir, "/", action_text[index]}, ok);
      if (ok) write_table(to_text($sformatf("slot %0d load %s", slot, action_text[index])));
    end else if (action_key[index] == "write_reset") do_write_reset(index);
    else if (action_key[index] == "sram_mode") play_mode(index);
    else if (action_key[index] == "clock_stop") watch_relock(index);
    else if (action_key[index] == "reset") reset_and_relock(index);
    else if (action_key[index] == "align_after") do_align_after(index);
  endtask

  task automatic run_action_counted(input int index);
    run_action(index);
    actions_done++;
  endtask

  // Compare the counters with counters.txt
  task automatic check_counters();
    logic [31:0] value;
    int bad = 0;
    for (int i = 0; i < num_counters; i++) begin
      bus_read(REG_COUNTER + 20'(counter_number(counter_name[i])), value, "counters");
      if (longint'(value) != counter_value[i]) begin
        fail($sformatf("counter %s = %0d, expected %0d", counter_name[i], value, counter_value[i]));
        bad++;
      end
    end
    $display("counters: %0d compared, %0d differ", num_counters, bad);
  endtask

  // Transmit buffer fill margin
  `include "probes.svh"

  // Playback loop, MODE writes and what they cut
  `include "playback.svh"

  // Case sequence
  initial begin
    bit ok;
    string message;
    logic [31:0] value;
    logic error;
    real t_end;
    bit has_stop;

    has_stop = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("vectors=%s", case_dir)) begin
      fail("no +vectors=DIR");
      finish_case();
    end
    if ($test$plusargs("quiet")) frames.verbose = 1'b0;

    // Tighter limits on request, to see the checks fail
    begin
      int limit_value;
      if ($value$plusargs("relock_max_us=%d", limit_value)) relock_max = real'(limit_value) * 1.0e6;
      if ($value$plusargs("fill_margin=%d", limit_value)) fill_margin = real'(limit_value);
    end
    $display("case %s: vectors %s", case_name, case_dir);

    // Read every vector file
    frames.load(case_dir, ok, message);
    if (!ok) fail(message);
    num_slots = frames.num_slots;
    for (int k = 0; k < 4 && ok; k++) begin
      case (k)
        0: link[0].tx.load($sformatf("%s/link0.hex", case_dir), ok, message);
        1: link[1].tx.load($sformatf("%s/link1.hex", case_dir), ok, message);
        2: link[2].tx.load($sformatf("%s/link2.hex", case_dir), ok, message);
        default: link[3].tx.load($sformatf("%s/link3.hex", case_dir), ok, message);
      endcase
      if (!ok) fail(message);
    end
    if (ok) load_table({case_dir, "/tables.txt"}, ok);
    if (ok) load_counters({case_dir, "/counters.txt"}, ok);
    if (ok) load_scenario({case_dir, "/scenario.txt"}, ok);
    for (int k = 0; k < 4 && ok; k++)
      if (link_word(k, 0) === 24'hx || link[0].tx.num_words != num_slots * 144 ||
          link[1].tx.num_words != num_slots * 144 || link[2].tx.num_words != num_slots * 144 ||
          link[3].tx.num_words != num_slots * 144) begin
        fail("link files do not hold 144 words for every slot of expect.txt");
        ok = 1'b0;
      end
    if (!ok) finish_case();
    check_input_frames();
    check_input_events();
    first_compared = -1;
    for (int s = num_slots - 1; s >= 0; s--) if (frames.mode[s] != 0) first_compared = s;
    $display("case %s: %0d slots, %0d table words, %0d actions, %0d counters", case_name, num_slots,
             table_size, num_actions, num_counters);

    // A run that is still going after its last start or stop action gets a final stop
    last_control = -1;
    for (int i = 0; i < num_actions; i++)
      if ((action_key[i] == "stop" || action_key[i] == "start") &&
          (last_control < 0 || action_slot[i] >= action_slot[last_control]))
        last_control = i;
    has_stop = last_control >= 0 && action_key[last_control] == "stop";

    // Board reset with a read pending across the release
    rst_n = 1'b0;
    #(2.0e6);
    fork
      begin
        #(1.0e6);
        rst_n = 1'b1;
      end
    join_none
    if ($test$plusargs("late_first_access")) begin
      wait (bus_release_time > 0.0);
      #(25000.0);
    end
    host.access(1'b0, REG_IDENT, '0, error, value, ok);
    if (!ok || error || value != IDENT_VALUE) fail($sformatf("board reset: first read gave %08h", value));
    else $display("board reset: IDENT read pending across the release taken at %0.3f us",
                  host.accept_time / 1.0e6);
    check_first_access("board reset");
    bus_read(REG_STATE, value, "board reset");
    if (value[STATE_RUN] != 1'b0) fail("board reset: run state is not configure");

    // Tables in the configure state
    write_table("tables");

    // Playback loop in the SRAM
    play_prepare();

    // Start the link streams on a whole slot
    start_cycle = longint'($ceil(($realtime + CLOCK_LEAD) / (144.0 * TX_PERIOD))) * 144 + 144 * (WARMUP_SLOTS + 1);
    for (int k = 0; k < 4; k++) begin
      case (k)
        0: begin link[0].tx.start_cycle = start_cycle; link[0].tx.off = link_off[0]; end
        1: begin link[1].tx.start_cycle = start_cycle; link[1].tx.off = link_off[1]; end
        2: begin link[2].tx.start_cycle = start_cycle; link[2].tx.off = link_off[2]; end
        default: begin link[3].tx.start_cycle = start_cycle; link[3].tx.off = link_off[3]; end
      endcase
    end
    for (int i = 0; i < num_actions; i++)
      if (action_key[i] == "clock_stop")
        case (action_link[i])
          0: link[0].tx.add_stop(action_slot[i], action_word[i], real'(action_addr[i]) * 1000.0, real'(action_arg[i]));
          1: link[1].tx.add_stop(action_slot[i], action_word[i], real'(action_addr[i]) * 1000.0, real'(action_arg[i]));
          2: link[2].tx.add_stop(action_slot[i], action_word[i], real'(action_addr[i]) * 1000.0, real'(action_arg[i]));
          default: link[3].tx.add_stop(action_slot[i], action_word[i], real'(action_addr[i]) * 1000.0, real'(action_arg[i]));
        endcase
    link[0].tx.make_warmup(WARMUP_SLOTS);
    link[0].tx.start_clock(slot_time(-WARMUP_SLOTS, 0) - CLOCK_LEAD);
    link[1].tx.make_warmup(WARMUP_SLOTS);
    link[1].tx.start_clock(slot_time(-WARMUP_SLOTS, 0) - CLOCK_LEAD);
    link[2].tx.make_warmup(WARMUP_SLOTS);
    link[2].tx.start_clock(slot_time(-WARMUP_SLOTS, 0) - CLOCK_LEAD);
    link[3].tx.make_warmup(WARMUP_SLOTS);
    link[3].tx.start_clock(slot_time(-WARMUP_SLOTS, 0) - CLOCK_LEAD);
    $display("links start at %0.3f us with %0d empty frames, slot 0 at %0.3f us",
             slot_time(-WARMUP_SLOTS, 0) / 1.0e6, WARMUP_SLOTS, slot_time(0, 0) / 1.0e6);

    // Actions and frame checks side by side
    // Start one process per action, the zero delay lets each copy its index first
    for (int i = 0; i < num_actions; i++) begin
      fork
        run_action_counted(i);
      join_none
      #0;
    end
    fork
      begin
        wait_until(latest_trailer(num_slots - 1) + 72.0 * TX_PERIOD);
        if (!has_stop) begin
          real when;
          bus_write(REG_COMMAND, CMD_STOP, 1'b0, "final stop");
          stopped = 1'b1;
          wait_configure("final stop", when);
          check_drain(num_slots, when);
        end
        final_done = 1'b1;
      end
    join_none
    for (int s = 0; s < num_slots; s++) begin
      bit pass;
      real t;
      t = latest_trailer(s);
      wait_until(t + 30.0 * TX_PERIOD);
`ifndef FF_TB_MOCK
      if (s == first_compared) report_timing(s);
`endif
      wait_until(t + 604.0 * TX_PERIOD);
      frames.check_slot(s, t, pass);
      $fflush;
`ifndef FF_TB_MOCK
      check_fill_margin(s);
`endif
    end
    wait (actions_done == num_actions && final_done);
    wait_configure("end", t_end);
    check_counters();
    play_finish();
`ifndef FF_TB_MOCK
    for (int i = 0; i < num_actions; i++)
      if (action_key[i] == "reset" && action_text[i] == "proc") begin
        check_reset_access();
        break;
      end
`endif
    finish_case();
  end

  // Timeout on simulated time
  initial begin
    real limit;
    #(1.0e6);
    wait (num_slots > 0);
    limit = 60.0e6 + real'(num_slots + 10) * 144.0 * TX_PERIOD + 2.0e9;
    #(limit);
    fail($sformatf("timeout after %0.1f us", $realtime / 1.0e6));
    finish_case();
  end

  task automatic finish_case();
    string dump_dir;
`ifndef FF_TB_MOCK
    report_pins();
`endif
    if ($value$plusargs("dump=%s", dump_dir)) begin
      frames.dump(dump_dir);
      $display("received frames written to %0s/got0.hex and got1.hex", dump_dir);
    end
    $display("case %s: %0d slots checked, %0d failed, frames exact %0d, alt %0d, nodata %0d, E - trailer %0.2f to %0.2f cycles, buffer margin %0.2f cycles",
             case_name, frames.slots_checked, frames.slots_failed, frames.frames_exact, frames.frames_alt,
             frames.frames_nodata, frames.latency_min, frames.latency_max, margin_min);
    if (errors == 0 && frames.slots_failed == 0 && frames.slots_checked > 0)
      $display("RESULT %s pass", case_name);
    else $display("RESULT %s fail (%0d errors, %0d slots failed)", case_name, errors, frames.slots_failed);
    $finish;
    wait (errors < 0);
  endtask

endmodule
