// Event clock PLL

module pll_dist (
  input  logic clk_in,       // 40 MHz distributed clock
  input  logic rst,
  output logic tx_clk,       // 120 MHz
  output logic tx90_clk,     // 120 MHz, 90 degrees
  output logic proc_clk,     // 90 MHz
  output logic locked
);

  // VCO 720 MHz = 40 MHz x 3 x 6. The phase settings follow ecppll's rule for
  // the same output dividers: CLKOS is 1.5 VCO cycles behind CLKOP.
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
    .CLKFB_DIV       (3),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (3),
    .CLKOS_FPHASE    (4),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (8),
    .CLKOS2_CPHASE   (2),
    .CLKOS2_FPHASE   (0)
  ) pll (
    .CLKI         (clk_in),
    .CLKFB        (tx_clk),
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
    .CLKOP        (tx_clk),
    .CLKOS        (tx90_clk),
    .CLKOS2       (proc_clk),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
