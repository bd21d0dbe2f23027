// SRAM spy controller placeholder

// The placeholder reads none of its inputs
/* verilator lint_off UNUSEDSIGNAL */
module sram_spy (
  input  logic        sram_clk,
  input  logic        sram_out_clk,
  input  logic        sram_rst,

  output wire         pin_clk,
  output wire         pin_cke_n,
  output wire         pin_ce_n,
  output wire         pin_adv_ld_n,
  output wire         pin_we_n,
  output wire         pin_oe_n,
  output wire  [3:0]  pin_bw_n,
  output wire         pin_zz,
  output wire  [20:0] pin_a,
  inout  wire  [35:0] pin_dq
);

  // Keep the memory deselected and asleep, the data bus released
  assign pin_clk      = 1'b0;
  assign pin_cke_n    = 1'b1;
  assign pin_ce_n     = 1'b1;
  assign pin_adv_ld_n = 1'b1;
  assign pin_we_n     = 1'b1;
  assign pin_oe_n     = 1'b1;
  assign pin_bw_n     = 4'hF;
  assign pin_zz       = 1'b1;
  assign pin_a        = '0;
  assign pin_dq       = 'z;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
