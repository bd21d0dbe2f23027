# Final-fit board pin constraints

SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON;

# Bank voltages
BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# Distributed clock, PLL A input
LOCATE COMP "clk_dist" SITE "C5";
IOBUF PORT "clk_dist" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "clk_dist" 40 MHZ;

# Local oscillator, PLL B input
LOCATE COMP "osc_clk" SITE "B29";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_clk" 125 MHZ;

# Input link 0, bank 7
LOCATE COMP "rx_clk[0]" SITE "N6";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[0]" 240 MHZ;
LOCATE COMP "rx_data[0]" SITE "F2";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[1]" SITE "H2";
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[2]" SITE "K2";
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[3]" SITE "L2";
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[4]" SITE "H6";
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[5]" SITE "K6";
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Input link 1, bank 6
LOCATE COMP "rx_clk[1]" SITE "P5";
IOBUF PORT "rx_clk[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[1]" 240 MHZ;
LOCATE COMP "rx_data[6]" SITE "R4";
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[7]" SITE "U4";
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[8]" SITE "P2";
IOBUF PORT "rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[9]" SITE "N1";
IOBUF PORT "rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[10]" SITE "R1";
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[11]" SITE "T1";
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Input link 2, bank 2
LOCATE COMP "rx_clk[2]" SITE "N27";
IOBUF PORT "rx_clk[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[2]" 240 MHZ;
LOCATE COMP "rx_data[12]" SITE "F31";
IOBUF PORT "rx_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[13]" SITE "H31";
IOBUF PORT "rx_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[14]" SITE "K31";
IOBUF PORT "rx_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[15]" SITE "L31";
IOBUF PORT "rx_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[16]" SITE "H27";
IOBUF PORT "rx_data[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[17]" SITE "K27";
IOBUF PORT "rx_data[17]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Input link 3, bank 3
LOCATE COMP "rx_anchor" SITE "F30";
IOBUF PORT "rx_anchor" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "rx_clk[3]" SITE "P28";
IOBUF PORT "rx_clk[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk[3]" 240 MHZ;
LOCATE COMP "rx_data[18]" SITE "R29";
IOBUF PORT "rx_data[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[19]" SITE "U29";
IOBUF PORT "rx_data[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[20]" SITE "P31";
IOBUF PORT "rx_data[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[21]" SITE "N32";
IOBUF PORT "rx_data[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[22]" SITE "R32";
IOBUF PORT "rx_data[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[23]" SITE "T32";
IOBUF PORT "rx_data[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Output link 0, bank 6
LOCATE COMP "tx_clk[0]" SITE "Y7";
IOBUF PORT "tx_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[0]" SITE "Y4";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "AB5";
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[2]" SITE "AD6";
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[3]" SITE "AB3";
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[4]" SITE "W2";
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;

# Output link 1, bank 3
LOCATE COMP "tx_clk[1]" SITE "Y26";
IOBUF PORT "tx_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[5]" SITE "Y29";
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[6]" SITE "AB28";
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[7]" SITE "AD27";
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[8]" SITE "AB30";
IOBUF PORT "tx_data[8]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[9]" SITE "W31";
IOBUF PORT "tx_data[9]" IO_TYPE=LVDS;

# RGMII and management, bank 1
LOCATE COMP "rgmii_rxc" SITE "A18";
LOCATE COMP "rgmii_rx_ctl" SITE "E17";
LOCATE COMP "rgmii_rxd[0]" SITE "F17";
LOCATE COMP "rgmii_rxd[1]" SITE "D18";
LOCATE COMP "rgmii_rxd[2]" SITE "F18";
LOCATE COMP "rgmii_rxd[3]" SITE "A19";
LOCATE COMP "rgmii_txc" SITE "B19";
LOCATE COMP "rgmii_tx_ctl" SITE "C19";
LOCATE COMP "rgmii_txd[0]" SITE "D19";
LOCATE COMP "rgmii_txd[1]" SITE "E19";
LOCATE COMP "rgmii_txd[2]" SITE "F19";
LOCATE COMP "rgmii_txd[3]" SITE "A20";
LOCATE COMP "mdc" SITE "C20";
LOCATE COMP "mdio" SITE "D20";
LOCATE COMP "phy_reset_n" SITE "F20";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# SRAM, banks 0 and 1
LOCATE COMP "sram_dq[0]" SITE "A2";
LOCATE COMP "sram_dq[1]" SITE "A3";
LOCATE COMP "sram_dq[2]" SITE "A4";
LOCATE COMP "sram_dq[3]" SITE "A5";
LOCATE COMP "sram_dq[4]" SITE "D7";
LOCATE COMP "sram_dq[5]" SITE "C7";
LOCATE COMP "sram_dq[6]" SITE "B7";
LOCATE COMP "sram_dq[7]" SITE "A7";
LOCATE COMP "sram_dq[8]" SITE "F8";
LOCATE COMP "sram_dq[9]" SITE "E8";
LOCATE COMP "sram_dq[10]" SITE "D8";
LOCATE COMP "sram_dq[11]" SITE "C8";
LOCATE COMP "sram_dq[12]" SITE "B8";
LOCATE COMP "sram_dq[13]" SITE "A8";
LOCATE COMP "sram_dq[14]" SITE "F9";
LOCATE COMP "sram_dq[15]" SITE "D9";
LOCATE COMP "sram_dq[16]" SITE "C9";
LOCATE COMP "sram_dq[17]" SITE "A9";
LOCATE COMP "sram_dq[18]" SITE "F10";
LOCATE COMP "sram_dq[19]" SITE "E10";
LOCATE COMP "sram_dq[20]" SITE "D10";
LOCATE COMP "sram_dq[21]" SITE "C10";
LOCATE COMP "sram_dq[22]" SITE "B10";
LOCATE COMP "sram_dq[23]" SITE "A10";
LOCATE COMP "sram_dq[24]" SITE "F11";
LOCATE COMP "sram_dq[25]" SITE "E11";
LOCATE COMP "sram_dq[26]" SITE "D11";
LOCATE COMP "sram_dq[27]" SITE "C11";
LOCATE COMP "sram_dq[28]" SITE "B11";
LOCATE COMP "sram_dq[29]" SITE "A11";
LOCATE COMP "sram_dq[30]" SITE "F13";
LOCATE COMP "sram_dq[31]" SITE "D13";
LOCATE COMP "sram_dq[32]" SITE "C13";
LOCATE COMP "sram_dq[33]" SITE "A13";
LOCATE COMP "sram_dq[34]" SITE "F14";
LOCATE COMP "sram_dq[35]" SITE "E14";
LOCATE COMP "sram_bw_n[0]" SITE "D14";
LOCATE COMP "sram_bw_n[1]" SITE "C14";
LOCATE COMP "sram_bw_n[2]" SITE "B14";
LOCATE COMP "sram_bw_n[3]" SITE "A14";
LOCATE COMP "sram_clk" SITE "F15";
LOCATE COMP "sram_cke_n" SITE "D15";
LOCATE COMP "sram_ce_n" SITE "C15";
LOCATE COMP "sram_adv_ld_n" SITE "A15";
LOCATE COMP "sram_we_n" SITE "F16";
LOCATE COMP "sram_oe_n" SITE "E16";
LOCATE COMP "sram_zz" SITE "D16";
LOCATE COMP "sram_a[0]" SITE "C16";
LOCATE COMP "sram_a[1]" SITE "B16";
LOCATE COMP "sram_a[2]" SITE "A16";
LOCATE COMP "sram_a[3]" SITE "A17";
LOCATE COMP "sram_a[4]" SITE "B17";
LOCATE COMP "sram_a[5]" SITE "C17";
LOCATE COMP "sram_a[6]" SITE "D17";
LOCATE COMP "sram_a[7]" SITE "A22";
LOCATE COMP "sram_a[8]" SITE "B22";
LOCATE COMP "sram_a[9]" SITE "C22";
LOCATE COMP "sram_a[10]" SITE "D22";
LOCATE COMP "sram_a[11]" SITE "E22";
LOCATE COMP "sram_a[12]" SITE "F22";
LOCATE COMP "sram_a[13]" SITE "A23";
LOCATE COMP "sram_a[14]" SITE "B23";
LOCATE COMP "sram_a[15]" SITE "C23";
LOCATE COMP "sram_a[16]" SITE "D23";
LOCATE COMP "sram_a[17]" SITE "E23";
LOCATE COMP "sram_a[18]" SITE "F23";
LOCATE COMP "sram_a[19]" SITE "A24";
LOCATE COMP "sram_a[20]" SITE "C24";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_cke_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_a[20]" IO_TYPE=LVCMOS25;

# Board reset, LEDs and board ID, bank 4
LOCATE COMP "rst_n" SITE "AM28";
LOCATE COMP "led[0]" SITE "AM29";
LOCATE COMP "led[1]" SITE "AL28";
LOCATE COMP "led[2]" SITE "AK28";
LOCATE COMP "led[3]" SITE "AK32";
LOCATE COMP "led[4]" SITE "AJ32";
LOCATE COMP "led[5]" SITE "AM30";
LOCATE COMP "led[6]" SITE "AL30";
LOCATE COMP "led[7]" SITE "AK31";
LOCATE COMP "board_id[0]" SITE "AJ31";
LOCATE COMP "board_id[1]" SITE "AM31";
LOCATE COMP "board_id[2]" SITE "AL32";
LOCATE COMP "board_id[3]" SITE "AG28";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "board_id[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "board_id[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "board_id[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "board_id[3]" IO_TYPE=LVCMOS33;
