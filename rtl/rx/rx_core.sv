// Receiver logic behind the gearing

module rx_core
  import ff_pkg::*;
(
  input  logic            rx_clk,
  input  logic [5:0][3:0] lane_bits,

  output logic            trailer_toggle,
  output logic [7:0]      trailer_event,

  input  logic            proc_clk,
  input  logic            proc_rst,
  output logic            proc_locked,
  output logic            proc_valid,
  output rx_item_t        proc_item,
  output logic [7:0]      proc_count_inc,

  // aligned words toward the SRAM capture, receive domain
  output logic            tap_rst,
  output logic            tap_valid,
  output logic [23:0]     tap_word,
  output logic            tap_frame_start
);

  // Count receive cycles with no reset at all. Bit 2 is the clock-present
  // toggle, slow enough to be seen in every third processing cycle.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] present_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) present_count <= present_count + 3'd1;

  // Release the receive reset on the receive clock
  logic link_reset, rx_rst;

  reset_sync rx_reset (
    .clk(rx_clk), .arst(link_reset), .rst(rx_rst)
  );

  // Align the lanes and parse the frame
  logic        word_valid;
  logic [7:0]  word_index;
  logic [23:0] word;
  logic        item_valid;
  rx_item_t    item;

  rx_align align (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .lane_bits(lane_bits),
    .word_valid(word_valid), .word_index(word_index), .word(word)
  );

  assign tap_rst         = rx_rst;
  assign tap_valid       = word_valid;
  assign tap_word        = word;
  assign tap_frame_start = word_valid && word_index == 8'd0;

  rx_deframe deframe (
    .rx_clk(rx_clk), .rx_rst(rx_rst),
    .word_valid(word_valid), .word_index(word_index), .word(word),
    .item_valid(item_valid), .item(item),
    .trailer_toggle(trailer_toggle), .trailer_event(trailer_event)
  );

  // Cross to the processing domain, both sides reset together
  logic     wr_ready, fifo_valid, overflow_rx, overflow;
  rx_item_t fifo_item;

  async_fifo #(.WIDTH($bits(rx_item_t)), .ADDR_W(4)) fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_valid(item_valid), .wr_data(item),
    .wr_ready(wr_ready), .wr_level(),
    .rd_clk(proc_clk), .rd_rst(link_reset), .rd_valid(fifo_valid), .rd_data(fifo_item),
    .rd_ready(1'b1), .rd_level()
  );

  assign overflow_rx = item_valid && !wr_ready;

  pulse_cross overflow_cross (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(overflow_rx),
    .dst_clk(proc_clk), .dst_rst(link_reset), .dst_pulse(overflow)
  );

  // Watch the clock and the frames on the processing side
  rx_monitor monitor (
    .proc_clk(proc_clk), .proc_rst(proc_rst), .present(present_count[2]),
    .fifo_valid(fifo_valid), .fifo_item(fifo_item), .overflow(overflow),
    .link_reset(link_reset), .proc_locked(proc_locked),
    .proc_valid(proc_valid), .proc_item(proc_item), .count_inc(proc_count_inc)
  );

endmodule
