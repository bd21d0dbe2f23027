// Output frame former

module tx_frame
  import ff_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic [7:0]   slot_pos,
  input  logic [7:0]   slot_event,

  input  logic         proc_clk,
  input  logic         buf_we,
  input  logic [5:0]   buf_addr,
  input  logic [79:0]  buf_data,
  input  logic [1:0]   mark_valid,
  input  logic [1:0][7:0] mark_event,

  output logic [9:0]   out_word,
  output logic [3:0]   count_inc
);

  // Frame word 0 is formed in the cycle after slot_pos reads FRAME_POS, that
  // is while it reads 22. The output register takes it at the edge that
  // starts slot_pos 23, and the ODDRX1F in tx_link drives its first bit from
  // the edge that starts slot_pos 24 (TX_FIRST_WORD mod TX_SLOT).
  localparam int START_POS = TX_FIRST_WORD % TX_SLOT;
  localparam int FRAME_POS = START_POS - 3;

  localparam int C_DATA    = 0;
  localparam int C_NO_MARK = 1;
  localparam int C_OLD     = 2;
  localparam int C_CHANGED = 3;

  // Transmit buffer, written on proc_clk and read on tx_clk
  logic [79:0] tx_buf [64];
  logic [5:0]  rd_addr;
  logic [79:0] rd_data;
  logic [79:0] entry_q;

  always_ff @(posedge proc_clk) begin
    if (buf_we) tx_buf[buf_addr] <= buf_data;
  end

  // Register the block RAM output, because its clock-to-output delay takes
  // most of a transmit cycle.
  always_ff @(posedge tx_clk) begin
    rd_data <= tx_buf[rd_addr];
    entry_q <= rd_data;
  end

  // Synchronize the completion marks
  logic [1:0]      mark_valid_tx;
  logic [1:0][7:0] mark_event_tx;

  sync_level #(.WIDTH(18)) mark_sync (
    .clk(tx_clk),
    .rst(tx_rst),
    .d({mark_valid, mark_event}),
    .q({mark_valid_tx, mark_event_tx})
  );

  // Follow the frame word from the timer, and pick the frame's event
  logic [7:0] next_index;
  logic [7:0] word_index;
  logic [2:0] chunk;
  logic [4:0] entry;
  logic [7:0] next_event;
  logic       next_buffer;
  logic       next_marked;
  logic       next_current;
  logic       frame_on;
  logic [7:0] frame_event;
  logic       frame_buffer;
  logic       frame_data;

  always_comb begin
    next_event   = slot_event - 8'd3;
    next_buffer  = next_event[0];
    next_marked  = mark_valid_tx[next_buffer];
    next_current = mark_event_tx[next_buffer] == next_event;

    next_index = slot_pos >= 8'(FRAME_POS) ? slot_pos - 8'(FRAME_POS)
                                           : slot_pos + 8'(TX_SLOT - FRAME_POS);
    entry = next_index < 8'd2 || next_index == 8'(TX_SLOT - 1)
          ? 5'd0 : 5'(((next_index - 8'd2) >> 3) + 8'd1);
  end

  // Address each entry two cycles before its first word
  always_ff @(posedge tx_clk) begin
    word_index <= next_index;
    chunk      <= 3'(slot_pos - 8'(FRAME_POS + 4));
    if (next_index <= 8'd1 || next_index == 8'(TX_SLOT - 1))
      rd_addr <= {next_buffer, entry};
    else
      rd_addr <= {frame_buffer, entry};
  end

  // Check the mark as the frame starts and again at its last word
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      frame_on     <= 1'b0;
      frame_event  <= '0;
      frame_buffer <= 1'b0;
      frame_data   <= 1'b0;
      count_inc    <= '0;
    end else begin
      count_inc <= '0;
      if (word_index == 8'd0) begin
        frame_on     <= 1'b1;
        frame_event  <= next_event;
        frame_buffer <= next_buffer;
        frame_data   <= next_marked && next_current;
        count_inc[C_DATA]    <= next_marked && next_current;
        count_inc[C_NO_MARK] <= !next_marked;
        count_inc[C_OLD]     <= next_marked && !next_current;
      end
      if (frame_on && frame_data && word_index == 8'(TX_SLOT - 1))
        count_inc[C_CHANGED] <= !mark_valid_tx[frame_buffer]
                                || mark_event_tx[frame_buffer] != frame_event;
    end
  end

  // Form the word
  logic [9:0]  word;
  logic [9:0]  track_word;
  logic [15:0] crc;
  logic [15:0] crc_last;

  function automatic logic [15:0] crc_word(input logic [15:0] state, input logic [9:0] data);
    logic [15:0] c;
    c = state;
    for (int b = 9; b >= 0; b--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[b]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  always_comb begin
    case (chunk)
      3'd0: track_word = entry_q[79:70];
      3'd1: track_word = entry_q[69:60];
      3'd2: track_word = entry_q[59:50];
      3'd3: track_word = entry_q[49:40];
      3'd4: track_word = entry_q[39:30];
      3'd5: track_word = entry_q[29:20];
      3'd6: track_word = entry_q[19:10];
      default: track_word = entry_q[9:0];
    endcase

    // The CRC register lags the output word by one, so word 142 folds in
    // word 141 from the output register.
    crc_last = crc_word(crc, out_word);

    word = '0;
    if (word_index == 8'd0)
      word = OUT_SYNC;
    else if (word_index == 8'd1)
      word = frame_data ? {1'(LINK), entry_q[78:70]} : {1'(LINK), 1'b1, frame_event};
    else if (word_index == 8'd2)
      word = frame_data ? entry_q[69:60] : {4'hF, 6'd0};
    else if (word_index == 8'd3)
      word = frame_data ? entry_q[59:50] : 10'd0;
    else if (word_index < 8'd140)
      word = frame_data ? track_word : 10'd0;
    else if (word_index == 8'd142)
      word = {2'b00, crc_last[15:8]};
    else if (word_index == 8'd143)
      word = {2'b00, crc[7:0]};
  end

  // Register the word, then add it to the check
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      out_word <= '0;
      crc      <= '0;
    end else begin
      out_word <= frame_on || word_index == 8'd0 ? word : 10'd0;
      if (word_index == 8'd1)
        crc <= crc_word(16'hFFFF, out_word);
      else if (word_index >= 8'd2 && word_index <= 8'd142)
        crc <= crc_last;
    end
  end

endmodule
