// Frame parser and CRC check

module rx_deframe
  import ff_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,

  input  logic        word_valid,
  input  logic [7:0]  word_index,
  input  logic [23:0] word,

  output logic        item_valid,
  output rx_item_t    item,

  // never reset, so a link reset can't fake a trailer
  output logic        trailer_toggle,
  output logic [7:0]  trailer_event
);

  // CRC-16, polynomial 0x1021, word taken from bit 23 down
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [23:0] data);
    logic [15:0] next;
    logic        feedback;
    next = crc;
    for (int b = 23; b >= 0; b--) begin
      feedback = next[15] ^ data[b];
      next     = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return next;
  endfunction

  // Header fields, two payload bits in every lane nibble
  logic        sync_ok;
  logic [11:0] header_payload;

  always_comb begin
    sync_ok = 1'b1;
    for (int l = 0; l < 6; l++) begin
      sync_ok &= word[4*l+2 +: 2] == HDR_SYNC;
      header_payload[2*l +: 2] = word[4*l +: 2];
    end
  end

  logic is_header, is_body, is_comma, is_trailer;
  assign is_header  = word_valid && word_index == 8'd0;
  assign is_body    = word_valid && word_index != 8'd0 && word_index < 8'd142;
  assign is_comma   = word_valid && word_index == 8'd142;
  assign is_trailer = word_valid && word_index == 8'd143;

  // Parse state of the frame
  logic        in_frame;
  logic        stopped;
  logic        format_error;
  logic [3:0]  cands_left;
  logic [7:0]  stubs_left;
  logic        second_word;
  logic [23:0] first_word;
  logic [7:0]  stub_total;
  logic [7:0]  event_num;
  logic [15:0] crc;

  logic cand_marker_ok;
  assign cand_marker_ok = word[23:22] == CAND_MARK && word[21:8] == '0;

  logic trailer_crc_ok, trailer_format_ok;
  assign trailer_crc_ok    = crc == word[15:0];
  assign trailer_format_ok = !format_error && word[23:16] == stub_total;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      in_frame     <= 1'b0;
      stopped      <= 1'b0;
      format_error <= 1'b0;
      cands_left   <= '0;
      stubs_left   <= '0;
      second_word  <= 1'b0;
      stub_total   <= '0;
      item_valid   <= 1'b0;
    end else begin
      item_valid <= 1'b0;

      // Start at the header
      if (is_header) begin
        in_frame     <= 1'b1;
        stopped      <= !sync_ok;
        format_error <= !sync_ok;
        cands_left   <= header_payload[3:0];
        stubs_left   <= '0;
        second_word  <= 1'b0;
        stub_total   <= '0;
        item_valid   <= 1'b1;
      end

      // Take candidates, stubs and idle words
      if (is_body && in_frame && !stopped) begin
        if (stubs_left != '0) begin
          second_word <= !second_word;
          if (second_word) begin
            stubs_left <= stubs_left - 8'd1;
            stub_total <= stub_total + 8'd1;
            item_valid <= 1'b1;
            if (first_word[23:21] > 3'd5) format_error <= 1'b1;
          end
        end else if (cands_left != '0) begin
          if (cand_marker_ok) begin
            cands_left <= cands_left - 4'd1;
            stubs_left <= word[7:0];
            item_valid <= 1'b1;
          end else begin
            format_error <= 1'b1;
            stopped      <= 1'b1;
          end
        end else if (word != LINK_IDLE) begin
          format_error <= 1'b1;
          stopped      <= 1'b1;
        end
      end

      // Check the comma and that every candidate ended in time
      if (is_comma && in_frame) begin
        if (word != LINK_COMMA || stubs_left != '0 || cands_left != '0) format_error <= 1'b1;
      end

      // Report the frame at its trailer
      if (is_trailer && in_frame) begin
        in_frame   <= 1'b0;
        item_valid <= 1'b1;
      end
    end
  end

  // Item contents and data registers. The CRC restarts at the trailer, which
  // it does not cover, so the header needs no start value of its own.
  always_ff @(posedge rx_clk) begin
    if (is_trailer)      crc <= 16'hFFFF;
    else if (word_valid) crc <= crc_word(crc, word);

    if (is_header) begin
      event_num    <= header_payload[11:4];
      item.kind    <= ITEM_HEADER;
      item.payload <= {36'b0, header_payload};
    end

    if (is_body && stubs_left != '0 && !second_word) first_word <= word;

    if (is_body && stubs_left == '0) begin
      item.kind    <= ITEM_CAND;
      item.payload <= {40'b0, word[7:0]};
    end else if (is_body) begin
      item.kind    <= ITEM_STUB;
      item.payload <= {first_word, word};
    end

    if (is_trailer) begin
      item.kind    <= ITEM_END;
      item.payload <= {32'b0, stub_total, 5'b0,
                       trailer_crc_ok && trailer_format_ok, trailer_crc_ok, trailer_format_ok};
    end
  end

  // Mark every good trailer for the slot timer
  /* verilator lint_off PROCASSINIT */
  logic       toggle_q = 1'b0;
  logic [7:0] event_q  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    if (is_trailer && in_frame && trailer_crc_ok && trailer_format_ok) begin
      toggle_q <= !toggle_q;
      event_q  <= event_num;
    end
  end

  assign trailer_toggle = toggle_q;
  assign trailer_event  = event_q;

endmodule
