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

  // Pick the trailer before the largest circular gap
  logic [3:0] usable;
  logic [7:0] gap [4];
  logic [1:0] pick;
  logic       pick_ok;

  assign usable = cmd_locked_q & trailer_seen;

  // Measure from trailer a forward to trailer b. Equal positions are ordered
  // by link number.
  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b,
                                          input int ia, input int ib);
    if (a == b)     return (ib > ia) ? 8'd0 : 8'd144;
    else if (b > a) return b - a;
    else            return b + 8'd144 - a;
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gap[i] = 8'd144;
      for (int j = 0; j < 4; j++) begin
        if (j != i && usable[j] && distance(trailer_pos[i], trailer_pos[j], i, j) < gap[i])
          gap[i] = distance(trailer_pos[i], trailer_pos[j], i, j);
      end
    end
  end

  always_comb begin
    pick    = 2'd0;
    pick_ok = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (usable[i] && (!pick_ok || gap[i] > gap[pick])) begin
        pick    = 2'(i);
        pick_ok = 1'b1;
      end
    end
  end

  // Count the timer, apply shifts and aligns
  logic [3:0] quiet;
  logic [8:0] shifted;

  assign shifted = 9'(slot_pos) + 9'd1 + 9'(cmd_shift);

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
        slot_pos   <= (shifted >= 9'(TX_SLOT)) ? 8'(shifted - 9'(TX_SLOT)) : 8'(shifted);
        slot_event <= slot_event + cmd_event_add + 8'(shifted >= 9'(TX_SLOT));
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
            if (pick_ok) begin
              align_link <= pick;
              wait_count <= '0;
              state      <= WAIT;
            end else begin
              align_failed <= 1'b1;
              state        <= IDLE;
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

  // Record each trailer's position and event number
  logic [3:0][7:0] age;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      trailer_pos  <= '0;
      trailer_num  <= '0;
      trailer_seen <= '0;
      age          <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (trailer_seen_now[k]) begin
          // The event bus changed with the toggle and has been stable for
          // the two synchronizer cycles, so it is sampled directly.
          trailer_pos[k]  <= (align_hit && align_link == 2'(k)) ? 8'(TRAILER_LAG) : slot_pos;
          trailer_num[k]  <= trailer_event[k];
          trailer_seen[k] <= 1'b1;
          age[k]          <= '0;
        end else if (age[k] != 8'(SEEN_AGE)) begin
          age[k] <= age[k] + 1'b1;
        end else begin
          trailer_seen[k] <= 1'b0;
        end
      end
    end
  end

endmodule
