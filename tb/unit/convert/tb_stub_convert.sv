// Conversion unit testbench

`timescale 1ns/1ps

module tb_stub_convert;
  import ff_pkg::*;

  localparam int LATENCY   = 10;
  localparam int MAX_ITEMS = 100000;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  table_wr_t  geo_wr;
  logic       in_valid;
  rx_item_t   in_item;
  logic       out_valid;
  conv_item_t out_item;

  stub_convert dut (.*);

  always #5.555 clk = ~clk;

  // Vectors
  logic [31:0] geometry [1024];
  logic [49:0] items    [MAX_ITEMS];
  logic [55:0] expected [MAX_ITEMS];
  int          item_count;
  string       vector_dir;

  // Scoreboard
  int    in_index = 0;
  int    pending_index [$];
  longint pending_due  [$];
  longint cycle = 0;
  int    matched = 0;
  int    mismatched = 0;
  int    unexpected = 0;
  int    late = 0;
  int    dropped_in_reset = 0;
  int    first_after_reset_index = -1;
  bit    first_after_reset_seen = 1'b0;
  int    checks_failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      dropped_in_reset += pending_index.size();
      pending_index.delete();
      pending_due.delete();
    end else begin
      if (out_valid) begin
        if (pending_index.size() == 0 || pending_due[0] != cycle) begin
          if (unexpected < 5) $display("  unexpected output at cycle %0d", cycle);
          unexpected++;
        end else begin
          int index;
          index = pending_index.pop_front();
          void'(pending_due.pop_front());
          if ({out_item.kind, out_item.payload} === expected[index]) begin
            matched++;
            if (index == first_after_reset_index) first_after_reset_seen = 1'b1;
          end else begin
            if (mismatched < 40)
              $display("  item %0d: got %014h, expected %014h", index, {out_item.kind, out_item.payload},
                       expected[index]);
            mismatched++;
          end
        end
      end
      if (pending_due.size() > 0 && pending_due[0] < cycle) begin
        late++;
        void'(pending_index.pop_front());
        void'(pending_due.pop_front());
      end
      if (in_valid) begin
        pending_index.push_back(in_index);
        pending_due.push_back(cycle + LATENCY);
      end
    end
  end

  // Driver

  // Drive on the falling edge, so the design samples stable inputs
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_item  = '0;
    geo_wr   = '0;
  endtask

  task automatic write_geometry(input int address, input logic [31:0] data);
    geo_wr.we    = 1'b1;
    geo_wr.addr  = 16'(address);
    geo_wr.wdata = data;
    @(negedge clk);
    geo_wr.we    = 1'b0;
  endtask

  task automatic send_item(input int index);
    in_valid = 1'b1;
    in_item  = rx_item_t'(items[index]);
    in_index = index;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_range(input int first, input int last, input int gap_percent);
    for (int k = first; k < last; k++) begin
      while ($urandom_range(99) < gap_percent) @(negedge clk);
      send_item(k);
    end
  endtask

  task automatic report(input string name, input bit ok);
    $display("%s %s", ok ? "PASS" : "FAIL", name);
    if (!ok) checks_failed++;
  endtask

  initial begin
    int half;
    int matched_before;
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors= given");
    $readmemh({vector_dir, "/geometry.hex"}, geometry);
    $readmemh({vector_dir, "/items.hex"}, items);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    begin
      int fd;
      fd = $fopen({vector_dir, "/count.txt"}, "r");
      if (fd == 0 || $fscanf(fd, "%d", item_count) != 1) $fatal(1, "cannot read item count");
      $fclose(fd);
    end
    $display("convert tb: %0d items", item_count);
    idle_inputs();

    // Present items and a table write while in reset
    repeat (3) @(negedge clk);
    for (int k = 0; k < 4; k++) send_item(k);
    write_geometry(0, 32'hffff_ffff);
    rst = 1'b0;

    // Write the table, the first word in the first cycle after the reset
    for (int a = 0; a < 1024; a++) write_geometry(a, geometry[a]);
    report("no output from items presented in reset", matched == 0 && unexpected == 0 && mismatched == 0);

    // Stream the first half with gaps, then back to back
    half = item_count / 2;
    $display("convert tb: first half");
    send_range(0, half / 2, 30);
    send_range(half / 2, half, 0);

    // Reset in mid-traffic, with table writes and items presented during it.
    // Spoil two table words just before the reset and restore them during it,
    // because every write must reach the table whatever the reset.
    $display("convert tb: reset in mid-traffic");
    @(negedge clk);
    write_geometry(10, 32'h0);
    write_geometry(11, 32'h0);
    #2 rst = 1'b1;
    matched_before = matched;
    write_geometry(10, geometry[10]);
    write_geometry(11, geometry[11]);
    send_item(half);
    send_item(half + 1);
    rst = 1'b0;
    report("reset drops items in flight", dropped_in_reset > 0 && matched == matched_before);

    // Send in the first cycle after the reset
    first_after_reset_index = half + 2;
    send_range(half + 2, item_count, 10);
    repeat (LATENCY + 5) @(negedge clk);

    report("item in the first cycle after reset", first_after_reset_seen);
    report("outputs match the reference", mismatched == 0 && matched > 0);
    report("outputs at exactly the fixed latency", late == 0 && unexpected == 0);
    $display("convert tb: %0d matched, %0d mismatched, %0d late, %0d unexpected, %0d dropped in reset",
             matched, mismatched, late, unexpected, dropped_in_reset);
    $display("convert tb: %0d checks failed", checks_failed);
    $finish;
  end

endmodule
