// Dispatcher unit testbench

module tb_dispatch;
  import ff_pkg::*;

  localparam int SLOT     = 108;
  localparam int D_ENGINE = 10;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [6:0]        slot_pos;
  logic [7:0]        slot_event;
  logic              slot_run;
  logic [3:0]        link_locked;
  logic [3:0]        in_valid;
  conv_item_t [3:0]  in_item;
  table_wr_t         cfg_wr;
  logic [3:0]        mem_we;
  logic [3:0][8:0]   mem_addr;
  gstub_t [3:0]      mem_data;
  logic              scan_start;
  logic [7:0]        part_valid;
  part_t [7:0]       part;
  logic [7:0]        part_ready;
  logic [7:0]        result_valid;
  scan_res_t [7:0]   result;
  logic [7:0]        result_last;
  logic [3:0]        fit_valid;
  tcand_t            fit_cand;
  logic              info_valid;
  event_info_t       info;
  logic [15:0][1:0]  count_add;

  dispatcher #(.D_ENGINE(D_ENGINE)) dut (.*);

  always #5 clk = !clk;

  // Vectors
  typedef struct packed {
    int          close;
    int          deadline;
    int          arrive;
    int          start;
    logic [1:0]  cls;
    logic [5:0]  mask;
    logic [41:0] stub_index;
    part_t       part;
  } xpart_t;

  typedef struct packed {
    int          close;
    int          at;
    int          engine;
    tcand_t      cand;
  } xfit_t;

  int           ev0, ncycles;
  int           z0_at = -1, z0_value = 'hFFFF;
  int           rst_first = -1, rst_len = 0;
  int           run_at [$], run_val [$], lock_at [$], lock_val [$];
  int           item_at [$], item_link [$], item_kind [$];
  logic [53:0]  item_payload [$];
  xpart_t       xparts [8][$];
  xfit_t        xfits [$];
  int           xinfo_at [$], xinfo_close [$];
  event_info_t  xinfo [$];
  int           xstart [$], xstart_close [$];
  int           xwork [$], xwork_close [$];
  logic [8:0]   xmem_addr [4][$];
  logic [53:0]  xmem_data [4][$];
  int           xcount [16];
  int           counts [16];
  int           errors = 0;
  string        case_name;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("  error: %s", text);
  endtask

  task automatic load(input string path);
    int fd, code, a, b, c, d, e, f, g, h, i, j, k, l, m, n, o, p, q, r, s, t, u, v, w, x, y;
    logic [47:0] seeds;
    string tok;
    logic [53:0] word;
    logic [323:0] wide;
    logic [41:0] indices;
    xpart_t xp;
    xfit_t xf;
    event_info_t xi;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    forever begin
      code = $fscanf(fd, "%s", tok);
      if (code != 1 || tok == "end") break;
      case (tok)
        "cfg":  code = $fscanf(fd, "%d %d", ev0, ncycles);
        "rst":  code = $fscanf(fd, "%d %d", rst_first, rst_len);
        "z0":   code = $fscanf(fd, "%d %d", z0_at, z0_value);
        "run":  begin code = $fscanf(fd, "%d %d", a, b); run_at.push_back(a); run_val.push_back(b); end
        "lock": begin code = $fscanf(fd, "%d %d", a, b); lock_at.push_back(a); lock_val.push_back(b); end
        "item": begin
          code = $fscanf(fd, "%d %d %d %h", a, b, c, word);
          item_at.push_back(a);
          item_link.push_back(b);
          item_kind.push_back(c);
          item_payload.push_back(word);
        end
        "part": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %h",
                         a, w, b, c, d, e, f, g, h, i, x, y, j, k, l, m, n, o, p, q, r, s, t, seeds,
                         indices);
          xp = '0;
          xp.close            = w;
          xp.deadline         = b;
          xp.arrive           = c;
          xp.part.slot_tag    = 2'(d);
          xp.part.order       = 6'(e);
          xp.part.link        = 2'(f);
          xp.part.index       = 4'(g);
          xp.part.base_inner  = 7'(h);
          xp.part.n_inner     = 4'(i);
          xp.part.outer_base  = 7'(x);
          xp.part.n_outer     = 5'(y);
          xp.part.seed_mask   = seeds;
          xp.part.outer_seeds = j[0];
          xp.part.first_seed  = 6'(k);
          xp.part.num_seeds   = 6'(l);
          xp.part.last_tests  = 5'(m);
          xp.part.last_part   = n[0];
          xp.part.capped      = o[0];
          xp.part.truncated   = p[0];
          xp.part.event_end   = q[0];
          xp.start            = r;
          xp.cls              = 2'(s);
          xp.mask             = 6'(t);
          xp.stub_index       = indices;
          xparts[a].push_back(xp);
        end
        "fit": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %h", w, a, b, c, d, e, f, g, h, i, j,
                         wide);
          xf = '0;
          xf.close          = w;
          xf.at             = a;
          xf.engine         = b;
          xf.cand.slot_tag  = 2'(c);
          xf.cand.order     = 6'(d);
          xf.cand.sector    = 2'(e);
          xf.cand.index     = 4'(f);
          xf.cand.cls       = 2'(g);
          xf.cand.truncated = h[0];
          xf.cand.capped    = i[0];
          xf.cand.mask      = 6'(j);
          xf.cand.stub      = wide;
          xfits.push_back(xf);
        end
        "info": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d", w, a, b, c, d, e, f, g);
          xinfo_close.push_back(w);
          xi.slot_tag     = 2'(b);
          xi.event_num    = 8'(c);
          xi.sector_empty = 4'(d);
          xi.truncated    = e[0];
          xi.capped       = f[0];
          xi.not_fitted   = 6'(g);
          xinfo_at.push_back(a);
          xinfo.push_back(xi);
        end
        "start": begin
          code = $fscanf(fd, "%d %d", a, w);
          xstart.push_back(a);
          xstart_close.push_back(w);
        end
        "work": begin
          code = $fscanf(fd, "%d %d", w, a);
          xwork_close.push_back(w);
          xwork.push_back(a);
        end
        "mem": begin
          code = $fscanf(fd, "%d %d %h", a, b, word);
          xmem_addr[a].push_back(9'(b));
          xmem_data[a].push_back(word);
        end
        "count": begin code = $fscanf(fd, "%d %d", a, b); xcount[a] = b; end
        default: begin
          fail($sformatf("unparsed token %s", tok));
          break;
        end
      endcase
    end
    $fclose(fd);
  endtask

  // Scan engine stand-ins: a part FIFO of 16 that empties at each part's first charged cycle,
  // and one result per part at the cycle the vectors give, with its kept stubs as bank indices
  int     fifo_count [8];
  int     pop_at [8][$];
  xpart_t pending [8][$];
  int     base_time;

  function automatic scan_res_t make_result(input xpart_t xp);
    scan_res_t t;
    t.slot_tag   = xp.part.slot_tag;
    t.order      = xp.part.order;
    t.sector     = xp.part.link;
    t.index      = xp.part.index;
    t.cls        = xp.cls;
    t.truncated  = xp.part.truncated;
    t.capped     = xp.part.capped;
    t.mask       = xp.mask;
    t.stub_index = xp.stub_index;
    return t;
  endfunction

  int cycle = 0;
  int item_ptr = 0;
  int run_ptr = 0, lock_ptr = 0;

  function automatic bit in_reset(input int c);
    return c < 10 || (rst_first >= 0 && c >= rst_first && c < rst_first + rst_len);
  endfunction

  // Drive the inputs of cycle c
  task automatic drive(input int c);
    rst        = in_reset(c);
    slot_pos   = 7'(c % SLOT);
    slot_event = 8'(ev0 + c / SLOT);
    while (run_ptr < run_at.size() && run_at[run_ptr] <= c) begin
      slot_run = run_val[run_ptr][0];
      run_ptr++;
    end
    while (lock_ptr < lock_at.size() && lock_at[lock_ptr] <= c) begin
      link_locked = 4'(lock_val[lock_ptr]);
      lock_ptr++;
    end
    in_valid = '0;
    in_item  = '0;
    cfg_wr   = '0;
    if (c == z0_at) begin
      cfg_wr.we    = 1'b1;
      cfg_wr.addr  = 16'h0040;
      cfg_wr.wdata = 32'(z0_value);
    end
    while (item_ptr < item_at.size() && item_at[item_ptr] <= c) begin
      if (item_at[item_ptr] == c) begin
        in_valid[item_link[item_ptr]]         = 1'b1;
        in_item[item_link[item_ptr]].kind    = item_kind_t'(item_kind[item_ptr]);
        in_item[item_link[item_ptr]].payload = item_payload[item_ptr];
      end
      item_ptr++;
    end
    result_valid = '0;
    result_last  = '0;
    for (int e = 0; e < 8; e++) begin
      while (pop_at[e].size() > 0 && pop_at[e][0] <= c) begin
        void'(pop_at[e].pop_front());
        fifo_count[e]--;
      end
      part_ready[e] = fifo_count[e] < 16;
      if (pending[e].size() > 0 && pending[e][0].arrive == c) begin
        result_valid[e] = 1'b1;
        result[e]       = make_result(pending[e][0]);
        result_last[e]  = pending[e][0].part.event_end;
        void'(pending[e].pop_front());
      end
    end
  endtask

  // Stub memory writes, also in the first reset cycle, which shows the last write before it
  task automatic check_mem(input int c);
    // stub memory writes
    for (int k = 0; k < 4; k++)
      if (mem_we[k]) begin
        if (xmem_addr[k].size() == 0) begin
          fail($sformatf("cycle %0d: unexpected stub write on link %0d", c, k));
        end else begin
          logic [8:0]  xa;
          logic [53:0] xd;
          xa = xmem_addr[k].pop_front();
          xd = xmem_data[k].pop_front();
          if (mem_addr[k] !== xa || mem_data[k] !== xd)
            fail($sformatf("cycle %0d: link %0d write %h:%h, expected %h:%h", c, k, mem_addr[k],
                           mem_data[k], xa, xd));
        end
      end
  endtask

  // Forget what events closed before a reset would still have done
  task automatic flush(input int c);
    for (int e = 0; e < 8; e++)
      while (xparts[e].size() > 0 && xparts[e][0].close < c) void'(xparts[e].pop_front());
    while (xfits.size() > 0 && xfits[0].close < c) void'(xfits.pop_front());
    while (xinfo.size() > 0 && xinfo_close[0] < c) begin
      void'(xinfo.pop_front());
      void'(xinfo_at.pop_front());
      void'(xinfo_close.pop_front());
    end
    while (xstart.size() > 0 && xstart_close[0] < c) begin
      void'(xstart.pop_front());
      void'(xstart_close.pop_front());
    end
    while (xwork.size() > 0 && xwork_close[0] < c) begin
      void'(xwork.pop_front());
      void'(xwork_close.pop_front());
    end
  endtask

  // Check the outputs of cycle c
  task automatic check(input int c);
    if (rst_first >= 0 && c == rst_first) flush(c);
    check_mem(c);
    if (in_reset(c)) begin
      for (int e = 0; e < 8; e++) begin
        pending[e].delete();
        pop_at[e].delete();
        fifo_count[e] = 0;
      end
      for (int i = 0; i < 16; i++) counts[i] = 0;
      return;
    end

    for (int i = 0; i < 16; i++) counts[i] += int'(count_add[i]);

    // parts
    for (int e = 0; e < 8; e++)
      if (part_valid[e]) begin
        if (xparts[e].size() == 0) begin
          fail($sformatf("cycle %0d: unexpected part on engine %0d (order %0d)", c, e,
                         part[e].order));
        end else begin
          xpart_t xp;
          xp = xparts[e].pop_front();
          if (part[e] !== xp.part)
            fail($sformatf("cycle %0d: engine %0d part %h, expected %h", c, e, part[e], xp.part));
          if (xp.deadline - c < slack_min) begin
            slack_min    = xp.deadline - c;
            slack_engine = e;
            slack_start  = xp.start;
          end
          if (c > xp.deadline)
            fail($sformatf("cycle %0d: engine %0d part of order %0d late, due by %0d", c, e,
                           xp.part.order, xp.deadline));
          if (fifo_count[e] >= 16)
            fail($sformatf("cycle %0d: engine %0d part while not ready", c, e));
          fifo_count[e]++;
          pop_at[e].push_back(xp.deadline + 1);
          pending[e].push_back(xp);
        end
      end

    // fit issue
    if (fit_valid != 4'd0) begin
      if (xfits.size() == 0 || xfits[0].at != c) begin
        fail($sformatf("cycle %0d: unexpected fit issue of order %0d", c, fit_cand.order));
      end else begin
        xfit_t xf;
        xf = xfits.pop_front();
        if (fit_valid != 4'(1 << xf.engine))
          fail($sformatf("cycle %0d: fit_valid %b, expected engine %0d", c, fit_valid, xf.engine));
        if (fit_cand !== xf.cand)
          fail($sformatf("cycle %0d: fit candidate %h, expected %h", c, fit_cand, xf.cand));
      end
    end
    if (xfits.size() > 0 && xfits[0].at < c) begin
      fail($sformatf("cycle %0d: missing fit issue of order %0d at %0d", c, xfits[0].cand.order,
                     xfits[0].at));
      void'(xfits.pop_front());
    end

    // event summary
    if (info_valid) begin
      if (xinfo.size() == 0 || xinfo_at[0] != c) begin
        fail($sformatf("cycle %0d: unexpected event summary", c));
      end else begin
        event_info_t xi;
        xi = xinfo.pop_front();
        void'(xinfo_at.pop_front());
        void'(xinfo_close.pop_front());
        if (info !== xi) fail($sformatf("cycle %0d: summary %h, expected %h", c, info, xi));
      end
    end
    if (xinfo.size() > 0 && xinfo_at[0] < c) begin
      fail($sformatf("cycle %0d: missing event summary due at %0d", c, xinfo_at[0]));
      void'(xinfo.pop_front());
      void'(xinfo_at.pop_front());
      void'(xinfo_close.pop_front());
    end

    // candidates with a passing seed, counted from the frame status when the walk starts
    if (dut.walk_go) begin
      if (xwork.size() == 0) fail($sformatf("cycle %0d: unexpected walk start", c));
      else begin
        if (dut.go_work != 6'(xwork[0]))
          fail($sformatf("cycle %0d: walk starts with %0d candidates with work, expected %0d", c,
                         dut.go_work, xwork[0]));
        void'(xwork.pop_front());
        void'(xwork_close.pop_front());
      end
    end

    // scan start
    if (scan_start) begin
      if (xstart.size() == 0 || xstart[0] != c) fail($sformatf("cycle %0d: unexpected scan_start", c));
      else begin
        void'(xstart.pop_front());
        void'(xstart_close.pop_front());
      end
    end
    if (xstart.size() > 0 && xstart[0] < c) begin
      fail($sformatf("cycle %0d: missing scan_start due at %0d", c, xstart[0]));
      void'(xstart.pop_front());
      void'(xstart_close.pop_front());
    end

  endtask

  // Latest walk end and smallest part slack, relative to the slot reference
  int walk_start = -1, walk_max = 0, slack_min = 1000;
  int slack_engine = -1, slack_start = -1;
  always @(negedge clk) begin
    if (dut.start) walk_start = cycle - 24;
    if (walk_start >= 0 && !in_reset(cycle) && dut.u_walk.busy && cycle - walk_start > walk_max)
      walk_max = cycle - walk_start;
  end

  // Walk step mix per event, +debug
  int steps [6];
  always @(negedge clk)
    if (debug) begin
      if (dut.start) begin
        $display("%0d steps wait %0d A %0d B %0d C %0d D %0d", cycle, steps[5], steps[1], steps[2],
                 steps[3], steps[4]);
        for (int i = 0; i < 6; i++) steps[i] = 0;
      end else if (dut.u_walk.busy) begin
        if (dut.u_walk.mode == 1 && !dut.u_walk.cr_valid) steps[5]++;
        else steps[dut.u_walk.mode]++;
      end
    end

  // Walk and emitter trace for debugging, +debug
  bit debug;
  always @(negedge clk)
    if (debug && dut.u_walk.mode != 0)
      $display("%0d walk mode %0d eng %0d hr %0d kpos %0d cr %0d/%0d look %0d/%0d fetch %0d has_f %0d f %0d take %b",
               cycle, dut.u_walk.mode, dut.u_walk.eng, dut.u_walk.hr, dut.u_walk.kpos,
               dut.u_walk.cr_valid, dut.u_walk.cr_ri, dut.u_walk.look_valid, dut.u_walk.look_r,
               dut.u_walk.load_cr, dut.u_walk.has_f, dut.u_walk.f, dut.u_walk.take);

  always @(negedge clk)
    if (debug && dut.start)
      $display("%0d close tag %0d valid %b unlocked %b missing %b bad %b ncand %h work %0d", cycle,
               dut.close_tag, dut.close_valid, dut.close_unlocked, dut.close_missing, dut.close_bad,
               dut.close_ncand, dut.close_work);

  initial begin
    debug = $test$plusargs("debug");
    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    begin
      string path;
      if (!$value$plusargs("vectors=%s", path)) path = "vectors.txt";
      load(path);
    end

    for (int e = 0; e < 8; e++) fifo_count[e] = 0;
    slot_run    = 1'b0;
    link_locked = '0;
    // Inputs of a cycle are applied at its falling edge and sampled at the next rising edge
    // A vector file that does not load is not run
    if (errors != 0) ncycles = 0;
    for (cycle = 0; cycle < ncycles; cycle++) begin
      @(negedge clk);
      drive(cycle);
      #1;
      check(cycle);
    end

    for (int e = 0; e < 8; e++)
      if (xparts[e].size() != 0)
        fail($sformatf("engine %0d: %0d parts never delivered", e, xparts[e].size()));
    if (xfits.size() != 0) fail($sformatf("%0d fit issues missing", xfits.size()));
    if (xwork.size() != 0) fail($sformatf("%0d walk starts missing", xwork.size()));
    for (int k = 0; k < 4; k++)
      if (xmem_addr[k].size() != 0)
        fail($sformatf("link %0d: %0d stub writes missing", k, xmem_addr[k].size()));
    for (int i = 0; i < 16; i++)
      if (counts[i] != xcount[i])
        fail($sformatf("count_add[%0d]: %0d counts, expected %0d", i, counts[i], xcount[i]));

    $display("walk ends by cycle %0d, smallest part slack %0d cycles (engine %0d, part starting at charge %0d)",
             walk_max + 1, slack_min, slack_engine, slack_start);
    if (errors == 0) $display("PASS %s", case_name);
    else $display("FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

endmodule
