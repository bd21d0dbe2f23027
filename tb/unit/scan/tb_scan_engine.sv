// Scan engine unit testbench

`timescale 1ns / 1ps

module tb_scan_engine;
  import ff_pkg::*;

  localparam int MAX_ITEMS = 65536;
  localparam int DATA_W    = 128;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic   [3:0]      mem_we;
  logic   [3:0][8:0] mem_addr;
  gstub_t [3:0]      mem_data;
  table_wr_t         win_wr;
  logic              part_valid;
  part_t             part;
  logic              part_ready;
  logic              start;
  logic              result_valid;
  scan_res_t         result;
  logic              result_last;

  scan_engine dut (
    .clk          (clk),
    .rst          (rst),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_data     (mem_data),
    .win_wr       (win_wr),
    .part_valid   (part_valid),
    .part         (part),
    .part_ready   (part_ready),
    .start        (start),
    .result_valid (result_valid),
    .result       (result),
    .result_last  (result_last)
  );

  always #5 clk = ~clk;

  // Vector storage
  int            end_cycle;
  int            mem_cycle [MAX_ITEMS];
  int            mem_bank  [MAX_ITEMS];
  logic [8:0]    mem_waddr [MAX_ITEMS];
  logic [53:0]   mem_word  [MAX_ITEMS];
  int            mem_count;
  int            win_cycle [MAX_ITEMS];
  logic [15:0]   win_addr  [MAX_ITEMS];
  logic [31:0]   win_word  [MAX_ITEMS];
  int            win_count;
  int            part_earliest [MAX_ITEMS];
  int            part_deadline [MAX_ITEMS];
  part_t         part_word     [MAX_ITEMS];
  int            part_count;
  int            start_cycle [MAX_ITEMS];
  int            start_count;
  int            reset_cycle  [MAX_ITEMS];
  int            reset_length [MAX_ITEMS];
  int            reset_count;
  int            expect_cycle [MAX_ITEMS];
  logic          expect_last  [MAX_ITEMS];
  scan_res_t     expect_word  [MAX_ITEMS];
  int            expect_count;
  int            read_cycle   [MAX_ITEMS];
  int            read_link    [MAX_ITEMS];
  int            read_address [MAX_ITEMS];
  int            read_count;

  string         folder;
  int            load_errors;
  int            errors;
  int            checked;

  // Read the vector files
  // Every line is "cycle a b data check" and every file ends with a line of cycle -1. The check is
  // the 16-bit sum of the fields taken in 16-bit pieces, so a line that the simulator's scanf reads
  // only in part, or reads with unknown digits, fails the case instead of being taken as data.
  int                rec_cycle [MAX_ITEMS];
  int                rec_a     [MAX_ITEMS];
  int                rec_b     [MAX_ITEMS];
  logic [DATA_W-1:0] rec_data  [MAX_ITEMS];

  function automatic logic [15:0] fold(input logic [DATA_W-1:0] value);
    logic [15:0] sum;
    sum = '0;
    for (int k = 0; k < DATA_W / 16; k++) sum = sum + value[16 * k +: 16];
    return sum;
  endfunction

  task automatic read_file(input string name, output int count);
    int                fd, n, cycle_value, a, b;
    logic [DATA_W-1:0] data;
    logic [15:0]       check;
    logic              done;

    count = 0;
    fd = $fopen({folder, "/", name}, "r");
    if (fd == 0) begin
      $display("tb: cannot open %s/%s", folder, name);
      load_errors++;
      return;
    end
    done = 1'b0;
    while (!done) begin
      cycle_value = 0;
      a = 0;
      b = 0;
      data = '0;
      check = '0;
      n = $fscanf(fd, "%d %d %d %h %h\n", cycle_value, a, b, data, check);
      if (n != 5 || (^{data, check}) === 1'bx
          || check != fold({{(DATA_W - 32){1'b0}}, cycle_value})
                      + fold({{(DATA_W - 32){1'b0}}, a}) + fold({{(DATA_W - 32){1'b0}}, b})
                      + fold(data)) begin
        $display("tb: %s line %0d does not parse", name, count + 1);
        load_errors++;
        done = 1'b1;
      end else if (cycle_value == -1) begin
        done = 1'b1;
      end else if (count == MAX_ITEMS) begin
        $display("tb: %s has more than %0d lines", name, MAX_ITEMS);
        load_errors++;
        done = 1'b1;
      end else begin
        rec_cycle[count] = cycle_value;
        rec_a[count]     = a;
        rec_b[count]     = b;
        rec_data[count]  = data;
        count++;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_vectors();
    int count;

    load_errors = 0;
    read_file("config.txt", count);
    end_cycle = count == 1 ? rec_cycle[0] : 0;
    if (count != 1) begin
      $display("tb: config.txt must have one line");
      load_errors++;
    end else if (rec_a[0] != $bits(part_t) || rec_b[0] != $bits(scan_res_t)) begin
      $display("tb: the vectors use a part of %0d bits and a result of %0d bits, but part_t has %0d and scan_res_t %0d",
               rec_a[0], rec_b[0], $bits(part_t), $bits(scan_res_t));
      load_errors++;
    end

    read_file("mem.txt", mem_count);
    for (int k = 0; k < mem_count; k++) begin
      mem_cycle[k] = rec_cycle[k];
      mem_bank[k]  = rec_a[k] & 3;
      mem_waddr[k] = 9'(rec_b[k]);
      mem_word[k]  = rec_data[k][53:0];
    end

    read_file("win.txt", win_count);
    for (int k = 0; k < win_count; k++) begin
      win_cycle[k] = rec_cycle[k];
      win_addr[k]  = 16'(rec_a[k]);
      win_word[k]  = rec_data[k][31:0];
    end

    read_file("parts.txt", part_count);
    for (int k = 0; k < part_count; k++) begin
      part_earliest[k] = rec_cycle[k];
      part_deadline[k] = rec_a[k];
      part_word[k]     = rec_data[k][$bits(part_t)-1:0];
    end

    read_file("starts.txt", start_count);
    for (int k = 0; k < start_count; k++) start_cycle[k] = rec_cycle[k];

    read_file("resets.txt", reset_count);
    for (int k = 0; k < reset_count; k++) begin
      reset_cycle[k]  = rec_cycle[k];
      reset_length[k] = rec_a[k];
    end

    read_file("expect.txt", expect_count);
    for (int k = 0; k < expect_count; k++) begin
      expect_cycle[k] = rec_cycle[k];
      expect_last[k]  = rec_a[k][0];
      expect_word[k]  = rec_data[k][$bits(scan_res_t)-1:0];
    end

    read_file("reads.txt", read_count);
    for (int k = 0; k < read_count; k++) begin
      read_cycle[k]   = rec_cycle[k];
      read_link[k]    = rec_a[k];
      read_address[k] = rec_b[k];
    end

    $display("tb: %s: %0d memory writes, %0d window writes, %0d parts, %0d starts, %0d results and %0d bank reads expected",
             folder, mem_count, win_count, part_count, start_count, expect_count, read_count);
    if (expect_count == 0 || part_count == 0 || read_count == 0) begin
      $display("tb: the case has no parts, no expected results or no bank reads");
      load_errors++;
    end
  endtask

  // Name every field of a result that differs
  function automatic string differences(input scan_res_t got, input scan_res_t want);
    string       names;
    logic [41:0] got_index, want_index;
    names = "";
    if (got.slot_tag !== want.slot_tag)   names = {names, " slot_tag"};
    if (got.order !== want.order)         names = {names, " order"};
    if (got.sector !== want.sector)       names = {names, " sector"};
    if (got.index !== want.index)         names = {names, " index"};
    if (got.cls !== want.cls)             names = {names, " cls"};
    if (got.truncated !== want.truncated) names = {names, " truncated"};
    if (got.capped !== want.capped)       names = {names, " capped"};
    if (got.mask !== want.mask)           names = {names, " mask"};
    got_index  = got.stub_index;
    want_index = want.stub_index;
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      if (got_index[7 * layer +: 7] !== want_index[7 * layer +: 7])
        names = {names, $sformatf(" stub_index[%0d] (%0d, expected %0d)", layer,
                                  got_index[7 * layer +: 7], want_index[7 * layer +: 7])};
    if (names == "") names = " none";
    return names;
  endfunction

  // Drive every input of one cycle, then check the outputs of that cycle
  int cycle;
  int mem_next, win_next, part_next, start_next, expect_next, read_next;
  int accepted;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("tb: no +case=FOLDER");
      $finish;
    end
    load_vectors();
    errors = load_errors;
    if (load_errors != 0) begin
      $display("tb: %0d vector file errors", load_errors);
      end_cycle = 0;
    end
    checked = 0;
    mem_next = 0;
    win_next = 0;
    part_next = 0;
    start_next = 0;
    expect_next = 0;
    read_next = 0;
    accepted = 0;

    for (cycle = 0; cycle < end_cycle; cycle++) begin
      @(negedge clk);

      rst = cycle < 8;
      for (int k = 0; k < reset_count; k++)
        if (cycle >= reset_cycle[k] && cycle < reset_cycle[k] + reset_length[k]) rst = 1'b1;

      mem_we = '0;
      mem_addr = '0;
      mem_data = '0;
      while (mem_next < mem_count && mem_cycle[mem_next] == cycle) begin
        mem_we[mem_bank[mem_next]]   = 1'b1;
        mem_addr[mem_bank[mem_next]] = mem_waddr[mem_next];
        mem_data[mem_bank[mem_next]] = mem_word[mem_next];
        mem_next++;
      end

      win_wr = '0;
      if (win_next < win_count && win_cycle[win_next] == cycle) begin
        win_wr.we    = 1'b1;
        win_wr.addr  = win_addr[win_next];
        win_wr.wdata = win_word[win_next];
        win_next++;
      end

      start = start_next < start_count && start_cycle[start_next] == cycle;
      if (start) begin
        $display("tb: cycle %0d: event %0d starts, %0d results checked so far", cycle, start_next,
                 checked);
        start_next++;
      end

      part_valid = part_next < part_count && part_earliest[part_next] <= cycle;
      part = part_valid ? part_word[part_next] : '0;
      #1;
      if (!rst && (^{part_ready, result_valid, result_last}) === 1'bx) begin
        $display("tb: cycle %0d: unknown value on part_ready, result_valid or result_last (%b%b%b)", cycle, part_ready, result_valid, result_last);
        errors++;
      end
      if (part_valid && part_ready) begin
        if (rst) begin
          $display("tb: cycle %0d: part %0d accepted during reset", cycle, part_next);
          errors++;
        end
        if (cycle > part_deadline[part_next]) begin
          $display("tb: cycle %0d: part %0d accepted after its deadline %0d", cycle, part_next,
                   part_deadline[part_next]);
          errors++;
        end
        part_next++;
        accepted++;
      end

      // Check that the stub bank is read exactly in the charged load and outer test cycles
      if (!rst && dut.bank_read !== 1'b0) begin
        if (dut.bank_read !== 1'b1) begin
          $display("tb: cycle %0d: unknown bank read enable", cycle);
          errors++;
        end else if (read_next < read_count && read_cycle[read_next] == cycle) begin
          if (int'(dut.bank_link) != read_link[read_next]
              || int'(dut.bank_address) != read_address[read_next]) begin
            $display("tb: cycle %0d: bank read of link %0d address %0d, expected link %0d address %0d",
                     cycle, dut.bank_link, dut.bank_address, read_link[read_next],
                     read_address[read_next]);
            errors++;
          end
          read_next++;
        end else begin
          $display("tb: cycle %0d: uncharged bank read of link %0d address %0d", cycle,
                   dut.bank_link, dut.bank_address);
          errors++;
        end
      end else if (read_next < read_count && read_cycle[read_next] == cycle) begin
        $display("tb: cycle %0d: charged bank read of link %0d address %0d missing", cycle,
                 read_link[read_next], read_address[read_next]);
        errors++;
        read_next++;
      end

      if (result_valid) begin
        if (expect_next < expect_count && expect_cycle[expect_next] == cycle) begin
          checked++;
          if (result !== expect_word[expect_next] || result_last !== expect_last[expect_next]) begin
            $display("tb: cycle %0d: result %0d differs in%s (last %0b, expected %0b)", cycle,
                     expect_next, differences(result, expect_word[expect_next]),
                     result_last, expect_last[expect_next]);
            $display("tb:   got      %h", result);
            $display("tb:   expected %h", expect_word[expect_next]);
            errors++;
          end
          expect_next++;
        end else begin
          $display("tb: cycle %0d: unexpected result (order %0d, next expected at cycle %0d)",
                   cycle, result.order,
                   expect_next < expect_count ? expect_cycle[expect_next] : -1);
          errors++;
        end
      end else if (expect_next < expect_count && expect_cycle[expect_next] == cycle) begin
        $display("tb: cycle %0d: expected result %0d missing", cycle, expect_next);
        errors++;
        expect_next++;
      end
    end

    if (expect_next != expect_count) begin
      $display("tb: %0d expected results never checked", expect_count - expect_next);
      errors++;
    end
    if (read_next != read_count) begin
      $display("tb: %0d expected bank reads never checked", read_count - read_next);
      errors++;
    end
    if (part_next != part_count) begin
      $display("tb: %0d parts never accepted", part_count - part_next);
      errors++;
    end
    $display("tb: %s: %0d results checked, %0d bank reads checked, %0d parts accepted, %0d errors",
             folder, checked, read_next, accepted, errors);
    if (errors == 0) $display("tb: PASS");
    else             $display("tb: FAIL");
    $finish;
  end

endmodule
