// Transmit slot timer

module slot_timer
  import ff_pkg::*;
#(
  parameter int TRAILER_LAG = 12,     // position at which a trailer ending at E is seen
  parameter int QUIET       = 8       // cycles without a marker after a phase change
) (
  input  logic            clk,
  input  logic            rst,

  // trailer markers, receive domains
  input  logic [3:0]      trailer_toggle,
  input  logic [3:0][7:0] trailer_event,

  // commands, already in this domain
  input  logic            cmd_valid,
  input  logic            cmd_align,        // 1 align, 0 shift
  input  logic [7:0]      cmd_shift,        // extra cycles to advance, 0..143
  input  logic [7:0]      cmd_event_add,
  input  logic [3:0]      cmd_locked,       // links that the align may use

  output logic [7:0]      slot_pos,         // 0..143
  output logic [7:0]      slot_event,

  // slot marker toward the processing copy
  output logic            marker_toggle,
  output logic [7:0]      marker_event,
  output logic            epoch,            // flips on every phase change

  // status
  output logic [3:0][7:0] trailer_pos,
  output logic [3:0][7:0] trailer_num,
  output logic [3:0]      trailer_seen,
  output logic            align_busy,
  output logic            align_done,
  output logic            align_failed,
  output logic [1:0]      align_link,
  output logic [3:0]      cmd_count
);

  localparam int SEEN_AGE = TX_SLOT + 16;
  localparam int TIMEOUT  = 2 * TX_SLOT + 16;

  // Synchronize the trailer toggles
  logic [3:0] toggle_sync, toggle_last, trailer_seen_now;
  logic [2:0] settle;

  sync_level #(.WIDTH(4)) trailer_sync (
    .clk(clk), .rst(rst), .d(trailer_toggle), .q(toggle_sync)
  );

  // Ignore the first cycles after reset, when the synchronizer output can
  // still move from its reset value to the toggle's real state.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle      <= '0;
      toggle_last <= '0;
    end else begin
      if (settle != 3'd7) settle <= settle + 1'b1;
      toggle_last <= toggle_sync;
    end
  end

  assign trailer_seen_now = (settle == 3'd7) ? (toggle_sync ^ toggle_last) : 4'b0;

  // Align sequence
  typedef enum logic [1:0] {IDLE, PICK, WAIT} align_state_t;
  align_state_t state;
  logic [3:0]   cmd_locked_q;
  logic [8:0]   wait_count;
  logic         align_hit;

  assign align_busy = (state != IDLE);
  assign align_hit  = (state == WAIT) && !cmd_valid && trailer_seen_now[align_link];

  // Search for the trailer before the largest circular gap, one pair per cycle
  // The first cycle of the pick copies the positions into a ring that turns
  // every cycle, so the choice is the one that the positions of that cycle
  // give. Trailer i takes five cycles: it is held from the ring's head, the
  // three others pass the head, and the fifth cycle brings trailer i + 1 up.
  logic            search_on;
  logic [1:0]      search_link;
  logic [2:0]      search_step;
  logic [3:0][7:0] ring_pos;
  logic [3:0]      ring_usable;
  logic [7:0]      from_pos;
  logic            from_usable;
  logic [8:0]      forward;
  logic [7:0]      distance;

  // Distance from trailer i forward to the trailer at the head
  logic [7:0]      distance_q;
  logic            distance_used_q, distance_first_q, distance_last_q, from_usable_q;
  logic [1:0]      from_link_q;

  // Gap of trailer i and the largest gap so far
  logic [7:0]      gap, gap_start, gap_next;
  logic [7:0]      best;
  logic [1:0]      pick;
  logic            pick_ok;
  logic            above, above_next;
  logic            pick_better;
  logic            search_end;

  always_comb begin
    forward = {1'b0, ring_pos[0]} - {1'b0, from_pos};
    // Equal positions are ordered by link number
    if (forward == '0)
      distance = (3'(search_link) + search_step <= 3'd3) ? 8'd0 : 8'd144;
    else if (forward[8])
      distance = forward[7:0] + 8'd144;
    else
      distance = forward[7:0];
  end

  always_comb begin
    gap_start   = distance_first_q ? 8'd144 : gap;
    gap_next    = (distance_used_q && distance_q < gap_start) ? distance_q : gap_start;
    // Compare each distance with the best gap as it comes, not the minimum at
    // the end, to keep the two compares off one path. The best gap holds from
    // the first distance of a trailer to its last.
    above_next  = (distance_first_q ? best < 8'd144 : above) &&
                  (!distance_used_q || distance_q > best);
    pick_better = distance_last_q && from_usable_q && (!pick_ok || above_next);
    search_end  = search_on && search_link == 2'd3 && search_step == 3'd4;
  end

  // Count the timer, apply shifts and aligns
  logic [3:0] quiet;
  logic [8:0] shifted;
  logic       shift_wraps;

  assign shifted = 9'(slot_pos) + 9'd1 + 9'(cmd_shift);

  // Test the wrap past 143 (144 is 128 + 16) on the bits of the sum. Written
  // as a compare, it shares a carry chain with the subtraction and delays the
  // event adder.
  assign shift_wraps = shifted[8] || (shifted[7] && shifted[6:4] != 3'd0);

  if (TX_SLOT != 144) begin : g_slot_check
    $error("slot_timer: the wrap test assumes a slot of 144 cycles");
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_pos      <= '0;
      slot_event    <= '0;
      marker_toggle <= 1'b0;
      marker_event  <= '0;
      epoch         <= 1'b0;
      quiet         <= '0;
      state         <= IDLE;
      cmd_locked_q  <= '0;
      wait_count    <= '0;
      align_done    <= 1'b0;
      align_failed  <= 1'b0;
      align_link    <= '0;
      cmd_count     <= '0;
    end else begin
      if (quiet != 0) quiet <= quiet - 1'b1;

      if (slot_pos == 8'(TX_SLOT - 1)) begin
        slot_pos   <= '0;
        slot_event <= slot_event + 1'b1;
        if (quiet == 0) begin
          marker_toggle <= ~marker_toggle;
          marker_event  <= slot_event + 1'b1;
        end
      end else begin
        slot_pos <= slot_pos + 1'b1;
      end

      // Advance by the shift as if counting
      if (cmd_valid && !cmd_align) begin
        // Add 112 in place of subtracting 144, which gives the same 8 bits
        // and 12 fewer LUT positions out of yosys.
        slot_pos   <= shift_wraps ? 8'(shifted) + 8'd112 : 8'(shifted);
        slot_event <= slot_event + cmd_event_add + 8'(shift_wraps);
        epoch      <= ~epoch;
        quiet      <= 4'(QUIET);
      end

      // The chosen trailer is seen at TRAILER_LAG from now on
      if (align_hit) begin
        slot_pos   <= 8'(TRAILER_LAG + 1);
        slot_event <= trailer_event[align_link];
        epoch      <= ~epoch;
        quiet      <= 4'(QUIET);
      end

      if (cmd_valid) begin
        cmd_count    <= cmd_count + 1'b1;
        cmd_locked_q <= cmd_locked;
        align_done   <= 1'b0;
        align_failed <= 1'b0;
        if (cmd_align) state <= PICK;
        else           state <= IDLE;
      end else begin
        case (state)
          PICK: begin
            if (search_end) begin
              if (pick_ok || pick_better) begin
                align_link <= pick_better ? from_link_q : pick;
                wait_count <= '0;
                state      <= WAIT;
              end else begin
                align_failed <= 1'b1;
                state        <= IDLE;
              end
            end
          end
          WAIT: begin
            wait_count <= wait_count + 1'b1;
            if (align_hit) begin
              align_done <= 1'b1;
              state      <= IDLE;
            end else if (wait_count == 9'(TIMEOUT)) begin
              align_failed <= 1'b1;
              state        <= IDLE;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Step the search
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      search_on       <= 1'b0;
      search_link     <= '0;
      search_step     <= '0;
      distance_used_q <= 1'b0;
      distance_last_q <= 1'b0;
      pick_ok         <= 1'b0;
    end else if (cmd_valid || state != PICK) begin
      search_on       <= 1'b0;
      search_link     <= '0;
      search_step     <= '0;
      distance_used_q <= 1'b0;
      distance_last_q <= 1'b0;
      pick_ok         <= 1'b0;
    end else begin
      search_on <= 1'b1;
      if (search_on) begin
        search_step <= (search_step == 3'd4) ? 3'd0 : search_step + 3'd1;
        if (search_step == 3'd4) search_link <= search_link + 2'd1;
      end
      distance_used_q <= search_on && search_step != 3'd0 && search_step != 3'd4 && ring_usable[0];
      distance_last_q <= search_on && search_step == 3'd3;
      if (pick_better) pick_ok <= 1'b1;
    end
  end

  // Take every locked link at its last good trailer, whatever its age. A
  // locked link's trailer comes back to the same position every slot, and one
  // bad frame must not hide it from the align.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      ring_pos[k]    <= search_on ? ring_pos[(k + 1) % 4] : trailer_pos[k];
      ring_usable[k] <= search_on ? ring_usable[(k + 1) % 4] : cmd_locked_q[k];
    end
    if (search_step == 3'd0) begin
      from_pos    <= ring_pos[0];
      from_usable <= ring_usable[0];
    end

    distance_q       <= distance;
    distance_first_q <= search_step == 3'd1;
    from_usable_q    <= from_usable;
    from_link_q      <= search_link;

    gap   <= gap_next;
    above <= above_next;
    if (pick_better) begin
      best <= gap_next;
      pick <= from_link_q;
    end
  end

  // Record each trailer's position and event number
  // Every link stamps its trailer with a free-running count SEEN_AGE + 1
  // ahead, and its seen flag drops when the count reaches the stamp. A stamp
  // that is reached again after the count wraps finds the flag already low.
  logic [7:0]      age_count, age_ahead;
  logic [3:0][7:0] age_stamp;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trailer_pos  <= '0;
      trailer_num  <= '0;
      trailer_seen <= '0;
      age_count    <= '0;
      age_ahead    <= 8'(SEEN_AGE + 1);
      age_stamp    <= '0;
    end else begin
      age_count <= age_count + 1'b1;
      age_ahead <= age_ahead + 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (trailer_seen_now[k]) begin
          // The event bus changed with the toggle and has been stable for
          // the two synchronizer cycles, so it is sampled directly.
          trailer_pos[k]  <= (align_hit && align_link == 2'(k)) ? 8'(TRAILER_LAG) : slot_pos;
          trailer_num[k]  <= trailer_event[k];
          trailer_seen[k] <= 1'b1;
          age_stamp[k]    <= age_ahead;
        end else if (age_count == age_stamp[k]) begin
          trailer_seen[k] <= 1'b0;
        end
      end
    end
  end

endmodule
