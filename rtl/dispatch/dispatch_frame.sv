// Frame storage and caps of one link

module dispatch_frame
  import ff_pkg::*;
  import dispatch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  conv_item_t  in_item,

  input  logic [6:0]  slot_pos,
  input  logic [7:0]  slot_event,
  input  logic        slot_run,

  // slot tags whose buffers are in use by a closed event
  input  logic [3:0]  tag_busy,

  input  logic [15:0] z0_max,

  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output gstub_t      mem_data,

  output logic        dir_we,
  output logic [5:0]  dir_waddr,
  output dir_t        dir_wdata,
  output logic [47:0] dir_wmask,

  // frame status per slot tag
  output logic [3:0][7:0] st_event,
  output logic [3:0][3:0] st_ncand,
  output logic [3:0][3:0] st_nwork,    // candidates with five or more layers
  output logic [3:0][3:0] st_nseed,    // candidates with a passing seed, once written
  output logic [3:0]      st_busy,     // candidates still in the seed filter
  output logic [3:0]      st_done,
  output logic [3:0]      st_ok,
  output logic [3:0]      st_capped,
  output logic [3:0][6:0] st_dropped,  // stubs dropped by the caps
  output logic [3:0][3:0] st_ncapped,  // candidates with a dropped stub

  output logic        wrong_pulse
);

  logic       active;
  logic       discard;            // the frame's slot tag is in use, so nothing is stored
  logic [1:0] tag;
  logic [7:0] event_num;
  logic       in_cand;
  logic [3:0] count;              // candidates finished
  logic [3:0] nwork;
  logic [6:0] total;              // kept stubs of the frame
  logic [6:0] inner_total;        // inner stubs fill the buffer upward from 0
  logic [6:0] outer_total;        // outer stubs fill it downward from 127
  logic       overflow;

  logic [2:0] cnt_a, cnt_b, cnt_c;
  logic [4:0] cnt_n;
  logic [2:0] outer_mask;
  logic       capped;
  logic [6:0] dropped;            // stubs of the frame dropped by the caps
  logic [3:0] ncapped;

  item_kind_t kind;
  gstub_t     stub;
  logic       is_header, is_cand, is_stub, is_end;

  assign kind      = in_item.kind;
  assign stub      = gstub_t'(in_item.payload);
  assign is_header = in_valid && kind == ITEM_HEADER;
  assign is_cand   = in_valid && kind == ITEM_CAND && active;
  assign is_stub   = in_valid && kind == ITEM_STUB && active && in_cand;
  assign is_end    = in_valid && kind == ITEM_END && active;

  // Apply the caps in link order
  logic inner, legal, keep;

  always_comb begin
    inner = stub.layer < 3'd3;
    legal = stub.layer <= 3'd5;
    keep  = legal && cnt_n < 5'(MAX_CAND_STUBS) && total != 7'd127;
    if (inner) begin
      case (stub.layer[1:0])
        2'd0:    keep = keep && cnt_a < 3'(MAX_INNER_STUBS);
        2'd1:    keep = keep && cnt_b < 3'(MAX_INNER_STUBS);
        default: keep = keep && cnt_c < 3'(MAX_INNER_STUBS);
      endcase
    end
  end

  // Describe the finished candidate
  fmeta_t     meta;
  logic [2:0] layers;

  always_comb begin
    layers      = 3'(cnt_a != 3'd0) + 3'(cnt_b != 3'd0) + 3'(cnt_c != 3'd0)
                  + 3'(outer_mask[0]) + 3'(outer_mask[1]) + 3'(outer_mask[2]);
    meta.addr   = {tag, count};
    meta.a      = cnt_a;
    meta.b      = cnt_b;
    meta.c      = cnt_c;
    meta.n      = cnt_n;
    meta.outer  = &outer_mask;
    meta.capped = capped;
    meta.work   = layers >= 3'd5;
    meta.check  = z0_max != 16'hFFFF && meta.work;
  end

  logic finish;
  assign finish = (is_cand || is_end) && in_cand;

  // End a candidate toward the filter also at a header, so that the filter clears the pairs and
  // counts of a candidate cut short before the next frame's first candidate
  logic cand_end;
  assign cand_end = finish || (is_header && in_cand);

  // A sixteenth candidate marks the frame bad, because rounds are numbered 0 to 14
  logic       filter_in;
  logic [5:0] out_addr;

  assign filter_in = finish && count != 4'd15 && !overflow && !discard;

  dispatch_filter u_filter (
    .clk         (clk),
    .rst         (rst),
    .z0_max      (z0_max),
    .in_end      (cand_end),
    .in_valid    (filter_in),
    .in_meta     (meta),
    .stub_we     (is_stub && keep && inner),
    .stub_layer  (stub.layer[1:0]),
    .stub_counts ({cnt_c, cnt_b, cnt_a}),
    .stub_r      (stub.r),
    .stub_z      (stub.z),
    .out_valid   (dir_we),
    .out_addr    (out_addr),
    .out_dir     (dir_wdata),
    .out_mask    (dir_wmask),
    .busy        (st_busy)
  );

  assign dir_waddr = out_addr;

  // Expected event number of a frame that ends now
  logic [7:0] expected;
  assign expected = (slot_pos < 7'(T_CLOSE)) ? slot_event : slot_event + 8'd1;

  // A header may open its tag only if no closed event uses the tag and no done frame waits in it
  logic [1:0] header_tag;
  logic       header_free;
  logic       held;               // a done frame waits for the next close
  logic [1:0] held_tag;

  assign header_tag  = in_item.payload[5:4];
  assign header_free = !tag_busy[header_tag] && !(held && held_tag == header_tag);

  // Directory writes still on their way at a header belong to earlier frames. They arrive
  // within three cycles, so for that long they are left out of the count of the opened tag.
  logic [1:0] settle;
  logic [1:0] settle_tag;
  logic       seed_write;

  assign seed_write = dir_we && (dir_wdata.p1 != 5'd0 || dir_wdata.p2 != 6'd0)
                      && !(settle != 2'd0 && out_addr[5:4] == settle_tag);

  always_ff @(posedge clk) begin
    mem_we       <= 1'b0;
    wrong_pulse  <= 1'b0;

    // Count the candidates with work as the filter writes them
    if (seed_write) st_nseed[out_addr[5:4]] <= st_nseed[out_addr[5:4]] + 4'd1;
    if (settle != 2'd0) settle <= settle - 2'd1;

    // Start a frame
    if (is_header) begin
      event_num <= in_item.payload[11:4];
      tag       <= header_tag;
      in_cand   <= 1'b0;
      count     <= '0;
      nwork     <= '0;
      total       <= '0;
      inner_total <= '0;
      outer_total <= '0;
      overflow    <= 1'b0;
      dropped     <= '0;
      ncapped     <= '0;
      active    <= 1'b1;
      discard   <= !header_free;
      if (header_free) begin
        st_event[header_tag]  <= in_item.payload[11:4];
        st_done[header_tag]   <= 1'b0;
        st_ok[header_tag]     <= 1'b0;
        st_capped[header_tag] <= 1'b0;
        st_nseed[header_tag]  <= '0;
        settle                <= 2'd3;
        settle_tag            <= header_tag;
      end
    end

    // Close the previous candidate
    if (finish) begin
      if (count == 4'd15) overflow <= 1'b1;
      else count <= count + 4'd1;
      if (meta.work) nwork <= nwork + 4'd1;
      if (capped) begin
        ncapped <= ncapped + 4'd1;
        if (!discard) st_capped[tag] <= 1'b1;
      end
    end

    // Open a candidate
    if (is_cand) begin
      in_cand    <= 1'b1;
      cnt_a      <= '0;
      cnt_b      <= '0;
      cnt_c      <= '0;
      cnt_n      <= '0;
      outer_mask <= '0;
      capped     <= 1'b0;
    end

    // Store or drop a stub
    if (is_stub) begin
      if (keep) begin
        mem_we   <= !discard;
        mem_addr <= {tag, inner ? inner_total : 7'd127 - outer_total};
        mem_data <= stub;
        total    <= total + 7'd1;
        if (inner) inner_total <= inner_total + 7'd1;
        else outer_total <= outer_total + 7'd1;
        cnt_n    <= cnt_n + 5'd1;
        case (stub.layer)
          3'd0:    cnt_a <= cnt_a + 3'd1;
          3'd1:    cnt_b <= cnt_b + 3'd1;
          3'd2:    cnt_c <= cnt_c + 3'd1;
          3'd3:    outer_mask[0] <= 1'b1;
          3'd4:    outer_mask[1] <= 1'b1;
          default: outer_mask[2] <= 1'b1;
        endcase
      end else if (legal) begin
        dropped <= dropped + 7'd1;
        capped  <= 1'b1;
      end
    end

    // Release the held tag at the close, which has taken its frame
    if (slot_pos == 7'(T_CLOSE)) held <= 1'b0;

    // End the frame
    if (is_end) begin
      active  <= 1'b0;
      in_cand <= 1'b0;
      // Keep a frame only for the close that follows its end, and only with that event's number,
      // so a frame numbered one event ahead never takes part in the later event
      if (!discard) begin
        if (event_num == expected) begin
          held     <= 1'b1;
          held_tag <= tag;
        end
        st_done[tag]  <= event_num == expected;
        st_dropped[tag] <= dropped;
        st_ncapped[tag] <= ncapped + 4'(finish && capped);
        st_ok[tag]    <= in_item.payload[2] && !overflow && !(finish && count == 4'd15);
        st_ncand[tag] <= (finish && count != 4'd15) ? count + 4'd1 : count;
        st_nwork[tag] <= nwork + 4'(finish && meta.work);
      end
      if (slot_run && event_num != expected) wrong_pulse <= 1'b1;
    end

    if (rst) begin
      active    <= 1'b0;
      in_cand   <= 1'b0;
      held      <= 1'b0;
      settle    <= '0;
      st_done   <= '0;
      st_ok     <= '0;
      st_capped <= '0;
      mem_we    <= 1'b0;
    end
  end

endmodule
