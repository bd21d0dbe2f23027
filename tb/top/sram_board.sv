// SRAM and its board traces

`timescale 1ns / 1fs

module sram_board #(
  parameter real PIN_DELAY  = 4.5,      // clock to pad and flight, as in the SRAM bench
  parameter real BACK_DELAY = 0.5
) (
  input  wire        clk,
  input  wire        cke_n,
  input  wire        ce_n,
  input  wire        adv_ld_n,
  input  wire        we_n,
  input  wire        oe_n,
  input  wire [3:0]  bw_n,
  input  wire        zz,
  input  wire [20:0] a,
  input  wire [35:0] drive,         // bits that the device drives
  input  wire        fitted,        // the case uses the SRAM
  inout  wire [35:0] dq
);

  // Every pin toward the SRAM is delayed, the clock included. The clock stays low in a
  // case that does not use the SRAM, which saves a third of the simulation time.
  wire pin_clk = fitted && clk;

  logic        s_clk, s_cke_n, s_ce_n, s_adv_ld_n, s_we_n, s_oe_n, s_zz;
  logic [3:0]  s_bw_n;
  logic [20:0] s_a;
  logic [35:0] s_dq = '0, s_dq_drive = '0;
  logic [35:0] s_dq_out;
  logic        s_dq_out_drive;

  board_delay #(.WIDTH(32), .DELAY(PIN_DELAY), .INIT('1)) to_sram (
    .a({pin_clk, cke_n, ce_n, adv_ld_n, we_n, oe_n, zz, bw_n, a}),
    .y({s_clk, s_cke_n, s_ce_n, s_adv_ld_n, s_we_n, s_oe_n, s_zz, s_bw_n, s_a})
  );

  sram_model sram (
    .clk(s_clk), .cke_n(s_cke_n), .ce_n(s_ce_n), .adv_ld_n(s_adv_ld_n), .we_n(s_we_n),
    .oe_n(s_oe_n), .bw_n(s_bw_n), .zz(s_zz), .a(s_a),
    .dq_in(s_dq), .dq_in_drive(s_dq_drive), .dq_out(s_dq_out), .dq_out_drive(s_dq_out_drive)
  );

  // Read data back to the device pins
  logic [35:0] back_word;
  logic        back_on;

  board_delay #(.WIDTH(37), .DELAY(BACK_DELAY)) from_sram (
    .a({s_dq_out_drive, s_dq_out}), .y({back_on, back_word})
  );

  assign dq = back_on ? back_word : 36'bz;

  // Sample the device's data and drive enables half a nanosecond after the pin clock,
  // where both have settled. The driver enable comes from a fabric flip-flop and reaches
  // the SRAM a cycle late, as in the SRAM bench.
  logic [35:0] late_drive = '0;

  always @(posedge pin_clk) begin : sample
    logic [35:0] word, seen_drive;
    #0.5;
    word = dq;
    seen_drive = late_drive;
    late_drive = drive;
    #1.0;
    s_dq       = word;
    s_dq_drive = seen_drive;
  end

endmodule
