// RGMII transmit cells

module mac_rgmii_tx (
  input  logic       clk,
  input  logic       clk90,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output wire        txc,
  output wire        tx_ctl,
  output wire  [3:0] txd
);

  // Send the low nibble while the clock is high
  for (genvar i = 0; i < 4; i++) begin : pin
    ODDRX1F ddr (.SCLK(clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(txd[i]));
  end

  ODDRX1F ctl_cell (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(tx_ctl));

  // Forward the shifted clock through a cell of the same kind, so that its
  // edges fall in the middle of each data half cycle
  ODDRX1F clock_cell (.SCLK(clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

endmodule
