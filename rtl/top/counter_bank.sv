// Event counter bank

module counter_bank #(
  parameter int NUM       = 72,
  parameter int PENDING_W = 8,      // at most 152 counts between two visits
  // Counters with one more pending bit, for the dropped stubs (264 counts between two visits)
  parameter logic [NUM-1:0] WIDE = NUM'(1) << 32,
  localparam int INDEX_W  = $clog2(NUM)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  clear,
  input  logic [NUM-1:0][2:0]   count_add,

  // host read, taken at this edge, value two cycles later
  input  logic                  read_en,
  input  logic [INDEX_W-1:0]    read_index,
  output logic [31:0]           read_value
);

  if (NUM < 2) begin : too_few
    $error("counter_bank: the scan needs at least two counters");
  end

  // Synchronous copy of the reset for the pending counts
  logic rst_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_hold <= 1'b1;
    else     rst_hold <= 1'b0;
  end

  // Register the increments
  logic [NUM-1:0][2:0] add_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) add_q <= '0;
    else     add_q <= count_add;
  end

  // Pick the visit. A host read takes the read port and the scan waits.
  logic [INDEX_W-1:0] scan_index, visit_index, held_index;
  logic               held_valid;

  assign visit_index = read_en ? read_index : scan_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_index <= '0;
      held_index <= '0;
      held_valid <= 1'b0;
    end else begin
      if (!read_en) scan_index <= (scan_index == INDEX_W'(NUM - 1)) ? '0 : scan_index + 1'b1;
      held_index <= visit_index;
      held_valid <= 1'b1;
    end
  end

  // Pending counts and clear flags. A counter reads as its RAM word, or zero
  // while its flag is set, plus its pending count and registered increment.
  // The top pending bit stays zero outside WIDE, so synthesis removes it there.
  logic [NUM-1:0][PENDING_W:0] pending, sum;
  logic [NUM-1:0]              cleared;

  for (genvar i = 0; i < NUM; i++) begin : count
    logic done;

    assign done = held_valid && held_index == INDEX_W'(i);
    if (WIDE[i]) begin : wide
      assign sum[i] = pending[i] + (PENDING_W + 1)'(add_q[i]);
    end else begin : narrow
      assign sum[i] = {1'b0, pending[i][PENDING_W-1:0] + PENDING_W'(add_q[i])};
    end

    always_ff @(posedge clk) begin
      if (rst_hold || clear || done) pending[i] <= '0;
      else                           pending[i] <= sum[i];
    end

    // Set by a clear, dropped when the visit takes the pending count
    always_ff @(posedge clk or posedge rst) begin
      if (rst)        cleared[i] <= 1'b1;
      else if (clear) cleared[i] <= 1'b1;
      else if (done)  cleared[i] <= 1'b0;
    end
  end

  // Read the visited word
  logic [31:0] stored_q;

  (* no_rw_check *)
  logic [31:0] stored [NUM];

  always_ff @(posedge clk) stored_q <= stored[visit_index];

  // Take the word and the pending count in the cycle after the visit, when
  // the pending count holds every increment up to the visit edge. The two
  // visits before this one may not have written their sums yet, so a visit
  // of the same counter passes its sum on instead.
  logic [INDEX_W-1:0]   add_index, write_index;
  logic                 add_valid, write_valid, from_add, from_write;
  logic [31:0]          word_q, total, written;
  logic [PENDING_W:0]   base_q;

  assign from_add   = add_valid && add_index == held_index;
  assign from_write = write_valid && write_index == held_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      add_index   <= '0;
      add_valid   <= 1'b0;
      write_index <= '0;
      write_valid <= 1'b0;
    end else begin
      add_index   <= held_index;
      add_valid   <= held_valid;
      write_index <= add_index;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cleared[held_index]) word_q <= '0;
    else if (from_add)       word_q <= total;
    else if (from_write)     word_q <= written;
    else                     word_q <= stored_q;
    base_q <= sum[held_index];
  end

  // Add and write back
  assign total = word_q + 32'(base_q);

  always_ff @(posedge clk) begin
    if (add_valid) stored[add_index] <= total;
    written <= total;
  end

  assign read_value = total;

`ifndef SYNTHESIS
  // Check the pending widths in simulation
  always @(posedge clk) begin
    for (int i = 0; i < NUM; i++) begin
      if (!rst_hold && 32'(pending[i]) + 32'(add_q[i]) >= 32'(1 << (WIDE[i] ? PENDING_W + 1 : PENDING_W)))
        $error("counter_bank: pending count %0d overflows", i);
    end
  end
`endif

endmodule
