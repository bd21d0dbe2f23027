// RGMII host MAC

module host_mac
  import ff_pkg::*;
  import mac_pkg::*;
#(
  parameter int PHY_DELAY = 1_250_000       // mac_tx cycles, 10 ms
) (
  input  logic       mac_tx_clk,
  input  logic       mac_tx90_clk,
  input  logic       mac_rst,
  input  logic [3:0] board_id,

  input  wire        rgmii_rxc,
  input  wire        rgmii_rx_ctl,
  input  wire  [3:0] rgmii_rxd,
  output wire        rgmii_txc,
  output wire        rgmii_tx_ctl,
  output wire  [3:0] rgmii_txd,
  output wire        mdc,
  inout  wire        mdio,
  output wire        phy_reset_n,

  // register bus, processing domain
  input  logic       proc_clk,
  input  logic       proc_rst,
  output logic       bus_req_valid,
  output bus_req_t   bus_req,
  input  logic       bus_req_ready,
  input  logic       bus_rsp_valid,
  input  bus_rsp_t   bus_rsp,

  // counts added in this processing cycle
  output logic [NUM_COUNTS-1:0][2:0] count_inc
);

  assign mdc  = 1'b0;
  assign mdio = 1'bz;

  // Release the PHY a fixed time after the MAC reset
  logic [20:0] phy_count;
  logic        phy_release;

  always_ff @(posedge mac_tx_clk or posedge mac_rst) begin
    if (mac_rst) begin
      phy_count   <= '0;
      phy_release <= 1'b0;
    end else if (!phy_release) begin
      phy_count   <= phy_count + 1'b1;
      phy_release <= (phy_count == 21'(PHY_DELAY - 1));
    end
  end

  assign phy_reset_n = phy_release;

  // Receive domain
  logic       rx_rst;
  logic [3:0] rx_board_id, tx_board_id;

  reset_sync rx_reset_sync (.clk(rgmii_rxc), .arst(mac_rst), .rst(rx_rst));

  sync_level #(.WIDTH(4)) rx_id_sync (.clk(rgmii_rxc), .rst(rx_rst), .d(board_id), .q(rx_board_id));
  sync_level #(.WIDTH(4)) tx_id_sync (.clk(mac_tx_clk), .rst(mac_rst), .d(board_id), .q(tx_board_id));

  logic       line_valid, line_error;
  logic [7:0] line_data;

  mac_rgmii_rx rgmii_in (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd), .rst(rx_rst),
    .valid(line_valid), .error(line_error), .data(line_data)
  );

  logic        buf_we, rx_release, desc_write, desc_room;
  logic [8:0]  buf_write_addr;
  logic [31:0] buf_write_data;
  mac_desc_t   rx_desc;
  logic        rx_bad_crc, rx_dropped, rx_busy;

  mac_rx_parse parse (
    .clk(rgmii_rxc), .rst(rx_rst), .board_id(rx_board_id),
    .in_valid(line_valid), .in_error(line_error), .in_data(line_data),
    .buf_we(buf_we), .buf_addr(buf_write_addr), .buf_data(buf_write_data), .buf_release(rx_release),
    .desc_valid(desc_write), .desc(rx_desc), .desc_ready(desc_room),
    .count_bad_crc(rx_bad_crc), .count_dropped(rx_dropped), .count_busy(rx_busy)
  );

  // Request buffer and frame list into the transmit domain
  logic [8:0]  buf_read_addr;
  logic [31:0] buf_read_data;

  mac_ram #(.WIDTH(32), .ADDR_W(9)) request_buffer (
    .wr_clk(rgmii_rxc), .wr_en(buf_we), .wr_addr(buf_write_addr), .wr_data(buf_write_data),
    .rd_clk(mac_tx_clk), .rd_addr(buf_read_addr), .rd_data(buf_read_data)
  );

  logic      desc_valid, desc_pop;
  mac_desc_t tx_desc;

  async_fifo #(.WIDTH($bits(mac_desc_t)), .ADDR_W(2)) desc_fifo (
    .wr_clk(rgmii_rxc), .wr_rst(rx_rst), .wr_valid(desc_write), .wr_data(rx_desc),
    .wr_ready(desc_room), .wr_level(),
    .rd_clk(mac_tx_clk), .rd_rst(mac_rst), .rd_valid(desc_valid), .rd_data(tx_desc),
    .rd_ready(desc_pop), .rd_level()
  );

  logic tx_release;
  pulse_cross release_cross (
    .src_clk(mac_tx_clk), .src_rst(mac_rst), .src_pulse(tx_release),
    .dst_clk(rgmii_rxc), .dst_rst(rx_rst), .dst_pulse(rx_release)
  );

  // Request engine and register bus crossing
  logic     issue, done, proc_up;
  bus_req_t issue_req;
  bus_rsp_t done_rsp;

  mac_bus_bridge bridge (
    .mac_clk(mac_tx_clk), .mac_rst(mac_rst),
    .issue(issue), .issue_req(issue_req), .done(done), .done_rsp(done_rsp), .proc_up(proc_up),
    .proc_clk(proc_clk), .proc_rst(proc_rst),
    .bus_req_valid(bus_req_valid), .bus_req(bus_req), .bus_req_ready(bus_req_ready),
    .bus_rsp_valid(bus_rsp_valid), .bus_rsp(bus_rsp)
  );

  logic        kept_we, send, send_busy, send_arp;
  logic [7:0]  kept_write_addr, kept_read_addr, entries;
  logic [31:0] kept_write_data, kept_read_data, word0, word1;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [4:0]  engine_counts;

  mac_engine engine (
    .clk(mac_tx_clk), .rst(mac_rst),
    .desc_valid(desc_valid), .desc(tx_desc), .desc_pop(desc_pop),
    .buf_addr(buf_read_addr), .buf_data(buf_read_data), .buf_release(tx_release),
    .issue(issue), .issue_req(issue_req), .done(done), .done_rsp(done_rsp), .proc_up(proc_up),
    .ram_we(kept_we), .ram_addr(kept_write_addr), .ram_data(kept_write_data),
    .send(send), .send_busy(send_busy), .send_arp(send_arp),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .word0(word0), .word1(word1), .entries(entries),
    .count_run(engine_counts[0]), .count_repeat(engine_counts[1]),
    .count_session(engine_counts[2]), .count_sequence(engine_counts[3]),
    .count_malformed(engine_counts[4])
  );

  // Kept response entries
  mac_ram #(.WIDTH(32), .ADDR_W(8)) kept_response (
    .wr_clk(mac_tx_clk), .wr_en(kept_we), .wr_addr(kept_write_addr), .wr_data(kept_write_data),
    .rd_clk(mac_tx_clk), .rd_addr(kept_read_addr), .rd_data(kept_read_data)
  );

  // Transmit path
  logic       tx_en;
  logic [7:0] tx_data;

  mac_tx_frame framer (
    .clk(mac_tx_clk), .rst(mac_rst), .board_id(tx_board_id),
    .start(send), .busy(send_busy), .arp(send_arp),
    .peer_mac(peer_mac), .peer_ip(peer_ip), .peer_port(peer_port),
    .word0(word0), .word1(word1), .entries(entries),
    .ram_addr(kept_read_addr), .ram_data(kept_read_data),
    .tx_en(tx_en), .tx_data(tx_data)
  );

  mac_rgmii_tx rgmii_out (
    .clk(mac_tx_clk), .clk90(mac_tx90_clk), .tx_en(tx_en), .tx_data(tx_data),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  // Counts into the processing domain
  logic [2:0] rx_pulses;
  wire  [2:0] rx_counts;
  assign rx_pulses = {rx_busy, rx_dropped, rx_bad_crc};

  for (genvar i = 0; i < 3; i++) begin : rx_count
    pulse_cross crossing (
      .src_clk(rgmii_rxc), .src_rst(rx_rst), .src_pulse(rx_pulses[i]),
      .dst_clk(mac_tx_clk), .dst_rst(mac_rst), .dst_pulse(rx_counts[i])
    );
  end

  logic [NUM_COUNTS-1:0] count_pulse;
  assign count_pulse[COUNT_BAD_CRC]   = rx_counts[0];
  assign count_pulse[COUNT_DROPPED]   = rx_counts[1];
  assign count_pulse[COUNT_RUN]       = engine_counts[0];
  assign count_pulse[COUNT_REPEAT]    = engine_counts[1];
  assign count_pulse[COUNT_SESSION]   = engine_counts[2];
  assign count_pulse[COUNT_SEQUENCE]  = engine_counts[3];
  assign count_pulse[COUNT_BUSY]      = rx_counts[2];
  assign count_pulse[COUNT_MALFORMED] = engine_counts[4];

  // Hold both sides of the count crossings in reset while either side is,
  // so that a reset of one side alone never shows as a burst of counts.
  logic count_src_rst, count_dst_rst;

  always_ff @(posedge mac_tx_clk or posedge mac_rst) begin
    if (mac_rst) count_src_rst <= 1'b1;
    else         count_src_rst <= !proc_up;
  end

  reset_sync count_dst_sync (.clk(proc_clk), .arst(proc_rst || mac_rst), .rst(count_dst_rst));

  wire [NUM_COUNTS-1:0][2:0] count_delta;

  for (genvar i = 0; i < NUM_COUNTS; i++) begin : count
    count_cross #(.WIDTH(3)) crossing (
      .src_clk(mac_tx_clk), .src_rst(count_src_rst), .src_pulse(count_pulse[i]),
      .dst_clk(proc_clk), .dst_rst(count_dst_rst), .dst_delta(count_delta[i])
    );
  end

  assign count_inc = count_delta;

endmodule
