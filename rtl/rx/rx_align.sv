// Lane alignment and frame search

module rx_align (
  input  logic            rx_clk,
  input  logic            rx_rst,
  input  logic [5:0][3:0] lane_bits,

  output logic            word_valid,
  output logic [7:0]      word_index,   // 0 to 143, 0 is the header
  output logic [23:0]     word
);

  localparam int OFFSETS  = 12;
  localparam int OBSERVED = 4;

  typedef enum logic [1:0] {HUNT, VERIFY, ALIGNED} state_t;

  logic [5:0][OFFSETS-1:0] match;
  logic [5:0][OFFSETS-1:0] candidates, next_candidates;
  logic [5:0][3:0]         offset, found_offset;
  logic [5:0]              lane_found, lane_lost;
  logic [23:0]             selected;

  for (genvar l = 0; l < 6; l++) begin : g_lane
    // Keep four words of the lane, newest bits at the bottom
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] history;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge rx_clk) history <= {history[11:0], lane_bits[l]};

    // Look for the comma nibble and, two words later, the header sync bits,
    // at the four bit phases. The same test one and two cycles ago covers
    // the offsets that are one and two words older.
    logic [3:0] phase_match, phase_match_1, phase_match_2;

    for (genvar p = 0; p < 4; p++) begin : g_phase
      assign phase_match[p] = history[p+8 +: 4] == 4'b1100 && history[p+2 +: 2] == 2'b10;
    end

    always_ff @(posedge rx_clk) begin
      phase_match_1 <= phase_match;
      phase_match_2 <= phase_match_1;
    end

    assign match[l] = {phase_match_2, phase_match_1, phase_match};

    // Keep the offsets that repeat one slot later
    assign next_candidates[l] = candidates[l] & match[l];
    assign lane_found[l]      = match[l] != '0;
    assign lane_lost[l]       = candidates[l] == '0;

    // Encode a one-hot offset. Two offsets left after four observations are
    // rare enough that the wrong offset they give is left to the CRC check.
    assign found_offset[l][3] = |candidates[l][11:8];
    assign found_offset[l][2] = |candidates[l][7:4];
    assign found_offset[l][1] = |(candidates[l] & 12'b1100_1100_1100);
    assign found_offset[l][0] = |(candidates[l] & 12'b1010_1010_1010);

    // Select the nibble at the lane phase, then delay it by whole words
    logic [3:0] nibble, nibble_1, nibble_2;

    always_comb begin
      case (offset[l][1:0])
        2'd0:    nibble = history[3:0];
        2'd1:    nibble = history[4:1];
        2'd2:    nibble = history[5:2];
        default: nibble = history[6:3];
      endcase
    end

    always_ff @(posedge rx_clk) begin
      nibble_1 <= nibble;
      nibble_2 <= nibble_1;
    end

    always_comb begin
      case (offset[l][3:2])
        2'd0:    selected[4*l +: 4] = nibble;
        2'd1:    selected[4*l +: 4] = nibble_1;
        default: selected[4*l +: 4] = nibble_2;
      endcase
    end
  end

  logic all_lanes, any_lost;
  assign all_lanes = &lane_found;
  assign any_lost  = |lane_lost;

  // Search, then hold the alignment until the next reset. The search
  // results are registered before they steer the state, so every decision
  // comes one cycle after its observation.
  state_t     state;
  logic [7:0] slot_pos;
  logic [2:0] observed;
  logic       all_lanes_q;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      candidates  <= '0;
      offset      <= '0;
      all_lanes_q <= 1'b0;
    end else begin
      all_lanes_q <= all_lanes;
      if (state == HUNT && !all_lanes_q)          candidates <= match;
      if (state == VERIFY && slot_pos == 8'd0)    candidates <= next_candidates;
      if (state == VERIFY && slot_pos == 8'd1)    offset     <= found_offset;
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      state    <= HUNT;
      slot_pos <= '0;
      observed <= '0;
    end else begin
      slot_pos <= (slot_pos == 8'd143) ? 8'd0 : slot_pos + 8'd1;

      case (state)
        HUNT: if (all_lanes_q) begin
          state    <= VERIFY;
          slot_pos <= 8'd2;
          observed <= 3'd1;
        end

        VERIFY: begin
          if (slot_pos == 8'd0) observed <= observed + 3'd1;
          if (slot_pos == 8'd1) begin
            if (any_lost)                        state <= HUNT;
            else if (observed == 3'(OBSERVED))   state <= ALIGNED;
          end
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else begin
      word_valid <= state == ALIGNED;
      word_index <= slot_pos;
    end
  end

  always_ff @(posedge rx_clk) word <= selected;

endmodule
