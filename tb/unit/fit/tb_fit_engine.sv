// Fit engine testbench

`timescale 1ns/1ps

module tb_fit_engine;
  import ff_pkg::*;

  localparam int LATENCY   = 56;
  localparam int MAX_CANDS = 20000;
  localparam int MAX_WRITES = 1024;

  logic      clk = 1'b0;
  logic      rst = 1'b1;
  table_wr_t cfg_wr;
  logic      in_valid;
  tcand_t    in_cand;
  logic      out_valid;
  fitres_t   out_res;

  fit_engine dut (.*);

  always #5.555 clk = ~clk;

  // Vectors
  logic [47:0]  writes   [MAX_WRITES];
  logic [355:0] cands    [MAX_CANDS];
  logic [207:0] expected [MAX_CANDS];
  int           write_count, cand_count;
  string        dir;

  // Scoreboard
  int     pending_index [$];
  longint pending_due   [$];
  longint cycle = 0;
  int     matched = 0, mismatched = 0, unexpected = 0, missing = 0;
  localparam int NUM_FIELDS = 19;
  string  field_name [NUM_FIELDS];
  int     field_errors [NUM_FIELDS];

  initial begin
    field_name = '{"slot_tag", "order", "sector", "cls", "flags", "mask", "rinv", "phi_ref",
                   "tanl", "z0", "chi2_code", "feature0", "feature1", "feature2", "feature3",
                   "feature4", "feature5", "feature6", "feature7"};
    for (int i = 0; i < NUM_FIELDS; i++) field_errors[i] = 0;
  end

  task automatic compare(input int index, input fitres_t got);
    fitres_t want;
    logic [207:0] got_bits, want_bits;
    bit ok;
    want = fitres_t'(expected[index]);
    ok = 1'b1;
    if (got.slot_tag !== want.slot_tag)   begin ok = 0; field_errors[0]++; end
    if (got.order !== want.order)         begin ok = 0; field_errors[1]++; end
    if (got.sector !== want.sector)       begin ok = 0; field_errors[2]++; end
    if (got.cls !== want.cls)             begin ok = 0; field_errors[3]++; end
    if (got.flags !== want.flags)         begin ok = 0; field_errors[4]++; end
    if (got.mask !== want.mask)           begin ok = 0; field_errors[5]++; end
    if (got.rinv !== want.rinv)           begin ok = 0; field_errors[6]++; end
    if (got.phi_ref !== want.phi_ref)     begin ok = 0; field_errors[7]++; end
    if (got.tanl !== want.tanl)           begin ok = 0; field_errors[8]++; end
    if (got.z0 !== want.z0)               begin ok = 0; field_errors[9]++; end
    if (got.chi2_code !== want.chi2_code) begin ok = 0; field_errors[10]++; end
    // The features are the low 128 bits, feature 0 lowest
    got_bits = got;
    want_bits = want;
    for (int i = 0; i < 8; i++)
      if (got_bits[16 * i +: 16] !== want_bits[16 * i +: 16]) begin
        ok = 0;
        field_errors[11 + i]++;
      end
    if (ok) matched++;
    else begin
      if (mismatched < 8)
        $display("  mismatch candidate %0d\n    got  %h\n    want %h", index, got, want);
      mismatched++;
    end
  endtask

  int issued = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && !rst) begin
      pending_index.push_back(issued);
      pending_due.push_back(cycle + LATENCY);
      issued++;
    end
    if (out_valid) begin
      if (pending_index.size() == 0 || pending_due[0] != cycle) begin
        if (unexpected < 5) $display("  unexpected output at cycle %0d", cycle);
        unexpected++;
      end else begin
        void'(pending_due.pop_front());
        compare(pending_index.pop_front(), out_res);
      end
    end
    while (pending_due.size() > 0 && pending_due[0] < cycle) begin
      if (missing < 5) $display("  no output for candidate %0d", pending_index[0]);
      void'(pending_due.pop_front());
      void'(pending_index.pop_front());
      missing++;
    end
  end

  initial begin
    int file, code;
    if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "no +vectors");
    file = $fopen({dir, "/counts.txt"}, "r");
    if (file == 0) $fatal(1, "missing %s/counts.txt", dir);
    code = $fscanf(file, "%d %d", write_count, cand_count);
    $fclose(file);
    if (code != 2 || cand_count > MAX_CANDS || write_count > MAX_WRITES) $fatal(1, "bad counts");
    $readmemh({dir, "/tables.hex"}, writes, 0, write_count - 1);
    $readmemh({dir, "/cands.hex"}, cands, 0, cand_count - 1);
    $readmemh({dir, "/expect.hex"}, expected, 0, cand_count - 1);
    $display("fit tb: %s, %0d writes, %0d candidates", dir, write_count, cand_count);

    cfg_wr = '0;
    in_valid = 1'b0;
    in_cand = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Load the tables
    for (int i = 0; i < write_count; i++) begin
      cfg_wr.we <= 1'b1;
      cfg_wr.addr <= writes[i][47:32];
      cfg_wr.wdata <= writes[i][31:0];
      @(posedge clk);
    end
    cfg_wr.we <= 1'b0;
    @(posedge clk);

    // Issue candidates with their gaps
    for (int i = 0; i < cand_count; i++) begin
      int gap;
      gap = int'(cands[i][355:348]);
      repeat (gap - 1) @(posedge clk);
      in_valid <= 1'b1;
      in_cand <= tcand_t'(cands[i][347:0]);
      @(posedge clk);
      in_valid <= 1'b0;
    end
    repeat (LATENCY + 8) @(posedge clk);

    for (int i = 0; i < NUM_FIELDS; i++)
      if (field_errors[i] != 0) $display("  field %s: %0d errors", field_name[i], field_errors[i]);
    if (matched == cand_count && mismatched == 0 && unexpected == 0 && missing == 0)
      $display("PASS %s: %0d candidates match at latency %0d", dir, matched, LATENCY);
    else
      $display("FAIL %s: %0d matched, %0d mismatched, %0d unexpected, %0d missing of %0d",
               dir, matched, mismatched, unexpected, missing, cand_count);
    $display("checks done");
    $finish;
  end

endmodule
