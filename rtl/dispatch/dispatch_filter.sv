// Beam-spot seed filter of one link

module dispatch_filter
  import ff_pkg::*;
  import dispatch_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0]       z0_max,

  // finished candidate, in link order
  input  logic              in_valid,
  input  fmeta_t            in_meta,

  // kept inner stubs of the arriving candidate
  input  logic              stub_we,
  input  logic [1:0]        stub_layer,
  input  logic [1:0]        stub_index,
  input  logic [13:0]       stub_r,
  input  logic [14:0]       stub_z,

  // directory write, in the order of the candidates
  output logic              out_valid,
  output logic [5:0]        out_addr,
  output dir_t              out_dir,
  output logic [47:0]       out_mask,

  // candidates of each slot tag not yet written
  output logic [3:0]        busy
);

  logic filter_on;
  assign filter_on = z0_max != 16'hFFFF;

  logic [4:0]  acc_p1_q;
  logic [5:0]  acc_p2_q;
  logic [47:0] acc_mask_q, acc_place_q;
  logic [2:0]  snap_count;
  logic [1:0]  phase;                  // seed type of the row being issued
  logic [1:0]  row;

  // Candidate queue. Each candidate takes one row slot or more, and it leaves the queue when its
  // last row reaches the output. Only candidates with seeds to check keep their stubs.
  fmeta_t     meta [16];
  logic [3:0] meta_wp, issue_rp, out_rp;
  logic [1:0] snap_wp, snap_rp;
  logic [3:0][3:0] pending;

  // Stub stores in four slots. The arriving candidate fills slot snap_wp, which moves on only
  // when the candidate has seeds to check. Layers 0 and 1 give the row stubs, layers 1 and 2
  // the column stubs, one store per column so that a row reads all four at once.
  logic [28:0] row_store [32];
  logic [28:0] col_stub [4];

  always_ff @(posedge clk)
    if (stub_we && stub_layer != 2'd2)
      row_store[{snap_wp, stub_layer[0], stub_index}] <= {stub_r, stub_z};

  for (genvar u = 0; u < 4; u++) begin : g_col
    logic [28:0] col_store [8];

    always_ff @(posedge clk)
      if (stub_we && stub_layer != 2'd0 && stub_index == 2'(u))
        col_store[{snap_wp, stub_layer[1]}] <= {stub_r, stub_z};

    assign col_stub[u] = col_store[{snap_rp, phase != 2'd0}];
  end

  always_ff @(posedge clk)
    if (in_valid) meta[meta_wp] <= in_meta;

  // Issue one row of seeds per cycle: a stub of the lower seed layer against up to four stubs
  // of the upper layer, in the order of the full seed list
  /* verilator lint_off UNUSEDSIGNAL */
  fmeta_t     head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_valid;
  logic [2:0] rows, cols;
  logic       check;

  // A candidate that finds the queue empty is issued in the cycle it ends
  assign head       = (issue_rp == meta_wp) ? in_meta : meta[issue_rp];
  assign head_valid = issue_rp != meta_wp || in_valid;

  always_comb begin
    case (phase)
      2'd0:    begin rows = head.a; cols = head.b; end
      2'd1:    begin rows = head.b; cols = head.c; end
      default: begin rows = head.a; cols = head.c; end
    endcase
    check = head.check;
  end

  // Phases without seeds are stepped over in the cycle that reaches them
  logic       row_ok, last_row, issue;
  logic [1:0] phase_next;

  always_comb begin
    logic has1, has2;
    has1     = head.outer && head.b != 3'd0 && head.c != 3'd0;
    has2     = head.outer && head.a != 3'd0 && head.c != 3'd0;
    row_ok   = check && rows != 3'd0 && cols != 3'd0;
    issue    = head_valid;
    last_row = !check;
    phase_next = phase;
    if (check) begin
      if (!row_ok || 3'(row) == rows - 3'd1) begin
        case (phase)
          2'd0:    begin phase_next = has1 ? 2'd1 : has2 ? 2'd2 : 2'd3; end
          2'd1:    begin phase_next = has2 ? 2'd2 : 2'd3; end
          default: phase_next = 2'd3;
        endcase
        last_row = phase_next == 2'd3;
      end
    end
  end

  // Stage 1: products of the row, straight from the stub store
  logic         s1_valid, s1_first, s1_last, s1_type01;
  logic [2:0]   s1_cols;
  logic signed [29:0] s1_zr [4];         // z1 r2
  logic signed [29:0] s1_rz [4];         // r1 z2
  logic signed [30:0] s1_lim2 [4];       // z0_max r2
  logic signed [30:0] s1_lim1;           // z0_max r1
  logic         first_row;

  always_ff @(posedge clk) begin
    logic [28:0]        row_stub;
    logic [13:0]        r1;
    logic signed [14:0] z1;
    row_stub = row_store[{snap_rp, phase == 2'd1, row}];
    r1   = row_stub[28:15];
    z1   = $signed(row_stub[14:0]);
    s1_valid  <= issue;
    s1_first  <= first_row;
    s1_last   <= last_row;
    s1_type01 <= phase == 2'd0;
    s1_cols   <= row_ok ? cols : 3'd0;
    s1_lim1   <= $signed({15'd0, z0_max}) * $signed({1'b0, r1});
    for (int u = 0; u < 4; u++) begin
      s1_zr[u]   <= z1 * $signed({1'b0, col_stub[u][28:15]});
      s1_rz[u]   <= $signed({1'b0, r1}) * $signed(col_stub[u][14:0]);
      s1_lim2[u] <= $signed({15'd0, z0_max}) * $signed({1'b0, col_stub[u][28:15]});
    end
    if (rst) s1_valid <= 1'b0;
  end

  // Step the row, the phase and the queue
  always_ff @(posedge clk) begin
    if (issue) begin
      first_row <= last_row;
      if (last_row) begin
        issue_rp <= issue_rp + 4'd1;
        phase    <= 2'd0;
        row      <= 2'd0;
        if (check) snap_rp <= snap_rp + 2'd1;
      end else if (phase_next != phase) begin
        phase <= phase_next;
        row   <= 2'd0;
      end else begin
        row <= row + 2'd1;
      end
    end
    if (in_valid) begin
      meta_wp <= meta_wp + 4'd1;
      if (in_meta.check) snap_wp <= snap_wp + 2'd1;
    end
    snap_count <= snap_count + 3'(in_valid && in_meta.check) - 3'(issue && last_row && check);
    if (rst) begin
      meta_wp   <= '0;
      issue_rp  <= '0;
      snap_wp   <= '0;
      snap_rp   <= '0;
      phase     <= 2'd0;
      row       <= 2'd0;
      first_row <= 1'b1;
      snap_count <= '0;
    end
  end

  // Stage 2: num = z1 r2 - r1 z2 and d = z0_max (r2 - r1)
  logic         s2_valid, s2_first, s2_last, s2_type01;
  logic [2:0]   s2_cols;
  logic signed [30:0] s2_num [4];
  logic signed [31:0] s2_d [4];

  always_ff @(posedge clk) begin
    s2_valid  <= s1_valid;
    s2_first  <= s1_first;
    s2_last   <= s1_last;
    s2_type01 <= s1_type01;
    s2_cols   <= s1_cols;
    for (int u = 0; u < 4; u++) begin
      s2_num[u] <= 31'(s1_zr[u]) - 31'(s1_rz[u]);
      s2_d[u]   <= 32'(s1_lim2[u]) - 32'(s1_lim1);
    end
    if (rst) s2_valid <= 1'b0;
  end

  // Stage 3: pass bits. |num| <= |d| holds when d - num and d + num both have the sign of d or
  // are zero, which needs no absolute value.
  logic         s3_valid, s3_first, s3_last, s3_type01;
  logic [2:0]   s3_cols;
  logic [3:0]   s3_pass;

  always_ff @(posedge clk) begin
    s3_valid  <= s2_valid;
    s3_first  <= s2_first;
    s3_last   <= s2_last;
    s3_type01 <= s2_type01;
    s3_cols   <= s2_cols;
    for (int u = 0; u < 4; u++) begin
      logic signed [32:0] x, y;
      x = 33'(s2_d[u]) - 33'(s2_num[u]);
      y = 33'(s2_d[u]) + 33'(s2_num[u]);
      s3_pass[u] <= 3'(u) < s2_cols
                    && (s2_d[u][31] ? (x[32] || x == 33'd0) && (y[32] || y == 33'd0)
                                    : !x[32] && !y[32]);
    end
    if (rst) s3_valid <= 1'b0;
  end

  // Stage 4: collect the pass bits of the candidate in seed order
  logic [47:0] acc_mask, acc_place;
  logic [4:0]  acc_p1;
  logic [5:0]  acc_p2;

  always_comb begin
    logic [47:0] place, mask;
    logic [2:0]  count;
    place = s3_first ? 48'd1 : acc_place_q;
    mask  = s3_first ? 48'd0 : acc_mask_q;
    count = 3'(s3_pass[0]) + 3'(s3_pass[1]) + 3'(s3_pass[2]) + 3'(s3_pass[3]);
    for (int u = 0; u < 4; u++)
      if (s3_pass[u]) mask = mask | (place << u);
    acc_mask  = mask;
    acc_place = place;
    acc_p1    = (s3_first ? 5'd0 : acc_p1_q) + (s3_type01 ? 5'(count) : 5'd0);
    acc_p2    = (s3_first ? 6'd0 : acc_p2_q) + (s3_type01 ? 6'd0 : 6'(count));
  end

  logic        out_last;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      acc_mask_q  <= acc_mask;
      acc_place_q <= acc_place << s3_cols;
      acc_p1_q    <= acc_p1;
      acc_p2_q    <= acc_p2;
    end
    out_last <= s3_valid && s3_last;
    if (rst) out_last <= 1'b0;
  end

  // Output: counts and charge from the pass bits, or from the seed counts without the filter
  fmeta_t done;
  assign done = meta[out_rp];

  always_comb begin
    logic [4:0] p1, t1;
    logic [5:0] p2;
    logic [4:0] t2;
    logic [5:0] seeds;
    if (done.check) begin
      p1 = acc_p1_q;
      p2 = acc_p2_q;
    end else if (!filter_on && done.work) begin
      p1 = 5'(mul(6'(done.a), 5'(done.b)));
      p2 = done.outer ? 6'(mul(6'(done.a) + 6'(done.b), 5'(done.c))) : 6'd0;
    end else begin
      p1 = '0;
      p2 = '0;
    end
    t1 = done.n - 5'(done.a) - 5'(done.b);
    t2 = t1 - 5'(done.c);
    seeds = 6'(p1) + p2;
    out_valid      = out_last;
    out_addr       = done.addr;
    out_dir.ab     = 4'(done.a) + 4'(done.b);
    out_dir.c      = done.c;
    out_dir.n      = done.n;
    out_dir.outer  = done.outer;
    out_dir.capped = done.capped;
    out_dir.p1     = p1;
    out_dir.p2     = p2;
    out_dir.charge = 10'(done.a) + 10'(done.b) + 10'(done.c) + 10'(mul(6'(p1), t1))
                     + 10'(mul(p2, t2));
    if (done.check) out_mask = acc_mask_q;
    else for (int k = 0; k < 48; k++) out_mask[k] = 6'(k) < seeds;
  end

  // Count the candidates in flight per slot tag
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      pending[t] <= pending[t] + 4'(in_valid && in_meta.addr[5:4] == 2'(t))
                    - 4'(out_last && done.addr[5:4] == 2'(t));
    if (out_last) out_rp <= out_rp + 4'd1;
    if (rst) begin
      pending <= '0;
      out_rp  <= '0;
    end
  end

  always_comb
    for (int t = 0; t < 4; t++) busy[t] = pending[t] != 4'd0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && in_valid && in_meta.check && snap_count == 3'd3 && !(issue && last_row && check))
      $error("seed filter: more than three candidates wait for their checks");
  always_ff @(posedge clk)
    if (!rst && in_valid && meta_wp + 4'd1 == out_rp)
      $error("seed filter: candidate queue full");
`endif

endmodule
