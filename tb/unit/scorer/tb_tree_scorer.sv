// Tree scorer testbench

module tb_tree_scorer;
  import ff_pkg::*;

  logic      clk = 1'b0;
  logic      rst = 1'b1;
  table_wr_t tree_wr;
  logic      in_valid;
  fitres_t   in_res;
  logic      out_valid;
  graded_t   out_track;

  always #5 clk = ~clk;

  tree_scorer dut (
    .clk, .rst, .tree_wr, .in_valid, .in_res, .out_valid, .out_track
  );

  localparam int LATENCY = 19;

  string  dir;
  int     cycle = 0;
  int     errors = 0;
  int     checked = 0;
  int     sent = 0;
  int     dropped = 0;
  bit     write_reset;
  int     reset_at [$];
  int     reset_len [$];
  int     in_cycle [$];
  graded_t expected [$];

  always @(posedge clk) cycle <= cycle + 1;

  // Check every output against the reference at its cycle
  always @(posedge clk) begin
    if (rst) begin
      // Tracks in flight during a reset are never graded
      while (in_cycle.size() > 0) begin
        void'(in_cycle.pop_front());
        void'(expected.pop_front());
        dropped++;
      end
    end
    if (!rst && in_valid) in_cycle.push_back(cycle);
    if (!rst && out_valid) begin
      if (in_cycle.size() == 0 || expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected out_valid", cycle);
        errors++;
      end else begin
        int      start;
        graded_t want;
        start = in_cycle.pop_front();
        want  = expected.pop_front();
        if (cycle - start != LATENCY) begin
          $display("ERROR track %0d: latency %0d, expected %0d", checked, cycle - start, LATENCY);
          errors++;
        end
        if (out_track !== want) begin
          $display("ERROR track %0d: got %h expected %h", checked, out_track, want);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    int    fd, code;
    logic [15:0] offset;
    logic [31:0] data;
    logic [7:0]  gap;
    logic [207:0] word;
    logic [103:0] result;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    tree_wr  = '0;
    in_valid = 1'b0;
    in_res   = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Load the forest, with +write_reset a reset in the cycle after each write
    write_reset = $test$plusargs("write_reset");
    fd = $fopen({dir, "/tables.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open tables.hex");
    while ($fscanf(fd, "%h %h\n", offset, data) == 2) begin
      if (write_reset) begin
        // Drive off the edges, and assert the reset just after the edge that
        // takes the write, as a reset synchronizer does
        @(negedge clk);
        tree_wr.we    = 1'b1;
        tree_wr.addr  = offset;
        tree_wr.wdata = data;
        @(posedge clk);
        #1;
        rst        = 1'b1;
        tree_wr.we = 1'b0;
        @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
      end else begin
        tree_wr.we    <= 1'b1;
        tree_wr.addr  <= offset;
        tree_wr.wdata <= data;
        @(posedge clk);
      end
    end
    if (write_reset) $display("forest written with a reset after every write");
    tree_wr.we <= 1'b0;
    $fclose(fd);
    repeat (4) @(posedge clk);

    fd = $fopen({dir, "/expect.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open expect.hex");
    while ($fscanf(fd, "%h\n", result) == 1) expected.push_back(graded_t'(result[101:0]));
    $fclose(fd);

    fd = $fopen({dir, "/reset.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open reset.txt");
    begin
      int at, len;
      while ($fscanf(fd, "%d %d\n", at, len) == 2) begin
        reset_at.push_back(at);
        reset_len.push_back(len);
      end
    end
    $fclose(fd);

    // Send the tracks
    fd = $fopen({dir, "/tracks.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open tracks.hex");
    while ($fscanf(fd, "%h %h\n", gap, word) == 2) begin
      if (reset_at.size() > 0 && reset_at[0] == sent) begin
        rst <= 1'b1;
        repeat (reset_len[0]) @(posedge clk);
        rst <= 1'b0;
        void'(reset_at.pop_front());
        void'(reset_len.pop_front());
      end
      in_valid <= 1'b1;
      in_res   <= fitres_t'(word);
      sent++;
      @(posedge clk);
      in_valid <= 1'b0;
      in_res   <= 'x;
      repeat (int'(gap) - 1) @(posedge clk);
    end
    $fclose(fd);
    repeat (LATENCY + 8) @(posedge clk);

    if (checked + dropped != sent || sent == 0) begin
      $display("ERROR %0d tracks sent, %0d graded, %0d lost in resets", sent, checked, dropped);
      errors++;
    end
    if (errors == 0) $display("PASS %0d tracks, %0d lost in resets", checked, dropped);
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
