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
  // outer_seeds is not needed, because the layer counts give the seed types
  /* verilator lint_off UNUSEDSIGNAL */
  input  part_t                part,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 part_ready,

  // pulse one cycle before processing cycle T_SCAN_START
  input  logic                 start,

  // one result per part, D_ENGINE cycles after the part's last test
  output logic                 result_valid,
  output scan_res_t            result,
  output logic                 result_last
);

  // The bank is read in the charged cycle of every load and outer test, and a test reaches
  // stage 1 four cycles after its read, so D_ENGINE = READ_DEPTH + PIPE_DEPTH = 10.
  localparam int READ_DEPTH = 4;
  localparam int PIPE_DEPTH = 6;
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

  // Part fields for the first load cycle, and the fields read one cycle after the capture
  typedef struct packed {
    logic [1:0] slot_tag;
    logic [1:0] link;
    logic [6:0] base_inner;
    logic [3:0] n_inner;
  } part_load_t;

  typedef struct packed {
    logic [5:0]  order;
    logic [3:0]  index;
    logic [6:0]  outer_base;
    logic [4:0]  n_outer;
    logic [5:0]  last_seed;
    logic        single_seed;
    logic [4:0]  last_tests;
    logic [47:0] seed_mask;
    logic        last_part;
    logic        capped;
    logic        truncated;
    logic        event_end;
  } part_run_t;

  // Part FIFO
  part_load_t load_mem [FIFO_DEPTH];
  part_run_t  run_mem [FIFO_DEPTH];
  logic [3:0] fifo_wptr, fifo_rptr, run_ptr;
  logic [4:0] fifo_count;
  logic       fifo_empty;
  part_load_t port_load, capture_load;
  part_run_t  port_run, run_head;
  logic       accept, run_capture;

  // Sequencer on the charged schedule
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_WAIT,
    SEQ_LOAD,
    SEQ_TEST
  } seq_state_t;

  seq_state_t       seq_state;
  logic             want_part, capture;

  logic [TAG_W-1:0] part_tag;
  logic [1:0]       part_slot, part_link;
  logic [6:0]       outer_start;
  logic [4:0]       n_outer;
  logic             outer_three;
  logic [5:0]       last_seed;
  logic             single_seed;
  logic [4:0]       last_tests;
  logic             last_tests_one, last_tests_two;
  logic             part_event_end;

  logic [3:0]       loads_left;
  logic             load_first;
  logic [6:0]       bank_index, bank_step;
  logic             bank_read;
  logic [8:0]       bank_address;
  logic [1:0]       bank_link;

  logic [4:0]       test_index, seed_tests;
  logic             index_zero, in_outer, outer_more, index_end, seed_done;
  logic             first_update;
  logic [4:0]       first_tests;
  logic [5:0]       count_number;
  logic [1:0]       l2_index;
  logic [5:0]       seed_number;
  logic             seed_first, seed_last;
  logic             seed_switch, part_end;
  logic [5:0]       test_number;
  logic             test_first, test_outer, test_last_seed;

  // Seed walk
  logic [47:0]      walk_pending;
  logic             walk_drop_first;
  logic [5:0]       lowest_now, next_number;
  logic             next_last;

  // Layer counts of the part being loaded or run
  logic [2:0]       ctx_a, ctx_b, ctx_c;
  logic [4:0]       ctx_ab;
  logic [5:0]       ctx_abc;
  logic             counts_ready;

  // Number of the lowest set bit
  function automatic logic [5:0] lowest_number(input logic [47:0] mask);
    logic [47:0] lowest;
    logic [5:0]  position;
    lowest   = mask & (~mask + 48'd1);
    position = '0;
    for (int k = 0; k < 48; k++) if (lowest[k]) position = position | 6'(k);
    return position;
  endfunction

  // Store every accepted part, never while in reset
  // A part taken straight from the port is written too, so its remaining fields are read from the
  // FIFO in the cycle after the capture and only the load fields need a bypass.
  assign fifo_empty = fifo_count == 5'd0;
  assign part_ready = !rst && fifo_count != 5'(FIFO_DEPTH);
  assign accept     = part_valid && part_ready;

  always_comb begin
    port_load = {part.slot_tag, part.link, part.base_inner, part.n_inner};
    port_run  = {part.order, part.index, part.outer_base, part.n_outer,
                 part.first_seed + part.num_seeds - 6'd1, part.num_seeds == 6'd1, part.last_tests,
                 part.seed_mask, part.last_part, part.capped, part.truncated, part.event_end};
  end

  always_ff @(posedge clk)
    if (accept) begin
      load_mem[fifo_wptr] <= port_load;
      run_mem[fifo_wptr]  <= port_run;
    end

  assign capture_load = fifo_empty ? port_load : load_mem[fifo_rptr];
  assign run_head     = run_mem[run_ptr];

  always_ff @(posedge clk) begin
    if (accept)  fifo_wptr <= fifo_wptr + 4'd1;
    if (capture) fifo_rptr <= fifo_rptr + 4'd1;
    fifo_count  <= fifo_count + 5'(accept) - 5'(capture);
    run_ptr     <= fifo_rptr;
    run_capture <= capture;
    if (rst) begin
      fifo_wptr   <= '0;
      fifo_rptr   <= '0;
      fifo_count  <= '0;
      run_capture <= 1'b0;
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
  assign capture     = want_part && (!fifo_empty || accept);

  assign test_number    = seed_switch ? next_number : seed_number;
  assign test_last_seed = seed_switch ? next_last : seed_last;
  assign test_first     = seed_switch || index_zero;
  assign test_outer     = seed_switch || in_outer;

  // Read inner stub k in load cycle k and outer stub m in the cycle of an outer test m
  assign bank_read    = !rst && (seq_state == SEQ_LOAD || (seq_state == SEQ_TEST && test_outer));
  assign bank_address = {part_slot, bank_index};
  assign bank_link    = part_link;

  // Step the bank address up over the loads and down over the outer stubs
  scan_add_sub #(.WIDTH(7), .SUBTRACT_WHEN(1'b0)) u_bank_step (
    .a       (bank_index),
    .b       (7'd1),
    .control (seq_state == SEQ_LOAD),
    .sum     (bank_step)
  );

  // Test count of a seed before the last, from its number and the part's layer counts
  function automatic logic [4:0] seed_test_count(input logic [5:0] number, input logic [4:0] ab,
                                                 input logic [2:0] c, input logic [4:0] outer);
    return number < 6'(ab) ? outer + 5'(c) : outer;
  endfunction

  // Count the first seed's tests once the last inner stub is counted
  assign first_update = counts_ready && seq_state == SEQ_TEST && !seed_switch;
  assign count_number = seed_switch ? next_number : seed_number;
  assign first_tests  = seed_test_count(count_number, ctx_ab, ctx_c, n_outer);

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
          seed_number <= lowest_now;
          seed_first  <= 1'b1;
          seed_last   <= single_seed;
        end else begin
          loads_left <= loads_left - 4'd1;
          bank_index <= bank_step;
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
          bank_index <= seed_switch || outer_more ? bank_step : outer_start;
        end
        if (seed_switch) begin
          seed_number <= next_number;
          seed_first  <= 1'b0;
          seed_last   <= next_last;
          seed_tests  <= first_tests;
        end
      end
      default: ;
    endcase

    // The load fields are taken with the part, the others one cycle later. Every part has at least
    // two load cycles, so none of them is used before it is registered.
    if (capture) begin
      seq_state  <= SEQ_LOAD;
      loads_left <= capture_load.n_inner;
      load_first <= 1'b1;
      bank_index <= capture_load.base_inner;
      part_slot  <= capture_load.slot_tag;
      part_link  <= capture_load.link;
      seed_tests <= '1;
    end

    if (run_capture) begin
      part_tag       <= {part_slot, run_head.order, part_link, run_head.index, run_head.truncated,
                         run_head.capped, run_head.last_part};
      part_event_end <= run_head.event_end;
      outer_start    <= ~run_head.outer_base;
      n_outer        <= run_head.n_outer;
      outer_three    <= run_head.n_outer > 5'd2;
      last_seed      <= run_head.last_seed;
      single_seed    <= run_head.single_seed;
      last_tests     <= run_head.last_tests;
      last_tests_one <= run_head.last_tests == 5'd1;
      last_tests_two <= run_head.last_tests == 5'd2;
    end

    if (rst) seq_state <= SEQ_IDLE;
  end

  // Walk the passing seeds by clearing the lowest mask bit
  // The range starts on its lowest mask bit, which becomes the first seed and is dropped in the last
  // load cycle. A seed switch drops the next bit, and the following number and its last flag settle
  // within two cycles.
  assign lowest_now      = lowest_number(walk_pending);
  assign walk_drop_first = seq_state == SEQ_LOAD && loads_left == 4'd1;

  always_ff @(posedge clk) begin
    next_number <= lowest_now;
    next_last   <= next_number == last_seed;
    if (run_capture)                         walk_pending <= run_head.seed_mask;
    else if (walk_drop_first || seed_switch) walk_pending <= walk_pending & (walk_pending - 48'd1);
  end

  // Stub banks
  // The bend is stored with the stub but never used by the engine
  /* verilator lint_off UNUSEDSIGNAL */
  gstub_t read_stub;
  /* verilator lint_on UNUSEDSIGNAL */

  scan_stub_banks u_banks (
    .clk   (clk),
    .we    (mem_we & {4{!rst}}),
    .waddr (mem_addr),
    .wdata (mem_data),
    .re    (bank_read),
    .rlink (bank_link),
    .raddr (bank_address),
    .q     (read_stub)
  );

  // Register the read stub with the index that was read
  logic       read_load, read_first, read_last;
  logic [6:0] read_index;
  logic       stub_load, stub_first, stub_last;
  test_stub_t stub;

  always_ff @(posedge clk) begin
    read_load  <= bank_read && seq_state == SEQ_LOAD;
    read_first <= load_first;
    read_last  <= loads_left == 4'd1;
    read_index <= bank_index;
    stub_load  <= read_load;
    stub_first <= read_first;
    stub_last  <= read_last;
    stub       <= {read_stub.layer, read_stub.mtype, read_stub.r, read_stub.phi, read_stub.z,
                   read_index};
    if (rst) begin
      read_load <= 1'b0;
      stub_load <= 1'b0;
    end
  end

  // Count each inner stub and place it in the seed store, from zero on the part's first stub
  // The seed counts ab and ab + bc are kept as running sums, so a seed is located in one cycle.
  logic [2:0] stub_layer;
  logic [2:0] count_a, count_b, count_c;
  logic [4:0] count_ab;
  logic [5:0] count_abc;
  logic [1:0] stub_position;

  always_comb begin
    stub_layer = stub.layer;
    count_a    = stub_first ? 3'd0 : ctx_a;
    count_b    = stub_first ? 3'd0 : ctx_b;
    count_c    = stub_first ? 3'd0 : ctx_c;
    count_ab   = stub_first ? 5'd0 : ctx_ab;
    count_abc  = stub_first ? 6'd0 : ctx_abc;
    case (stub_layer)
      3'd0:    stub_position = count_a[1:0];
      3'd1:    stub_position = count_b[1:0];
      default: stub_position = count_c[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (stub_load) begin
      ctx_a <= count_a + 3'(stub_layer == 3'd0);
      ctx_b <= count_b + 3'(stub_layer == 3'd1);
      ctx_c <= count_c + 3'(stub_layer == 3'd2);
      case (stub_layer)
        3'd0: begin
          ctx_ab  <= count_ab + 5'(count_b);
          ctx_abc <= count_abc + 6'(count_b);
        end
        3'd1: begin
          ctx_ab  <= count_ab + 5'(count_a);
          ctx_abc <= count_abc + 6'(count_a) + 6'(count_c);
        end
        3'd2: begin
          ctx_ab  <= count_ab;
          ctx_abc <= count_abc + 6'(count_b);
        end
        default: begin
          ctx_ab  <= count_ab;
          ctx_abc <= count_abc;
        end
      endcase
    end
    counts_ready <= stub_load && stub_last;
    if (rst) counts_ready <= 1'b0;
  end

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

  // Carry each test from its bank read to the seed store read
  // The end of a seed is known only in the following cycle, so the last-test flag joins one stage later.
  logic             d0_valid, d0_first_test, d0_first_seed, d0_last_seed, d0_part_end;
  logic             d0_outer;
  logic [1:0]       d0_l2;
  logic [5:0]       d0_number;
  logic [TAG_W-1:0] d0_tag;
  logic             d1_valid, d1_first_test, d1_last_test, d1_first_seed, d1_last_seed;
  logic             d1_outer;
  logic [1:0]       d1_l2;
  logic [5:0]       d1_number;
  logic [TAG_W-1:0] d1_tag;
  logic             d2_valid, d2_first_test, d2_last_test, d2_first_seed, d2_last_seed;
  logic             d2_outer;
  logic [1:0]       d2_l2;
  logic [5:0]       d2_located;
  logic [TAG_W-1:0] d2_tag;
  test_stub_t       d2_stub;
  logic             store_we;
  logic [3:0]       store_waddr;

  always_ff @(posedge clk) begin
    d0_valid      <= seq_state == SEQ_TEST;
    d0_number     <= test_number;
    d0_first_test <= test_first;
    d0_first_seed <= seed_first && !seed_switch;
    d0_last_seed  <= test_last_seed;
    d0_part_end   <= part_end;
    d0_outer      <= test_outer;
    d0_l2         <= l2_index;
    d0_tag        <= part_tag;

    d1_valid      <= d0_valid;
    d1_number     <= d0_number;
    d1_first_test <= d0_first_test;
    d1_last_test  <= d0_part_end || seed_switch;
    d1_first_seed <= d0_first_seed;
    d1_last_seed  <= d0_last_seed;
    d1_outer      <= d0_outer;
    d1_l2         <= d0_l2;
    d1_tag        <= d0_tag;

    // locate the seed, keep a copy of the stub register for the test and the seed store write
    d2_valid      <= d1_valid;
    d2_located    <= locate_seed(d1_number, ctx_ab, ctx_abc, ctx_b, ctx_c);
    d2_first_test <= d1_first_test;
    d2_last_test  <= d1_last_test;
    d2_first_seed <= d1_first_seed;
    d2_last_seed  <= d1_last_seed;
    d2_tag        <= d1_tag;
    d2_outer      <= d1_outer;
    d2_l2         <= d1_l2;
    d2_stub       <= stub;
    store_we      <= stub_load;
    store_waddr   <= {stub_layer[1:0], stub_position};

    if (rst) begin
      d0_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      store_we <= 1'b0;
    end
  end

  // Test pipeline
  logic             pipe_valid;
  logic [TAG_W-1:0] result_tag;
  logic [1:0]       result_cls;
  logic [5:0]       result_mask;
  logic [5:0][6:0]  result_index;

  scan_datapath #(.TAG_W(TAG_W)) u_datapath (
    .clk              (clk),
    .rst              (rst),
    .store_we         (store_we),
    .store_waddr      (store_waddr),
    .win_wr           (win_wr),
    .stub_layer       (d2_stub.layer),
    .stub_mtype       (d2_stub.mtype),
    .stub_r           (d2_stub.r),
    .stub_phi         (d2_stub.phi),
    .stub_z           (d2_stub.z),
    .stub_index       (d2_stub.index),
    .issue_valid      (d2_valid),
    .issue_type       (d2_located[5:4]),
    .issue_seed1      (d2_located[3:2]),
    .issue_seed2      (d2_located[1:0]),
    .issue_outer      (d2_outer),
    .issue_l2         (d2_l2),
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

  always_comb begin
    result_valid      = pipe_valid;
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

  assign check_mask  = part.seed_mask;
  assign check_first = part.first_seed;
  assign check_last  = part.first_seed + part.num_seeds - 6'd1;

  always @(posedge clk)
    if (!rst) begin
      if (accept && (part.n_inner < 4'd2 || part.n_outer < 5'd2 || part.num_seeds == 6'd0
                     || part.last_tests == 5'd0 || !check_mask[check_first]
                     || !check_mask[check_last]
                     || (check_mask & ((48'd1 << check_first) - 48'd1)) != 48'd0))
        $error("scan_engine: part of candidate %0d has %0d inner and %0d outer stubs, seeds %0d to %0d of mask %h, %0d last tests",
               part.order, part.n_inner, part.n_outer, check_first, check_last, check_mask,
               part.last_tests);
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
