// Track sorter testbench

module tb_track_sorter;
  import ff_pkg::*;

  localparam int BASE = 300;       // processing cycle of E(0)

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic [6:0]     slot_pos;
  logic [1:0]     in_valid;
  graded_t [1:0]  in_track;
  logic           info_valid;
  event_info_t    info;
  logic [1:0]     buf_we;
  logic [1:0][5:0] buf_addr;
  logic [1:0][79:0] buf_data;
  logic [1:0][1:0] mark_valid;
  logic [1:0][1:0][7:0] mark_event;
  logic [7:0]     count_inc;

  always #5 clk = ~clk;

  track_sorter dut (
    .clk, .rst, .slot_pos, .in_valid, .in_track, .info_valid, .info,
    .buf_we, .buf_addr, .buf_data, .mark_valid, .mark_event, .count_inc
  );

  string dir;
  int    cycle = 0;
  int    errors = 0;
  int    events_checked = 0;
  int    latest = 0;            // latest completion, cycles after E

  // Expected events per link
  typedef struct {
    int          event_num;
    int          deadline;
    logic [79:0] entry [18];
  } expect_t;

  expect_t expected [2][$];
  int      totals [8];
  int      counted [8];

  // Transmit buffer copy and write record since each mark cleared
  logic [79:0] buffer_copy [2][64];
  int          writes [2][2][18];
  logic [1:0][1:0] mark_before;

  function automatic void error(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++) begin
        if (buf_we[l]) begin
          int b, e;
          b = buf_addr[l][5];
          e = buf_addr[l][4:0];
          if (e > 17) error($sformatf("link %0d write to entry %0d", l, e));
          else begin
            if (mark_valid[l][b]) error($sformatf("link %0d buffer %0d written while marked", l, b));
            writes[l][b][e]++;
          end
          buffer_copy[l][buf_addr[l]] = buf_data[l];
        end
      end

      for (int l = 0; l < 2; l++) begin
        for (int b = 0; b < 2; b++) begin
          if (!mark_before[l][b] && mark_valid[l][b]) begin
            if (expected[l].size() == 0) error($sformatf("link %0d: unexpected mark", l));
            else begin
              expect_t want;
              want = expected[l].pop_front();
              if (int'(mark_event[l][b]) != want.event_num)
                error($sformatf("link %0d: mark for event %0d, expected %0d", l, mark_event[l][b], want.event_num));
              if (b != (want.event_num & 1))
                error($sformatf("link %0d: event %0d in buffer %0d", l, want.event_num, b));
              if (cycle - want.deadline + 320 > latest) latest = cycle - want.deadline + 320;
              if (cycle > want.deadline)
                error($sformatf("link %0d: event %0d complete at %0d, deadline %0d", l, want.event_num, cycle, want.deadline));
              for (int e = 0; e < 18; e++) begin
                if (writes[l][b][e] != 1)
                  error($sformatf("link %0d event %0d entry %0d written %0d times", l, want.event_num, e, writes[l][b][e]));
                if (buffer_copy[l][b*32+e] !== want.entry[e])
                  error($sformatf("link %0d event %0d entry %0d: got %h expected %h", l, want.event_num, e,
                                  buffer_copy[l][b*32+e], want.entry[e]));
              end
              if (l == 0) events_checked++;
            end
          end
          if (mark_before[l][b] && !mark_valid[l][b])
            for (int e = 0; e < 18; e++) writes[l][b][e] = 0;
        end
      end
      mark_before <= mark_valid;

      for (int k = 0; k < 8; k++) counted[k] += int'(count_inc[k]);
    end
    cycle <= cycle + 1;
  end

  initial begin
    int fd, code, at, port, link, entry, value [8];
    string kind;
    logic [103:0] word;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");

    // Read the expected buffers
    fd = $fopen({dir, "/expect.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open expect.txt");
    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "E") begin
        expect_t want;
        int ntracks;
        code = $fscanf(fd, "%d %d %d\n", want.event_num, want.deadline, ntracks);
        for (int l = 0; l < 2; l++) begin
          for (int e = 0; e < 18; e++) begin
            code = $fscanf(fd, "%s %d %d %h\n", kind, link, entry, word);
            if (code != 4 || kind != "X" || link != l || entry != e) $fatal(1, "bad expect line");
            want.entry[e] = word[79:0];
          end
          expected[l].push_back(want);
        end
      end else if (kind == "C") begin
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d\n", totals[0], totals[1], totals[2], totals[3],
                       totals[4], totals[5], totals[6], totals[7]);
      end else $fatal(1, "bad expect line %s", kind);
    end
    $fclose(fd);
    $display("expecting %0d events", expected[0].size());

    in_valid   = '0;
    in_track   = '0;
    info_valid = 1'b0;
    info       = '0;
    slot_pos   = '0;
    mark_before = '0;

    // Drive the stimulus cycle by cycle
    fd = $fopen({dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus.txt");
    code = $fscanf(fd, "%s %d %d %h\n", kind, at, port, word);
    while (1) begin
      slot_pos   <= 7'((cycle - BASE + 100 * 108) % 108);
      in_valid   <= '0;
      info_valid <= 1'b0;
      if (cycle == 4) rst <= 1'b0;
      while (code == 4 && at == cycle) begin
        if (kind == "T") begin
          in_valid[port] <= 1'b1;
          in_track[port] <= graded_t'(word[101:0]);
        end else if (kind == "R") begin
          rst <= port[0];
        end else begin
          info_valid <= 1'b1;
          info       <= event_info_t'(word[21:0]);
        end
        code = $fscanf(fd, "%s %d %d %h\n", kind, at, port, word);
      end
      @(posedge clk);
      #1;
      if (code != 4 && cycle > at + 500) break;
    end
    $fclose(fd);

    if (expected[0].size() != 0 || expected[1].size() != 0)
      error($sformatf("%0d events never completed", expected[0].size()));
    for (int k = 0; k < 8; k++)
      if (counted[k] != totals[k]) error($sformatf("count_inc[%0d]: %0d pulses, expected %0d", k, counted[k], totals[k]));

    if (errors == 0) $display("PASS %0d events, latest mark at E + %0d", events_checked, latest);
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
