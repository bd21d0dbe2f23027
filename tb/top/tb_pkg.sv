// Top-level testbench utilities

`timescale 1ps/1ps

package tb_pkg;

  // Transmit cycle and input bit period in ps
  localparam real TX_PERIOD  = 1.0e6 / 120.0;
  localparam real BIT_PERIOD = TX_PERIOD / 4.0;

  localparam logic [9:0] SYNC = 10'h2BC;

  // Message text for tasks that wait. Verilator 5.046 shares string arguments and locals between
  // concurrent calls of one task, so a text that must survive a wait is kept as a packed vector.
  typedef logic [8*64-1:0] text_t;

  function automatic text_t to_text(input string value);
    text_t result = '0;
    for (int i = 0; i < value.len() && i < 64; i++) result = {result[8*63-1:0], value[i]};
    return result;
  endfunction

  // Advance a CRC-16 (0x1021) over the low WIDTH bits of a word, MSB first
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [23:0] word,
                                           input int width);
    logic feedback;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Build word w of a nodata frame
  function automatic logic [9:0] nodata_word(input int link, input logic [7:0] event_num,
                                             input int w);
    case (w)
      0: return SYNC;
      1: return {link[0], 1'b1, event_num};
      2: return {4'hF, 6'd0};
      default: return 10'd0;
    endcase
  endfunction

  function automatic logic [15:0] nodata_crc(input int link, input logic [7:0] event_num);
    logic [15:0] crc = 16'hFFFF;
    for (int w = 0; w < 142; w++) crc = crc_step(crc, {14'd0, nodata_word(link, event_num, w)}, 10);
    return crc;
  endfunction

  // Only hex digits, so that x and z digits are refused
  function automatic bit is_hex(input string text);
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  // Number of fields separated by blanks, because simulators differ in what $sscanf returns
  // when the line ends early
  function automatic int count_fields(input string text);
    int count = 0;
    bit in_field = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == 8'd9 || text[i] == 8'd10 || text[i] == 8'd13) in_field = 1'b0;
      else if (!in_field) begin
        in_field = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic real rabs(input real x);
    return x < 0.0 ? -x : x;
  endfunction

  // Round a time difference to whole transmit cycles
  function automatic longint cycles(input real dt);
    return longint'(dt / TX_PERIOD);
  endfunction

endpackage
