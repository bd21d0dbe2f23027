// Output link transmitter

module tx_link
  import ff_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         tx_clk,
  input  logic         tx90_clk,
  input  logic         tx_rst,
  input  logic [7:0]   slot_pos,      // transmit slot timer, 0..143
  input  logic [7:0]   slot_event,

  // buffer writes from the processing domain
  input  logic         proc_clk,
  input  logic         buf_we,
  input  logic [5:0]   buf_addr,
  input  logic [79:0]  buf_data,
  input  logic [1:0]   mark_valid,    // processing domain levels
  input  logic [1:0][7:0] mark_event,

  output wire          pin_clk,
  output wire  [4:0]   pin_data,
  output logic [3:0]   count_inc,     // transmit domain pulses

  // output words toward the SRAM capture, transmit domain
  output logic [9:0]   tap_word,
  output logic         tap_frame_start
);

  logic [9:0] out_word;

  tx_frame #(.LINK(LINK)) frame (
    .tx_clk, .tx_rst, .slot_pos, .slot_event,
    .proc_clk, .buf_we, .buf_addr, .buf_data, .mark_valid, .mark_event,
    .out_word, .count_inc
  );

  // Word 0 of a frame sits in the output register while slot_pos reads 23
  assign tap_word        = out_word;
  assign tap_frame_start = slot_pos == 8'(TX_FIRST_WORD % TX_SLOT - 1);

  // Drive the lanes, bit 2l+1 first
  for (genvar l = 0; l < 5; l++) begin : g_lane
    ODDRX1F lane_ddr (
      .SCLK(tx_clk),
      .RST(tx_rst),
      .D0(out_word[2*l+1]),
      .D1(out_word[2*l]),
      .Q(pin_data[l])
    );
  end

  // Forward the clock from the shifted copy, so its edges sit mid-bit
  ODDRX1F clock_ddr (
    .SCLK(tx90_clk),
    .RST(1'b0),
    .D0(1'b1),
    .D1(1'b0),
    .Q(pin_clk)
  );

endmodule
