// RGMII receive cells

module mac_rgmii_rx (
  input  wire        rxc,
  input  wire        rx_ctl,
  input  wire  [3:0] rxd,
  input  logic       rst,
  output logic       valid,
  output logic       error,
  output logic [7:0] data
);

  // Capture both edges, low nibble and RX_DV on the rising one
  wire [4:0] pins, rise_bits, fall_bits;
  assign pins = {rx_ctl, rxd};

  for (genvar i = 0; i < 5; i++) begin : pin
    IDDRX1F ddr (
      .D(pins[i]), .SCLK(rxc), .RST(1'b0),
      .Q0(rise_bits[i]), .Q1(fall_bits[i])
    );
  end

  always_ff @(posedge rxc or posedge rst) begin
    if (rst) begin
      valid <= 1'b0;
      error <= 1'b0;
      data  <= '0;
    end else begin
      valid <= rise_bits[4];
      error <= rise_bits[4] ^ fall_bits[4];
      data  <= {fall_bits[3:0], rise_bits[3:0]};
    end
  end

endmodule
