// Development bench of the SRAM controller

`timescale 1ns / 1ps

module tb_sram_dev;

  localparam real SRAM_HALF  = 10.0 / 3.0;
  localparam real OUT_SHIFT  = 3.0;
  localparam real PIN_DELAY  = 4.5;
  localparam real BACK_DELAY = 0.5;

  // Clocks
  logic       sram_clk = 0, sram_out_clk = 0, proc_clk = 0, tx_clk = 0;
  logic [3:0] rx_clk = '0;
  logic [3:0] rx_run = '1;

  always #(SRAM_HALF) sram_clk = !sram_clk;
  initial begin
    #(OUT_SHIFT);
    forever #(SRAM_HALF) sram_out_clk = !sram_out_clk;
  end
  always #(50.0 / 9.0) proc_clk = !proc_clk;
  always #(25.0 / 6.0) tx_clk = !tx_clk;

  for (genvar k = 0; k < 4; k++) begin : rx_clock
    initial begin
      #(1.3 * k);
      forever begin
        #(25.0 / 6.0 + 0.01 * k);
        if (rx_run[k]) rx_clk[k] = !rx_clk[k];
      end
    end
  end

  // Resets
  logic sram_rst = 1, proc_rst = 1, tx_rst = 1;
  logic [3:0] rx_rst = '1;

  // Register port
  logic        reg_valid = 0, reg_write = 0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done, reg_error;
  logic [31:0] reg_rdata;

  // Link taps
  logic [3:0][23:0] rx_word;
  logic [3:0]       rx_word_valid, rx_frame_start;
  logic [3:0]       rx_locked = '0;
  logic [1:0][9:0]  tx_word;
  logic [1:0]       tx_frame_start;

  // Playback
  logic             play_request = 0, play_active;
  logic [3:0]       play_valid, play_frame_start;
  logic [3:0][23:0] play_word;

  // Pins
  wire        pin_clk, pin_cke_n, pin_ce_n, pin_adv_ld_n, pin_we_n, pin_oe_n, pin_zz;
  wire [3:0]  pin_bw_n;
  wire [20:0] pin_a;
  wire [35:0] pin_dq;

  sram_ctrl dut (
    .sram_clk(sram_clk), .sram_out_clk(sram_out_clk), .sram_rst(sram_rst),
    .proc_clk(proc_clk), .proc_rst(proc_rst),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_done(reg_done), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_word(rx_word), .rx_word_valid(rx_word_valid),
    .rx_frame_start(rx_frame_start), .rx_locked(rx_locked),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_word(tx_word), .tx_frame_start(tx_frame_start),
    .play_request(play_request), .play_active(play_active), .play_valid(play_valid),
    .play_word(play_word), .play_frame_start(play_frame_start),
    .pin_clk(pin_clk), .pin_cke_n(pin_cke_n), .pin_ce_n(pin_ce_n), .pin_adv_ld_n(pin_adv_ld_n),
    .pin_we_n(pin_we_n), .pin_oe_n(pin_oe_n), .pin_bw_n(pin_bw_n), .pin_zz(pin_zz),
    .pin_a(pin_a), .pin_dq(pin_dq)
  );

  // Board delays and the SRAM
  wire [35:0] s_q;
  wire        s_q_en;
  logic       corrupt = 0;

  // Transport delays, because the clock's high phase is shorter than the delay
  logic        s_clk, s_cke_n, s_ce_n, s_adv_ld_n, s_we_n, s_oe_n, s_zz;
  logic [3:0]  s_bw_n;
  logic [20:0] s_a;
  logic [35:0] s_d;

  always @(pin_clk)      s_clk      <= #(PIN_DELAY) pin_clk;
  always @(pin_cke_n)    s_cke_n    <= #(PIN_DELAY) pin_cke_n;
  always @(pin_ce_n)     s_ce_n     <= #(PIN_DELAY) pin_ce_n;
  always @(pin_adv_ld_n) s_adv_ld_n <= #(PIN_DELAY) pin_adv_ld_n;
  always @(pin_we_n)     s_we_n     <= #(PIN_DELAY) pin_we_n;
  always @(pin_oe_n)     s_oe_n     <= #(PIN_DELAY) pin_oe_n;
  always @(pin_zz)       s_zz       <= #(PIN_DELAY) pin_zz;
  always @(pin_bw_n)     s_bw_n     <= #(PIN_DELAY) pin_bw_n;
  always @(pin_a)        s_a        <= #(PIN_DELAY) pin_a;
  always @(pin_dq)       s_d        <= #(PIN_DELAY) pin_dq;
  logic [35:0] back_q;
  always @(s_q_en, s_q) back_q <= #(BACK_DELAY) (s_q_en ? s_q : 36'bz);
  assign pin_dq = back_q;

  sram_model #(.ADDR_W(`TB_ADDR_W)) sram (
    .clk(s_clk), .cke_n(s_cke_n), .ce_n(s_ce_n), .adv_ld_n(s_adv_ld_n), .we_n(s_we_n),
    .oe_n(s_oe_n), .bw_n(s_bw_n), .zz(s_zz), .a(s_a), .d(s_d), .q(s_q), .q_en(s_q_en),
    .corrupt(corrupt)
  );

  // Check for contention on the data bus
  integer contention = 0;
  always @(posedge sram_clk) begin
    if (s_q_en && dut.io.dq_hold[0] === 1'b0) contention = contention + 1;
  end

  // Input link frames: {link, frame[5:0], position[7:0], 8'h3C}
  integer rx_frame [4];
  integer rx_pos [4];

  for (genvar k = 0; k < 4; k++) begin : rx_source
    initial begin
      rx_frame[k] = 0;
      rx_pos[k]   = 0;
    end
    always @(posedge rx_clk[k]) begin
      rx_pos[k] <= (rx_pos[k] == 143) ? 0 : rx_pos[k] + 1;
      if (rx_pos[k] == 143) rx_frame[k] <= rx_frame[k] + 1;
    end
    assign rx_word[k]        = {2'(k), 6'(rx_frame[k]), 8'(rx_pos[k]), 8'h3C};
    assign rx_word_valid[k]  = 1'b1;
    assign rx_frame_start[k] = rx_pos[k] == 0;
  end

  // Output link frames: {link, 1'b0, position[7:0]}
  integer tx_pos = 0;
  always @(posedge tx_clk) tx_pos <= (tx_pos == 143) ? 0 : tx_pos + 1;
  assign tx_word[0]     = {1'b0, 1'b0, 8'(tx_pos)};
  assign tx_word[1]     = {1'b1, 1'b0, 8'(tx_pos)};
  assign tx_frame_start = {2{tx_pos == 0}};

  // Results
  integer passed = 0, failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %t", name, $time);
    end
  endtask

  // Register access
  integer      last_cycles, max_register = 0, max_read = 0;
  logic        measuring = 0;
  logic        last_error;
  logic [31:0] last_rdata;

  // Drive and sample 0.1 ns after the processing edge, clear of the flops
  task automatic tick();
    @(posedge proc_clk);
    #0.1;
  endtask

  task automatic access(input logic write, input logic [3:0] addr, input logic [31:0] data);
    integer cycles;
    tick();
    reg_valid = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    tick();
    reg_valid = 0;
    cycles = 1;
    while (!reg_done) begin
      tick();
      cycles++;
      if (cycles > 2000) begin
        $display("FAIL no answer to offset %0d", addr);
        failed++;
        $finish;
      end
    end
    last_cycles = cycles;
    if (measuring && !reg_error) begin
      if (!write && (addr == 8 || addr == 9)) begin
        if (cycles > max_read) max_read = cycles;
      end else if (cycles > max_register) begin
        max_register = cycles;
      end
    end
    last_error  = reg_error;
    last_rdata  = reg_rdata;
  endtask

  task automatic write_reg(input logic [3:0] addr, input logic [31:0] data, input logic refuse);
    access(1, addr, data);
    check($sformatf("write %0d = %h %s", addr, data, refuse ? "refused" : "accepted"), last_error == refuse);
  endtask

  task automatic read_reg(input logic [3:0] addr, output logic [31:0] data);
    access(0, addr, 0);
    data = last_rdata;
    check($sformatf("read %0d accepted", addr), !last_error);
  endtask

  task automatic sram_write(input logic [20:0] addr, input logic [35:0] data);
    write_reg(5, 32'(addr), 0);
    write_reg(6, 32'(data[35:32]), 0);
    write_reg(7, data[31:0], 0);
  endtask

  task automatic sram_read(input logic [20:0] addr, output logic [35:0] data);
    logic [31:0] low, high;
    write_reg(5, 32'(addr), 0);
    read_reg(8, low);
    check("host read within 32 cycles", last_cycles <= 32);
    read_reg(9, high);
    data = {high[3:0], low};
  endtask

  task automatic wait_idle(input integer limit);
    logic [31:0] status;
    integer i;
    for (i = 0; i < limit; i++) begin
      read_reg(2, status);
      if (status[2:0] == 0) return;
      repeat (20) @(posedge proc_clk);
    end
    check("mode returns to idle", 0);
  endtask

  // Playback monitor
  integer play_words = 0, play_bad = 0, play_start_cycle = -1, proc_cycle = 0;
  integer request_cycle = 0, expected_event = 0, play_pos = 0;

  always @(posedge proc_clk) begin
    proc_cycle <= proc_cycle + 1;
    if (play_valid != 4'h0) begin
      if (play_valid != 4'hF) play_bad++;
      if (play_frame_start != 4'h0) begin
        play_pos = 0;
        play_start_cycle = proc_cycle;
      end
      for (int k = 0; k < 4; k++) begin
        if (play_word[k] != {2'(k), 6'(expected_event), 8'(play_pos), 8'hA5}) play_bad++;
      end
      play_pos++;
      play_words++;
    end
  end

  task automatic request_event();
    tick();
    play_request = 1;
    request_cycle = proc_cycle;
    tick();
    play_request = 0;
  endtask

  // Scenario
  logic [31:0] value, capture_value;
  logic [35:0] word;
  integer      n, end_addr, errors_before;

  initial begin
    if ($test$plusargs("corrupt")) corrupt = 1;
    $display("tb_sram_dev: reset");
    #100;
    proc_rst = 0;
    tx_rst   = 0;
    rx_rst   = '0;
    rx_locked = '1;
    #50;
    sram_rst = 0;

    // First request right after the reset, answered after the wake-up
    repeat (3) tick();
    access(0, 0, 0);
    check("request after reset answered", !last_error && last_rdata == 0);
    $display("tb_sram_dev: first answer after %0d cycles", last_cycles);

    measuring = 1;

    // Refusals in idle
    $display("tb_sram_dev: refusals");
    write_reg(0, 32'h0000_0005, 1);
    write_reg(0, 32'h0000_0022, 1);
    write_reg(7, 32'h1234_5678, 1);
    access(0, 8, 0);  check("RDATA refused outside host access", last_error);
    access(0, 1, 0);  check("STOP read refused", last_error);
    access(0, 12, 0); check("offset 12 refused", last_error && last_cycles == 1);
    write_reg(10, 0, 1);
    write_reg(10, 3641, 1);
    write_reg(2, 0, 1);

    // Host access
    $display("tb_sram_dev: host access");
    write_reg(0, 4, 0);
    write_reg(0, 1, 1);
    for (n = 0; n < 8; n++) sram_write(21'(n * 97 + 5), {4'(n), 32'hC0DE_0000 + 32'(n)});
    for (n = 0; n < 8; n++) begin
      sram_read(21'(n * 97 + 5), word);
      if (n < 2) $display("tb_sram_dev: read %h", word);
      check($sformatf("host readback %0d", n), word == {4'(n), 32'hC0DE_0000 + 32'(n)});
    end
    read_reg(7, value);
    check("WDATA reads the last value", value == 32'hC0DE_0007);
    write_reg(0, 0, 0);

    // Capture input link 2, stopped by the host
    $display("tb_sram_dev: capture input link 2, host stop");
    write_reg(0, 32'h21, 0);
    read_reg(2, value);
    check("capture running", value[2:0] == 1 && value[5:4] == 2);
    repeat (600) @(posedge proc_clk);
    write_reg(1, 1, 0);
    wait_idle(100);
    read_reg(3, capture_value);
    read_reg(4, value);
    $display("tb_sram_dev: end %0d cause %0d frames %0d", capture_value[20:0], capture_value[26:24], value);
    check("stop cause", capture_value[26:24] == 1);
    check("end at a frame boundary", capture_value[20:0] == value * 144 && value >= 4);
    end_addr = capture_value[20:0];
    write_reg(0, 4, 0);
    for (n = 0; n < end_addr; n += 71) begin
      sram_read(21'(n), word);
      check($sformatf("input tag at %0d", n),
            word[31:24] == 8'(n % 144) && word[35] == (n % 144 == 0) && word[34:32] == 3'(n / 144) &&
            word[23:16] == {2'd2, 6'(word[21:16])} && word[15:8] == 8'(n % 144) && word[7:0] == 8'h3C);
    end
    sram_read(21'(end_addr - 1), word);
    check("last captured word is position 143", word[31:24] == 143);
    write_reg(0, 0, 0);

    // Capture input link 1 whose clock stops mid-frame
    $display("tb_sram_dev: capture input link 1, clock stops");
    write_reg(0, 32'h11, 0);
    repeat (500) @(posedge proc_clk);
    wait (rx_pos[1] == 70);
    rx_run[1] = 0;
    repeat (40) @(posedge proc_clk);
    read_reg(2, value);
    check("capture still running before the lock falls", value[2:0] == 1);
    rx_locked[1] = 0;
    wait_idle(20);
    read_reg(3, capture_value);
    read_reg(4, value);
    $display("tb_sram_dev: end %0d cause %0d frames %0d", capture_value[20:0], capture_value[26:24], value);
    check("lock lost cause", capture_value[26:24] == 3);
    check("lock lost end at the last complete frame", capture_value[20:0] == value * 144 && value >= 3);
    rx_run[1] = 1;
    rx_locked[1] = 1;

    // Capture of an unlocked link ends at once
    rx_locked[3] = 0;
    write_reg(0, 32'h31, 0);
    wait_idle(5);
    read_reg(3, capture_value);
    check("unlocked link ends with lock lost at 0", capture_value[26:24] == 3 && capture_value[20:0] == 0);
    rx_locked[3] = 1;

    // Capture output link 1, then abort
    $display("tb_sram_dev: capture output link 1, abort");
    write_reg(0, 32'h12, 0);
    repeat (500) @(posedge proc_clk);
    write_reg(0, 0, 0);
    read_reg(3, capture_value);
    read_reg(4, value);
    $display("tb_sram_dev: end %0d cause %0d frames %0d", capture_value[20:0], capture_value[26:24], value);
    check("abort cause", capture_value[26:24] == 4);
    check("output end at a frame boundary", capture_value[20:0] == value * 48 && value >= 2);
    end_addr = capture_value[20:0];
    write_reg(0, 4, 0);
    for (n = 0; n < end_addr; n += 13) begin
      sram_read(21'(n), word);
      if (n < 30) $display("tb_sram_dev: output word %0d = %h", n, word);
      check($sformatf("output group at %0d", n),
            word[35:30] == 6'(n % 48) &&
            word[29:20] == {2'b10, 8'(3 * (n % 48))} &&
            word[19:10] == {2'b10, 8'(3 * (n % 48) + 1)} &&
            word[9:0] == {2'b10, 8'(3 * (n % 48) + 2)});
    end

    // Playback of two events
    $display("tb_sram_dev: playback");
    for (int e = 0; e < 2; e++)
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 144; p++)
          sram_write(21'(576 * e + 144 * k + p), {12'hFFF, 2'(k), 6'(e), 8'(p), 8'hA5});
    write_reg(0, 0, 0);
    write_reg(10, 2, 0);
    write_reg(0, 3, 0);
    write_reg(10, 3, 1);
    wait (play_active);
    for (n = 0; n < 5; n++) begin
      expected_event = n % 2;
      play_words = 0;
      request_event();
      repeat (150) @(posedge proc_clk);
      check($sformatf("event %0d delivered", n), play_words == 144 && play_bad == 0);
      check($sformatf("event %0d first word in the third cycle (%0d)", n, play_start_cycle - request_cycle),
            play_start_cycle == request_cycle + 3);
      repeat (432 - 152) @(posedge proc_clk);
    end
    request_event();
    request_event();
    repeat (40) @(posedge proc_clk);
    read_reg(11, value);
    $display("tb_sram_dev: played %0d missed %0d", value[15:0], value[31:16]);
    check("play counts", value[15:0] == 6 && value[31:16] == 0);
    repeat (200) @(posedge proc_clk);
    request_event();
    read_reg(11, value);
    check("early request missed", value[31:16] == 1);

    // SRAM reset alone during playback
    $display("tb_sram_dev: SRAM reset during playback");
    repeat (500) @(posedge proc_clk);
    request_event();
    repeat (20) @(posedge proc_clk);
    measuring = 0;
    sram_rst = 1;
    repeat (2) @(posedge proc_clk);
    check("play outputs low in reset", !play_active && play_valid == 0);
    access(0, 0, 0);
    check($sformatf("request refused in reset (%0d %0d)", last_error, last_cycles), last_error && last_cycles == 1);
    check("pins in reset state", pin_ce_n && pin_we_n && pin_zz && pin_cke_n && pin_oe_n);
    #100;
    sram_rst = 0;
    repeat (3) tick();
    access(0, 10, 0);
    check($sformatf("registers back to reset values (%0d %h)", last_error, last_rdata), !last_error && last_rdata == 1);

    // Summary
    $display("tb_sram_dev: longest answer %0d cycles, SRAM read %0d cycles", max_register, max_read);
    check("register answers within 24 cycles", max_register <= 24);
    check("SRAM reads within 32 cycles", max_read <= 32);
    check("no contention", contention == 0);
    check("SRAM model saw no error", sram.errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
