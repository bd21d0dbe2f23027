// Scan engine

module scan_engine
  import ff_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // stub memory writes, one port per link bank, address {slot tag, stub index}
  input  logic   [3:0]         mem_we,
  input  logic   [3:0][8:0]    mem_addr,
  input  gstub_t [3:0]         mem_data,

  // window table, word offset {mtype, seed type, layer}
  input  table_wr_t            win_wr,

  // parts of the current event, pushed between close and their start
  input  logic                 part_valid,
  input  part_t                part,
  output logic                 part_ready,

  // pulse one cycle before processing cycle T_SCAN_START
  input  logic                 start,

  // one result per part, D_ENGINE cycles after the part's last test
  output logic                 result_valid,
  output scan_res_t            result,
  output logic                 result_last
);

  // The bank is read in the charged cycle of every load and outer test, and a test reaches
  // stage 1 three cycles after its read. The result is held one extra cycle to keep D_ENGINE at 10.
  localparam int READ_DEPTH = 3;
  localparam int PIPE_DEPTH = 6;
  localparam int D_ENGINE   = READ_DEPTH + PIPE_DEPTH + 1;
  localparam int FIFO_DEPTH = 16;
  localparam int TAG_W      = 17;

  // Stub as the test uses it, with its index in the bank buffer
  typedef struct packed {
    logic [2:0]         layer;
    logic               mtype;
    logic [13:0]        r;
    logic signed [15:0] phi;
    logic signed [14:0] z;
    logic [6:0]         index;
  } test_stub_t;

  // Part FIFO
  part_t      fifo_mem [FIFO_DEPTH];
  logic [3:0] fifo_wptr, fifo_rptr;
  logic [4:0] fifo_count;
  logic       fifo_empty;
  part_t      fifo_head;
  logic       fifo_push, fifo_pop;
  logic       accept;

  // Sequencer on the charged schedule
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_LOAD,
    SEQ_TEST
  } seq_state_t;

  seq_state_t       seq_state;
  logic             seq_bank;
  logic             want_part, capture;
  // outer_seeds, order and index are not needed here, because the layer counts give the seed types
  /* verilator lint_off UNUSEDSIGNAL */
  part_t            capture_part;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [TAG_W-1:0] part_tag;
  logic [1:0]       part_slot, part_link;
  logic [6:0]       outer_start;
  logic [4:0]       n_outer;
  logic             outer_three;
  logic [5:0]       first_seed, last_seed;
  logic             single_seed;
  logic [4:0]       last_tests;
  logic             last_tests_one, last_tests_two;
  logic             part_event_end;

  logic [3:0]       loads_left;
  logic             load_first;
  logic [6:0]       bank_index;
  logic             bank_read;
  logic [8:0]       bank_address;
  logic [1:0]       bank_link;

  logic [4:0]       test_index, seed_tests;
  logic             index_zero, in_outer, outer_more, index_end, seed_done;
  logic             first_update;
  logic [4:0]       first_tests;
  logic [1:0]       l2_index;
  logic [5:0]       seed_number;
  logic             seed_first, seed_last;
  logic             seed_switch, part_end;
  logic [5:0]       test_number;
  logic             test_first, test_outer, test_last_seed;

  // Seed walk
  logic [47:0]      walk_pending;
  logic             walk_drop_first;
  logic [5:0]       next_number;
  logic             next_last;

  // Layer counts per bank
  logic [2:0]       ctx_a [2], ctx_b [2], ctx_c [2];
  logic [4:0]       ctx_ab [2];
  logic [5:0]       ctx_abc [2];
  logic             counts_ready, counts_bank;

  // Number of the lowest set bit
  function automatic logic [5:0] lowest_number(input logic [47:0] mask);
    logic [47:0] lowest;
    logic [5:0]  position;
    lowest   = mask & (~mask + 48'd1);
    position = '0;
    for (int k = 0; k < 48; k++) if (lowest[k]) position = position | 6'(k);
    return position;
  endfunction

  // Store the pushed part, never while in reset
  assign fifo_empty = fifo_count == 5'd0;
  assign fifo_head  = fifo_mem[fifo_rptr];
  assign part_ready = !rst && fifo_count != 5'(FIFO_DEPTH);
  assign accept     = part_valid && part_ready;
  assign fifo_pop   = capture && !fifo_empty;
  assign fifo_push  = accept && !(capture && fifo_empty);

  always_ff @(posedge clk)
    if (fifo_push) fifo_mem[fifo_wptr] <= part;

  always_ff @(posedge clk) begin
    if (fifo_push) fifo_wptr <= fifo_wptr + 4'd1;
    if (fifo_pop)  fifo_rptr <= fifo_rptr + 4'd1;
    fifo_count <= fifo_count + 5'(fifo_push) - 5'(fifo_pop);
    if (rst) begin
      fifo_wptr  <= '0;
      fifo_rptr  <= '0;
      fifo_count <= '0;
    end
  end

  // Find the end of a seed in the cycle after its last test
  // That cycle is the next seed's first test or the seed's first layer 2 test, and the bank address
  // holds outer stub 0 for both. Every seed before the last has at least three tests, because its
  // candidate covers five layers, so the first seed's count is ready in time.
  assign seed_switch = seq_state == SEQ_TEST && !seed_last && seed_done;
  assign part_end    = seq_state == SEQ_TEST
                       && (seed_switch ? next_last && last_tests_one : seed_last && index_end);

  // Take the next part in the cycle before its first load, straight from the port when the FIFO is empty
  assign want_part   = (seq_state == SEQ_IDLE && start) || seq_state == SEQ_WAIT
                       || (part_end && !part_event_end);
  assign capture_part = fifo_empty ? part : fifo_head;
  assign capture      = want_part && (!fifo_empty || accept);

  assign test_number    = seed_switch ? next_number : seed_number;
  assign test_last_seed = seed_switch ? next_last : seed_last;
  assign test_first     = seed_switch || index_zero;
  assign test_outer     = seed_switch || in_outer;

  // Read inner stub k in load cycle k and outer stub m in the cycle of an outer test m
  assign bank_read    = !rst && (seq_state == SEQ_LOAD || (seq_state == SEQ_TEST && test_outer));
  assign bank_address = {part_slot, bank_index};
  assign bank_link    = part_link;

  // Test count of a seed before the last, from its number and the part's layer counts
  function automatic logic [4:0] seed_test_count(input logic [5:0] number, input logic [4:0] ab,
                                                 input logic [2:0] c, input logic [4:0] outer);
    return number < 6'(ab) ? outer + 5'(c) : outer;
  endfunction

  // Count the first seed's tests once the last inner stub is counted
  assign first_update = counts_ready && counts_bank == seq_bank && seq_state == SEQ_TEST
                        && !seed_switch;
  assign first_tests  = seed_test_count(seed_number, ctx_ab[seq_bank], ctx_c[seq_bank], n_outer);

  // seed_done marks the cycle after a seed's last test, a cycle ahead to keep part_end short
  always_ff @(posedge clk) begin
    if (first_update) seed_tests <= first_tests;

    case (seq_state)
      SEQ_LOAD: begin
        load_first <= 1'b0;
        if (loads_left == 4'd1) begin
          seq_state   <= SEQ_TEST;
          bank_index  <= outer_start;
          test_index  <= '0;
          index_zero  <= 1'b1;
          in_outer    <= 1'b1;
          outer_more  <= 1'b1;
          index_end   <= last_tests_one;
          seed_done   <= 1'b0;
          l2_index    <= '0;
          seed_number <= first_seed;
          seed_first  <= 1'b1;
          seed_last   <= single_seed;
        end else begin
          loads_left <= loads_left - 4'd1;
          bank_index <= bank_index + 7'd1;
        end
      end
      SEQ_TEST: begin
        if (part_end && part_event_end) begin
          seq_state <= SEQ_IDLE;
        end else if (part_end) begin
          seq_state <= SEQ_WAIT;
        end else begin
          test_index <= seed_switch ? 5'd1 : test_index + 5'd1;
          index_zero <= 1'b0;
          in_outer   <= seed_switch || outer_more;
          outer_more <= seed_switch ? outer_three : test_index + 5'd2 < n_outer;
          index_end  <= seed_switch ? last_tests_two : test_index + 5'd2 == last_tests;
          seed_done  <= !seed_switch
                        && test_index + 5'd1 == (first_update ? first_tests : seed_tests);
          l2_index   <= test_outer ? 2'd0 : l2_index + 2'd1;
          bank_index <= seed_switch || outer_more ? bank_index - 7'd1 : outer_start;
        end
        if (seed_switch) begin
          seed_number <= next_number;
          seed_first  <= 1'b0;
          seed_last   <= next_last;
          seed_tests  <= seed_test_count(next_number, ctx_ab[seq_bank], ctx_c[seq_bank], n_outer);
        end
      end
      default: ;
    endcase

    if (capture) begin
      seq_state      <= SEQ_LOAD;
      seq_bank       <= !seq_bank;
      loads_left     <= capture_part.n_inner;
      load_first     <= 1'b1;
      bank_index     <= capture_part.base_inner;
      part_slot      <= capture_part.slot_tag;
      part_link      <= capture_part.link;
      part_tag       <= {capture_part.slot_tag, capture_part.order, capture_part.link,
                         capture_part.index, capture_part.truncated, capture_part.capped,
                         capture_part.last_part};
      part_event_end <= capture_part.event_end;
      outer_start    <= ~capture_part.outer_base;
      n_outer        <= capture_part.n_outer;
      outer_three    <= capture_part.n_outer > 5'd2;
      first_seed     <= capture_part.first_seed;
      last_seed      <= capture_part.first_seed + capture_part.num_seeds - 6'd1;
      single_seed    <= capture_part.num_seeds == 6'd1;
      last_tests     <= capture_part.last_tests;
      last_tests_one <= capture_part.last_tests == 5'd1;
      last_tests_two <= capture_part.last_tests == 5'd2;
      seed_tests     <= '1;
    end

    if (rst) begin
      seq_state <= SEQ_IDLE;
      seq_bank  <= 1'b0;
    end
  end

  // Walk the passing seeds by clearing the lowest mask bit
  // The range starts on its lowest mask bit, which is dropped in the cycle after the capture. A seed
  // switch drops the next bit, and the following number and its last flag settle within two cycles.
  always_ff @(posedge clk) begin
    walk_drop_first <= capture;
    next_number     <= lowest_number(walk_pending);
    next_last       <= next_number == last_seed;
    if (capture)                            walk_pending <= capture_part.seed_mask;
    else if (walk_drop_first || seed_switch) walk_pending <= walk_pending & (walk_pending - 48'd1);
    if (rst) walk_drop_first <= 1'b0;
  end

  // Stub banks
  gstub_t [3:0] bank_q;

  scan_stub_banks u_banks (
    .clk   (clk),
    .we    (mem_we & {4{!rst}}),
    .waddr (mem_addr),
    .wdata (mem_data),
    .re    (bank_read),
    .raddr (bank_address),
    .q     (bank_q)
  );

  // Select the part's link one cycle after the read, and keep the index that was read
  logic       read_load, read_bank, read_first, read_last;
  logic [1:0] read_link;
  logic [6:0] read_index;
  logic       stub_load, stub_bank, stub_first, stub_last;
  test_stub_t stub;
  // The bend is stored with the stub but never used by the engine
  /* verilator lint_off UNUSEDSIGNAL */
  gstub_t     read_stub;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_stub = bank_q[read_link];

  always_ff @(posedge clk) begin
    read_load  <= bank_read && seq_state == SEQ_LOAD;
    read_bank  <= seq_bank;
    read_first <= load_first;
    read_last  <= loads_left == 4'd1;
    read_link  <= bank_link;
    read_index <= bank_index;
    stub_load  <= read_load;
    stub_bank  <= read_bank;
    stub_first <= read_first;
    stub_last  <= read_last;
    stub       <= {read_stub.layer, read_stub.mtype, read_stub.r, read_stub.phi, read_stub.z,
                   read_index};
    if (rst) begin
      read_load <= 1'b0;
      stub_load <= 1'b0;
    end
  end

  // Sort each inner stub into the seed stores and count it, from zero on the part's first stub
  // The seed counts ab and ab + bc are kept as running sums, so a seed is located in one cycle.
  logic [2:0] stub_layer;
  logic [2:0] count_a, count_b, count_c;
  logic [4:0] count_ab;
  logic [5:0] count_abc;
  logic       seed_low_we, seed_high_we, l2_we;
  logic [3:0] seed_low_waddr, seed_high_waddr;
  logic [2:0] l2_waddr;

  always_comb begin
    stub_layer = stub.layer;
    count_a    = stub_first ? 3'd0 : ctx_a[stub_bank];
    count_b    = stub_first ? 3'd0 : ctx_b[stub_bank];
    count_c    = stub_first ? 3'd0 : ctx_c[stub_bank];
    count_ab   = stub_first ? 5'd0 : ctx_ab[stub_bank];
    count_abc  = stub_first ? 6'd0 : ctx_abc[stub_bank];

    seed_low_we     = stub_load && stub_layer <= 3'd1;
    seed_low_waddr  = {stub_bank, stub_layer[0], stub_layer[0] ? count_b[1:0] : count_a[1:0]};
    seed_high_we    = stub_load && (stub_layer == 3'd1 || stub_layer == 3'd2);
    seed_high_waddr = {stub_bank, stub_layer[1], stub_layer[1] ? count_c[1:0] : count_b[1:0]};
    l2_we           = stub_load && stub_layer == 3'd2;
    l2_waddr        = {stub_bank, count_c[1:0]};
  end

  always_ff @(posedge clk) begin
    if (stub_load) begin
      ctx_a[stub_bank]   <= count_a + 3'(stub_layer == 3'd0);
      ctx_b[stub_bank]   <= count_b + 3'(stub_layer == 3'd1);
      ctx_c[stub_bank]   <= count_c + 3'(stub_layer == 3'd2);
      case (stub_layer)
        3'd0: begin
          ctx_ab[stub_bank]  <= count_ab + 5'(count_b);
          ctx_abc[stub_bank] <= count_abc + 6'(count_b);
        end
        3'd1: begin
          ctx_ab[stub_bank]  <= count_ab + 5'(count_a);
          ctx_abc[stub_bank] <= count_abc + 6'(count_a) + 6'(count_c);
        end
        3'd2: begin
          ctx_ab[stub_bank]  <= count_ab;
          ctx_abc[stub_bank] <= count_abc + 6'(count_b);
        end
        default: begin
          ctx_ab[stub_bank]  <= count_ab;
          ctx_abc[stub_bank] <= count_abc;
        end
      endcase
    end
    counts_ready <= stub_load && stub_last;
    counts_bank  <= stub_bank;
    if (rst) counts_ready <= 1'b0;
  end

  // Layer 2 store for the tests of type 01 seeds, address {bank, index}
  logic [$bits(test_stub_t)-1:0] l2_mem [8];

  always_ff @(posedge clk)
    if (l2_we) l2_mem[l2_waddr] <= stub;

  // Split a seed position into outer and inner loop indices for an inner loop of 1 to 4 stubs
  function automatic logic [3:0] split_seed(input logic [3:0] position, input logic [2:0] inner);
    logic [3:0] split;
    case (inner)
      3'd1: split = {position[1:0], 2'd0};
      3'd2: split = {position[2:1], 1'b0, position[0]};
      3'd3:
        if (position >= 4'd9)      split = {2'd3, 2'(position - 4'd9)};
        else if (position >= 4'd6) split = {2'd2, 2'(position - 4'd6)};
        else if (position >= 4'd3) split = {2'd1, 2'(position - 4'd3)};
        else                       split = {2'd0, position[1:0]};
      default: split = position;
    endcase
    return split;
  endfunction

  // Map a seed number to its type and loop indices, {type, outer, inner}
  function automatic logic [5:0] locate_seed(input logic [5:0] number, input logic [4:0] ab,
                                             input logic [5:0] abc, input logic [2:0] b,
                                             input logic [2:0] c);
    logic [1:0] seed_type;
    logic [3:0] position;
    if (number < 6'(ab)) begin
      seed_type = SEED_01;
      position  = number[3:0];
    end else if (number < abc) begin
      seed_type = SEED_12;
      position  = 4'(number - 6'(ab));
    end else begin
      seed_type = SEED_02;
      position  = 4'(number - abc);
    end
    return {seed_type, split_seed(position, seed_type == SEED_01 ? b : c)};
  endfunction

  // Carry each test from its bank read to stage 1
  // The end of a seed is known only in the following cycle, so the last-test flag joins one stage later.
  logic             d0_valid, d0_bank, d0_first_test, d0_first_seed, d0_last_seed, d0_part_end;
  logic             d0_outer;
  logic [1:0]       d0_l2;
  logic [5:0]       d0_number;
  logic [TAG_W-1:0] d0_tag;
  logic             d1_valid, d1_bank, d1_first_test, d1_last_test, d1_first_seed, d1_last_seed;
  logic             d1_outer;
  logic [1:0]       d1_l2;
  logic [5:0]       d1_number;
  logic [TAG_W-1:0] d1_tag;
  logic             d2_valid, d2_bank, d2_first_test, d2_last_test, d2_first_seed, d2_last_seed;
  logic [5:0]       d2_located;
  logic [TAG_W-1:0] d2_tag;
  test_stub_t       d2_tested;

  always_ff @(posedge clk) begin
    d0_valid      <= seq_state == SEQ_TEST;
    d0_bank       <= seq_bank;
    d0_number     <= test_number;
    d0_first_test <= test_first;
    d0_first_seed <= seed_first && !seed_switch;
    d0_last_seed  <= test_last_seed;
    d0_part_end   <= part_end;
    d0_outer      <= test_outer;
    d0_l2         <= l2_index;
    d0_tag        <= part_tag;

    d1_valid      <= d0_valid;
    d1_bank       <= d0_bank;
    d1_number     <= d0_number;
    d1_first_test <= d0_first_test;
    d1_last_test  <= d0_part_end || seed_switch;
    d1_first_seed <= d0_first_seed;
    d1_last_seed  <= d0_last_seed;
    d1_outer      <= d0_outer;
    d1_l2         <= d0_l2;
    d1_tag        <= d0_tag;

    // locate the seed, select the tested stub
    d2_valid      <= d1_valid;
    d2_bank       <= d1_bank;
    d2_located    <= locate_seed(d1_number, ctx_ab[d1_bank], ctx_abc[d1_bank], ctx_b[d1_bank],
                                 ctx_c[d1_bank]);
    d2_first_test <= d1_first_test;
    d2_last_test  <= d1_last_test;
    d2_first_seed <= d1_first_seed;
    d2_last_seed  <= d1_last_seed;
    d2_tag        <= d1_tag;
    d2_tested     <= d1_outer ? stub : test_stub_t'(l2_mem[{d1_bank, d1_l2}]);

    if (rst) begin
      d0_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end
  end

  // Test pipeline
  logic [3:0]       seed_low_raddr, seed_high_raddr;
  logic [1:0]       d2_type;
  logic             pipe_valid;
  logic [TAG_W-1:0] result_tag;
  logic [1:0]       result_cls;
  logic [5:0]       result_mask;
  logic [5:0][6:0]  result_index;

  assign d2_type         = d2_located[5:4];
  assign seed_low_raddr  = {d2_bank, d2_type == SEED_12, d2_located[3:2]};
  assign seed_high_raddr = {d2_bank, d2_type != SEED_01, d2_located[1:0]};

  scan_datapath #(.TAG_W(TAG_W)) u_datapath (
    .clk              (clk),
    .rst              (rst),
    .load_r           (stub.r),
    .load_phi         (stub.phi),
    .load_z           (stub.z),
    .load_index       (stub.index),
    .seed_low_we      (seed_low_we),
    .seed_low_waddr   (seed_low_waddr),
    .seed_high_we     (seed_high_we),
    .seed_high_waddr  (seed_high_waddr),
    .win_wr           (win_wr),
    .issue_valid      (d2_valid),
    .issue_seed_low   (seed_low_raddr),
    .issue_seed_high  (seed_high_raddr),
    .issue_layer      (d2_tested.layer),
    .issue_mtype      (d2_tested.mtype),
    .issue_r          (d2_tested.r),
    .issue_phi        (d2_tested.phi),
    .issue_z          (d2_tested.z),
    .issue_index      (d2_tested.index),
    .issue_type       (d2_type),
    .issue_first_test (d2_first_test),
    .issue_last_test  (d2_last_test),
    .issue_first_seed (d2_first_seed),
    .issue_last_seed  (d2_last_seed),
    .issue_tag        (d2_tag),
    .result_valid     (pipe_valid),
    .result_cls       (result_cls),
    .result_mask      (result_mask),
    .result_index     (result_index),
    .result_tag       (result_tag)
  );

  // Delay the valid by one cycle. The next part's first seed rewrites the stored candidate one cycle
  // after this valid at the earliest, because every part has at least two load cycles.
  always_ff @(posedge clk) begin
    result_valid <= pipe_valid;
    if (rst) result_valid <= 1'b0;
  end

  always_comb begin
    result.slot_tag   = result_tag[16:15];
    result.order      = result_tag[14:9];
    result.sector     = result_tag[8:7];
    result.index      = result_tag[6:3];
    result.cls        = result_cls;
    result.truncated  = result_tag[2];
    result.capped     = result_tag[1];
    result.mask       = result_mask;
    result.stub_index = result_index;
    result_last       = result_tag[0];
  end

`ifndef SYNTHESIS
  // Flag parts that break the dispatcher contract
  logic [47:0] check_mask;
  logic [5:0]  check_first, check_last;

  assign check_mask  = capture_part.seed_mask;
  assign check_first = capture_part.first_seed;
  assign check_last  = capture_part.first_seed + capture_part.num_seeds - 6'd1;

  always @(posedge clk)
    if (!rst) begin
      if (capture && (capture_part.n_inner < 4'd2 || capture_part.n_outer < 5'd2
                      || capture_part.num_seeds == 6'd0 || capture_part.last_tests == 5'd0
                      || !check_mask[check_first] || !check_mask[check_last]
                      || (check_mask & ((48'd1 << check_first) - 48'd1)) != 48'd0))
        $error("scan_engine: part of candidate %0d has %0d inner and %0d outer stubs, seeds %0d to %0d of mask %h, %0d last tests",
               capture_part.order, capture_part.n_inner, capture_part.n_outer, check_first,
               check_last, check_mask, capture_part.last_tests);
      if (seq_state == SEQ_WAIT)
        $error("scan_engine: part not accepted by the cycle before its charged cycles");
      if (start && seq_state != SEQ_IDLE)
        $error("scan_engine: start while the previous event is still issuing");
      if (seq_state == SEQ_TEST && !seed_last && seed_tests < 5'd3)
        $error("scan_engine: seed %0d before the last of its part has %0d tests", seed_number,
               seed_tests);
    end
`endif

endmodule
