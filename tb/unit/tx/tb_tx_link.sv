// Output link transmitter testbench

`timescale 1ps / 1ps

module tb_tx_link;
  import ff_pkg::*;

  localparam int EVENTS      = 16;
  localparam int FIRST_EVENT = 253;
  localparam int START_POS   = 24;

  // Transmit at 120 MHz with its 90 degree copy, processing at 90 MHz
  logic tx_clk = 1'b0;
  logic tx90_clk = 1'b0;
  logic proc_clk = 1'b0;

  always #4167 tx_clk = ~tx_clk;
  initial begin
    #2083;
    forever #4167 tx90_clk = ~tx90_clk;
  end
  always #5556 proc_clk = ~proc_clk;

  logic                 tx_rst = 1'b1;
  logic [7:0]           slot_pos = 8'd0;
  logic [7:0]           slot_event = 8'(FIRST_EVENT);
  int                   slot = 0;
  logic [1:0]           buf_we = '0;
  logic [5:0]           buf_addr = '0;
  logic [1:0][79:0]     buf_data = '0;
  logic [1:0]           mark_valid = '0;
  logic [1:0][7:0]      mark_event = '0;
  wire  [1:0]           pin_clk;
  wire  [1:0][4:0]      pin_data;
  logic [1:0][3:0]      count_inc;

  for (genvar l = 0; l < 2; l++) begin : g_link
    tx_link #(.LINK(l)) dut (
      .tx_clk, .tx90_clk, .tx_rst, .slot_pos, .slot_event,
      .proc_clk, .buf_we(buf_we[l]), .buf_addr, .buf_data(buf_data[l]),
      .mark_valid, .mark_event,
      .pin_clk(pin_clk[l]), .pin_data(pin_data[l]), .count_inc(count_inc[l])
    );
  end

  // Read the scenario
  int          scenario [EVENTS];
  logic [79:0] entry [EVENTS][2][18];
  logic [9:0]  frame [EVENTS][2][144];
  int          errors = 0;
  int          frames_checked = 0;

  function automatic void error(string text);
    $display("ERROR slot %0d pos %0d: %s", slot, slot_pos, text);
    errors++;
  endfunction

  initial begin
    int    fd, code, index, event_num, code_value, link, k;
    string kind, dir;
    logic [79:0] value;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    fd = $fopen({dir, "/tx.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open tx.txt");
    for (int i = 0; i < EVENTS; i++) begin
      code = $fscanf(fd, "%s %d %d %d\n", kind, index, event_num, code_value);
      if (code != 4 || kind != "S" || index != i) $fatal(1, "bad scenario line");
      scenario[i] = code_value;
      for (int l = 0; l < 2; l++) begin
        for (int e = 0; e < 18; e++) begin
          code = $fscanf(fd, "%s %d %d %h\n", kind, link, k, value);
          if (code != 4 || kind != "X") $fatal(1, "bad entry line");
          entry[i][l][e] = value;
        end
        code = $fscanf(fd, "%s %d", kind, link);
        if (code != 2 || kind != "F") $fatal(1, "bad frame line");
        for (int w = 0; w < 144; w++) begin
          code = $fscanf(fd, " %h", value);
          frame[i][l][w] = value[9:0];
        end
      end
    end
    $fclose(fd);
  end

  // Run the slot timer
  always @(posedge tx_clk) begin
    if (slot_pos == 8'd143) begin
      slot_pos   <= 8'd0;
      slot_event <= slot_event + 8'd1;
      slot       <= slot + 1;
    end else begin
      slot_pos <= slot_pos + 8'd1;
    end
  end

  // Fill the buffer and set the marks from the processing side
  int next_action = 0;

  task automatic write_event(input int i);
    for (int e = 0; e < 18; e++) begin
      @(posedge proc_clk);
      buf_we   <= 2'b11;
      buf_addr <= {1'((FIRST_EVENT + i) & 1), 5'(e)};
      buf_data <= {entry[i][1][e], entry[i][0][e]};
    end
    @(posedge proc_clk);
    buf_we <= 2'b00;
  endtask

  initial begin
    for (int i = 0; i < EVENTS; i++) begin
      int b;
      b = (FIRST_EVENT + i) & 1;

      // Clear and rewrite the buffer two slots after the event
      wait (slot == i + 2 && slot_pos == 8'd40);
      @(posedge proc_clk);
      if (scenario[i] != 2) begin
        mark_valid[b] <= 1'b0;
        mark_event[b] <= 8'(FIRST_EVENT + i);
        write_event(i);
      end

      wait (slot == i + 2 && slot_pos == 8'd130);
      @(posedge proc_clk);
      if (scenario[i] != 1 && scenario[i] != 2) mark_valid[b] <= 1'b1;

    end
  end

  // Clear a mark while its frame is on the link
  initial begin
    for (int i = 0; i < EVENTS; i++) begin
      if (scenario[i] == 3) begin
        wait (slot == i + 3 && slot_pos == 8'd90);
        @(posedge proc_clk);
        mark_valid[(FIRST_EVENT + i) & 1] <= 1'b0;
      end
    end
  end

  // Reset the transmitter at the start and in the middle of one frame
  int reset_index = -1;

  initial begin
    repeat (5) @(posedge tx_clk);
    tx_rst <= 1'b0;
    for (int i = 0; i < EVENTS; i++) if (scenario[i] == 4) reset_index = i;
    if (reset_index >= 0) begin
      wait (slot == reset_index + 3 && slot_pos == 8'd60);
      @(posedge tx_clk);
      tx_rst <= 1'b1;
      repeat (12) @(posedge tx_clk);
      tx_rst <= 1'b0;
    end
  end

  // Deserialize each link on its forwarded clock
  logic [1:0][4:0] first_bits;
  int   capture [2] = '{-1, -1};
  int   capture_event [2];
  int   capture_slot [2];
  logic [9:0] captured [2][144];

  for (genvar l = 0; l < 2; l++) begin : g_check
    always @(posedge pin_clk[l]) begin
      first_bits[l] <= pin_data[l];
      if (slot_pos == 8'(START_POS)) begin
        capture[l]       <= 0;
        capture_event[l] <= (int'(slot_event) - 3 + 256) % 256;
        capture_slot[l]  <= slot;
      end else if (capture[l] >= 0) begin
        capture[l] <= capture[l] + 1;
      end
    end

    always @(negedge pin_clk[l]) begin
      logic [9:0] word;
      int         index;
      for (int b = 0; b < 5; b++) begin
        word[2*b+1] = first_bits[l][b];
        word[2*b]   = pin_data[l][b];
      end

      // Expect zeros from the reset until the next frame starts
      if (reset_index >= 0 && slot == reset_index + 3 && slot_pos > 8'd61 && word != 10'd0)
        error($sformatf("link %0d: word %h during reset", l, word));

      if (capture[l] >= 0 && capture[l] < 144) begin
        captured[l][capture[l]] = word;
        if (capture[l] == 143) begin
          index = capture_slot[l] - 3;
          if (index >= 0 && index < EVENTS && index != reset_index) begin
            for (int w = 0; w < 144; w++) begin
              if (captured[l][w] !== frame[index][l][w]) begin
                error($sformatf("link %0d event %0d word %0d: got %h expected %h",
                                l, capture_event[l], w, captured[l][w], frame[index][l][w]));
                break;
              end
            end
            frames_checked++;
          end
        end
      end
    end
  end

  // Count the pulses
  int counted [2][4];

  always @(posedge tx_clk) begin
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 4; k++) counted[l][k] += int'(count_inc[l][k]);
  end

  initial begin
    int want [4];
    wait (slot == EVENTS + 3 && slot_pos == 8'd30);

    // Three frames before the first event and one after the last have no mark
    want = '{0, 3, 1, 0};
    for (int i = 0; i < EVENTS; i++) begin
      case (scenario[i])
        1: want[1]++;
        2: want[2]++;
        3: begin want[0]++; want[3]++; end
        default: want[0]++;
      endcase
    end
    for (int l = 0; l < 2; l++)
      for (int k = 0; k < 4; k++)
        if (counted[l][k] != want[k])
          error($sformatf("link %0d count_inc[%0d]: %0d pulses, expected %0d", l, k, counted[l][k], want[k]));
    if (frames_checked != 2 * (EVENTS - 1))
      error($sformatf("%0d frames checked, expected %0d", frames_checked, 2 * (EVENTS - 1)));

    if (errors == 0) $display("PASS %0d frames", frames_checked);
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
