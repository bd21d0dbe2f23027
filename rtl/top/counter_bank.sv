// Event counter bank

module counter_bank #(
  parameter int NUM       = 72,
  parameter int PENDING_W = 8,      // at most 202 counts between two visits
  localparam int INDEX_W  = $clog2(NUM)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  clear,
  input  logic [NUM-1:0][2:0]   count_add,

  // host read, taken at this edge, value in the next cycle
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
  logic               held_valid, repeat_visit;

  assign visit_index  = read_en ? read_index : scan_index;
  assign repeat_visit = held_valid && visit_index == held_index;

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
  logic [NUM-1:0][PENDING_W-1:0] pending, sum;
  logic [NUM-1:0]                cleared;

  for (genvar i = 0; i < NUM; i++) begin : count
    logic done;

    assign done   = held_valid && held_index == INDEX_W'(i);
    assign sum[i] = pending[i] + PENDING_W'(add_q[i]);

    always_ff @(posedge clk) begin
      if (rst_hold || clear || done) pending[i] <= '0;
      else                           pending[i] <= sum[i];
    end

    // Set by a clear, dropped by the write-back
    always_ff @(posedge clk or posedge rst) begin
      if (rst)        cleared[i] <= 1'b1;
      else if (clear) cleared[i] <= 1'b1;
      else if (done)  cleared[i] <= 1'b0;
    end
  end

  // Take the visited pending count as it stands after this edge. It is
  // selected a cycle ahead of the write-back to keep the 72-way multiplexer
  // out of the path from the RAM output.
  logic [PENDING_W-1:0] held_base, held_sum;
  logic [2:0]           held_add;

  always_ff @(posedge clk) begin
    if (rst_hold || clear || repeat_visit) held_base <= '0;
    else                                   held_base <= sum[visit_index];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) held_add <= '0;
    else     held_add <= count_add[visit_index];
  end

  assign held_sum = held_base + PENDING_W'(held_add);

  // Keep the selected flag as its own net. Without it synthesis folds the
  // RAM output into the flag multiplexer and lengthens the write-back path.
  (* keep *)
  logic held_cleared;

  assign held_cleared = cleared[held_index];

  // Write every visit back. A counter visited twice in a row gets its word
  // from the previous write, because the RAM read beside that write is not
  // defined.
  logic [31:0] total, stored_q, last_total;
  logic        forward;

  (* no_rw_check *)
  logic [31:0] stored [NUM];

  always_ff @(posedge clk) begin
    if (held_valid) stored[held_index] <= total;
    stored_q   <= stored[visit_index];
    last_total <= total;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) forward <= 1'b0;
    else     forward <= repeat_visit;
  end

  assign total      = (held_cleared ? 32'd0 : forward ? last_total : stored_q) + 32'(held_sum);
  assign read_value = total;

`ifndef SYNTHESIS
  // Check the pending widths in simulation
  always @(posedge clk) begin
    for (int i = 0; i < NUM; i++) begin
      if (!rst_hold && 32'(pending[i]) + 32'(add_q[i]) >= 32'(1 << PENDING_W))
        $error("counter_bank: pending count %0d overflows", i);
    end
  end
`endif

endmodule
