// Local clock PLL

module pll_osc (
  input  logic clk_in,       // 125 MHz oscillator
  input  logic rst,
  output logic mac_tx_clk,   // 125 MHz
  output logic mac_tx90_clk, // 125 MHz, 90 degrees
  output logic sram_clk,     // 150 MHz
  output logic sram_out_clk, // 150 MHz, 3.0 ns late
  output logic locked
);

  // VCO 750 MHz = 125 MHz x 1 x 6, phases by ecppll's rule for these dividers
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (3),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (5),
    .CLKOS2_CPHASE   (2),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("ENABLED"),
    .CLKOS3_DIV      (5),
    .CLKOS3_CPHASE   (4),
    .CLKOS3_FPHASE   (2)
  ) pll (
    .CLKI         (clk_in),
    .CLKFB        (mac_tx_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (rst),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (mac_tx_clk),
    .CLKOS        (mac_tx90_clk),
    .CLKOS2       (sram_clk),
    .CLKOS3       (sram_out_clk),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
