// Input link receiver

module rx_link
  import ff_pkg::*;
#(
  parameter int LINK = 0
) (
  // pads, after the input buffers
  input  wire         pin_clk,
  input  wire  [5:0]  pin_data,

  // geared clocks, for the edge clock anchor of the top level
  output logic        gear_edge_clk,
  output logic        gear_clk,

  // trailer marker toward the slot timer, receive domain, crossed there
  output logic        trailer_toggle,
  output logic [7:0]  trailer_event,

  // processing side
  input  logic        proc_clk,
  input  logic        proc_rst,
  output logic        proc_locked,
  output logic        proc_valid,
  output rx_item_t    proc_item,
  output logic [7:0]  proc_count_inc,

  // aligned words toward the SRAM capture, receive domain
  output logic        tap_rst,
  output logic        tap_valid,
  output logic [23:0] tap_word,
  output logic        tap_frame_start
);

  // Gear the lanes down to the receive clock
  logic            rx_clk;
  logic [5:0][3:0] lane_bits;

  assign gear_clk = rx_clk;

  // Link 1 shares the left side with link 0 and takes the bridge
  rx_gearing #(.BRIDGE(LINK == 1)) gearing (
    .pin_clk(pin_clk), .pin_data(pin_data), .rx_clk(rx_clk), .edge_clk(gear_edge_clk),
    .lane_bits(lane_bits)
  );

  // Receiver logic
  rx_core core (
    .rx_clk(rx_clk), .lane_bits(lane_bits),
    .trailer_toggle(trailer_toggle), .trailer_event(trailer_event),
    .proc_clk(proc_clk), .proc_rst(proc_rst), .proc_locked(proc_locked),
    .proc_valid(proc_valid), .proc_item(proc_item), .proc_count_inc(proc_count_inc),
    .tap_rst(tap_rst), .tap_valid(tap_valid), .tap_word(tap_word),
    .tap_frame_start(tap_frame_start)
  );

endmodule
