// SRAM pins and I/O registers

module sram_io (
  input  logic        sram_clk,
  input  logic        sram_out_clk,
  input  logic        rst,

  input  logic        bus_ce_n,
  input  logic        bus_we_n,
  input  logic        bus_oe_n,
  input  logic [20:0] bus_a,
  input  logic [35:0] bus_dq_out,
  input  logic        bus_dq_drive,
  output logic [35:0] bus_dq_in,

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

  // Forward the shifted clock through the same output path as the data
  ODDRX1F clock_ddr (.SCLK(sram_out_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pin_clk));

  wire [35:0] dq_out, dq_hold;

`ifdef SYNTHESIS
  logic [35:0] hold_q;

  // Controls high in reset, cke_n, adv_ld_n and zz low after it
  OFS1P3BX #(.GSR("DISABLED")) cke_reg    (.PD(rst), .D(1'b0),     .SP(1'b1), .SCLK(sram_clk), .Q(pin_cke_n));
  OFS1P3BX #(.GSR("DISABLED")) adv_reg    (.PD(rst), .D(1'b0),     .SP(1'b1), .SCLK(sram_clk), .Q(pin_adv_ld_n));
  OFS1P3BX #(.GSR("DISABLED")) zz_reg     (.PD(rst), .D(1'b0),     .SP(1'b1), .SCLK(sram_clk), .Q(pin_zz));
  OFS1P3BX #(.GSR("DISABLED")) ce_reg     (.PD(rst), .D(bus_ce_n), .SP(1'b1), .SCLK(sram_clk), .Q(pin_ce_n));
  OFS1P3BX #(.GSR("DISABLED")) we_reg     (.PD(rst), .D(bus_we_n), .SP(1'b1), .SCLK(sram_clk), .Q(pin_we_n));
  OFS1P3BX #(.GSR("DISABLED")) oe_reg     (.PD(rst), .D(bus_oe_n), .SP(1'b1), .SCLK(sram_clk), .Q(pin_oe_n));

  for (genvar i = 0; i < 4; i++) begin : bw
    OFS1P3BX #(.GSR("DISABLED")) bw_reg (.PD(rst), .D(bus_we_n), .SP(1'b1), .SCLK(sram_clk), .Q(pin_bw_n[i]));
  end

  for (genvar i = 0; i < 21; i++) begin : address
    OFS1P3DX #(.GSR("DISABLED")) a_reg (.CD(rst), .D(bus_a[i]), .SP(1'b1), .SCLK(sram_clk), .Q(pin_a[i]));
  end

  // One tristate register per data bit, so each one sits in its own pin. The
  // input register takes the same reset, because a pin's I/O logic has one.
  for (genvar i = 0; i < 36; i++) begin : data
    OFS1P3DX #(.GSR("DISABLED")) out_reg (.CD(rst), .D(bus_dq_out[i]), .SP(1'b1), .SCLK(sram_clk), .Q(dq_out[i]));
    // nextpnr packs no tristate register into the I/O logic, so the hold flop is a fabric flop
    always_ff @(posedge sram_clk or posedge rst) begin
      if (rst) hold_q[i] <= 1'b1;
      else     hold_q[i] <= !bus_dq_drive;
    end
    assign dq_hold[i] = hold_q[i];
    IFS1P3DX #(.GSR("DISABLED")) in_reg (.CD(rst), .D(pin_dq[i]), .SP(1'b1), .SCLK(sram_clk), .Q(bus_dq_in[i]));
  end
`else
  logic        cke_n, adv_ld_n, zz, ce_n, we_n, oe_n;
  logic [20:0] a;
  logic [35:0] out_q, hold_q;

  // Register the pins
  always_ff @(posedge sram_clk or posedge rst) begin
    if (rst) begin
      cke_n    <= 1'b1;
      adv_ld_n <= 1'b1;
      zz       <= 1'b1;
      ce_n     <= 1'b1;
      we_n     <= 1'b1;
      oe_n     <= 1'b1;
      a        <= '0;
      out_q    <= '0;
      hold_q   <= '1;
    end else begin
      cke_n    <= 1'b0;
      adv_ld_n <= 1'b0;
      zz       <= 1'b0;
      ce_n     <= bus_ce_n;
      we_n     <= bus_we_n;
      oe_n     <= bus_oe_n;
      a        <= bus_a;
      out_q    <= bus_dq_out;
      hold_q   <= {36{!bus_dq_drive}};
    end
  end

  always_ff @(posedge sram_clk or posedge rst) begin
    if (rst) bus_dq_in <= '0;
    else     bus_dq_in <= pin_dq;
  end

  assign pin_cke_n    = cke_n;
  assign pin_adv_ld_n = adv_ld_n;
  assign pin_zz       = zz;
  assign pin_ce_n     = ce_n;
  assign pin_we_n     = we_n;
  assign pin_oe_n     = oe_n;
  assign pin_bw_n     = {4{we_n}};
  assign pin_a        = a;
  assign dq_out       = out_q;
  assign dq_hold      = hold_q;
`endif

  // Drive the data bus only for a write
  for (genvar i = 0; i < 36; i++) begin : bus
    assign pin_dq[i] = dq_hold[i] ? 1'bz : dq_out[i];
  end

endmodule
