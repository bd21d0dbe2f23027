// SRAM controller

module sram_ctrl #(
  parameter int READ_EDGE = 3
) (
  input  logic                  sram_clk,
  input  logic                  sram_out_clk,
  input  logic                  sram_rst,
  input  logic                  proc_clk,
  input  logic                  proc_rst,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [3:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_done,
  output logic                  reg_error,
  output logic [31:0]           reg_rdata,

  input  logic [3:0]            rx_clk,
  input  logic [3:0]            rx_rst,
  input  logic [3:0][23:0]      rx_word,
  input  logic [3:0]            rx_word_valid,
  input  logic [3:0]            rx_frame_start,
  input  logic [3:0]            rx_locked,
  input  logic                  tx_clk,
  input  logic                  tx_rst,
  input  logic [1:0][9:0]       tx_word,
  input  logic [1:0]            tx_frame_start,

  input  logic                  play_request,
  output logic                  play_active,
  output logic [3:0]            play_valid,
  output logic [3:0][23:0]      play_word,
  output logic [3:0]            play_frame_start,

  output wire                   pin_clk,
  output wire                   pin_cke_n,
  output wire                   pin_ce_n,
  output wire                   pin_adv_ld_n,
  output wire                   pin_we_n,
  output wire                   pin_oe_n,
  output wire  [3:0]            pin_bw_n,
  output wire                   pin_zz,
  output wire  [20:0]           pin_a,
  inout  wire  [35:0]           pin_dq
);

  logic        unit_rst, bus_ce_n, bus_we_n, bus_oe_n, bus_dq_drive;
  logic [20:0] bus_a;
  logic [35:0] bus_dq_out, bus_dq_in;

  sram_core #(.READ_EDGE(READ_EDGE)) core (
    .sram_clk(sram_clk), .sram_rst(sram_rst), .proc_clk(proc_clk), .proc_rst(proc_rst),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_done(reg_done), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_word(rx_word), .rx_word_valid(rx_word_valid),
    .rx_frame_start(rx_frame_start), .rx_locked(rx_locked),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .tx_word(tx_word), .tx_frame_start(tx_frame_start),
    .play_request(play_request), .play_active(play_active), .play_valid(play_valid),
    .play_word(play_word), .play_frame_start(play_frame_start),
    .unit_rst(unit_rst), .bus_ce_n(bus_ce_n), .bus_we_n(bus_we_n), .bus_oe_n(bus_oe_n),
    .bus_a(bus_a), .bus_dq_out(bus_dq_out), .bus_dq_drive(bus_dq_drive), .bus_dq_in(bus_dq_in)
  );

  sram_io io (
    .sram_clk(sram_clk), .sram_out_clk(sram_out_clk), .rst(unit_rst),
    .bus_ce_n(bus_ce_n), .bus_we_n(bus_we_n), .bus_oe_n(bus_oe_n), .bus_a(bus_a),
    .bus_dq_out(bus_dq_out), .bus_dq_drive(bus_dq_drive), .bus_dq_in(bus_dq_in),
    .pin_clk(pin_clk), .pin_cke_n(pin_cke_n), .pin_ce_n(pin_ce_n), .pin_adv_ld_n(pin_adv_ld_n),
    .pin_we_n(pin_we_n), .pin_oe_n(pin_oe_n), .pin_bw_n(pin_bw_n), .pin_zz(pin_zz),
    .pin_a(pin_a), .pin_dq(pin_dq)
  );

endmodule
