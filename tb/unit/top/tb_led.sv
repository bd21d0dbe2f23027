// Status lights without the distributed clock

`timescale 1ns / 1ps

module tb_led;

  // Run the oscillator alone, with the distributed clock and the link clocks idle
  logic clk_dist = 1'b0, osc_clk = 1'b0, rst_n = 1'b0;
  always #4 osc_clk = ~osc_clk;

  wire [1:0]  tx_clk;
  wire [9:0]  tx_data;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_reset_n;
  wire [3:0]  rgmii_txd;
  wire        sram_clk, sram_cke_n, sram_ce_n, sram_adv_ld_n, sram_we_n, sram_oe_n, sram_zz;
  wire [3:0]  sram_bw_n;
  wire [20:0] sram_a;
  wire [35:0] sram_dq;
  wire [7:0]  led;

  ff_top dut (
    .clk_dist(clk_dist), .osc_clk(osc_clk), .rst_n(rst_n),
    .rx_clk(4'b0), .rx_data(24'b0), .rx_anchor(1'b0), .tx_clk(tx_clk), .tx_data(tx_data),
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'b0),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sram_clk(sram_clk), .sram_cke_n(sram_cke_n), .sram_ce_n(sram_ce_n),
    .sram_adv_ld_n(sram_adv_ld_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n), .sram_zz(sram_zz), .sram_a(sram_a), .sram_dq(sram_dq),
    .led(led), .board_id(4'h5)
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string name, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, what);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, what);
    end
  endtask

  // Count the clock edges at the pins
  int sram_edges = 0, tx_edges = 0;
  always @(posedge sram_clk) sram_edges++;
  always @(posedge tx_clk[0]) tx_edges++;

  string      start, change;
  logic [7:0] first_led;

  initial begin
    if ($test$plusargs("random")) start = "random";
    else start = "zero";
    $display("led: flops start at %s values, board reset held for 1 us", start);
    #1000 rst_n = 1'b1;
    sram_edges = 0;
    tx_edges = 0;

    // Read the lights 10 us after the release, then watch them for 2 us more
    #10000;
    first_led = led;
    $display("led: %02h at %0.1f us", led, $realtime / 1000.0);
    change = "";
    repeat (20) begin
      #100;
      if (led !== first_led && change == "") change = $sformatf(" and %02h at %0.1f us", led, $realtime / 1000.0);
    end
    check(sram_edges > 1000, "pll_b_running", $sformatf("sram_clk made %0d edges", sram_edges));
    check(tx_edges == 0, "pll_a_idle", $sformatf("tx_clk made %0d edges", tx_edges));
    check(first_led === 8'h02 && change == "", $sformatf("led_%s_start", start),
          $sformatf("led reads %02h 10 us after the board reset%s, expected 02 (PLL B locked only)",
                    first_led, change));

    $display("led: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
