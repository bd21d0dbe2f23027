// Behavioral pipelined no-turnaround SRAM

`timescale 1ns / 1ps

module sram_model #(
  parameter int  ADDR_W = 21,
  parameter real T_CD   = 3.0,
  parameter real T_DOH  = 1.3
) (
  input  wire        clk,
  input  wire        cke_n,
  input  wire        ce_n,
  input  wire        adv_ld_n,
  input  wire        we_n,
  input  wire        oe_n,
  input  wire [3:0]  bw_n,
  input  wire        zz,
  input  wire [20:0] a,
  input  wire [35:0] d,          // data as it arrives at the SRAM
  output reg  [35:0] q,
  output reg         q_en,
  input  wire        corrupt     // flip bit 0 of every read, to check the checks
);

  reg [35:0] mem [0:(1 << ADDR_W) - 1];

  reg        op_valid [0:1];
  reg        op_write [0:1];
  reg [20:0] op_addr  [0:1];

  integer errors = 0;

  initial begin
    op_valid[0] = 1'b0;
    op_valid[1] = 1'b0;
    q_en = 1'b0;
    q    = 'x;
  end

  always @(posedge clk) begin
    // Check the control pins of an access
    if (!ce_n && (cke_n || adv_ld_n || zz)) begin
      $display("sram_model: access with cke_n %b adv_ld_n %b zz %b at %t", cke_n, adv_ld_n, zz, $time);
      errors = errors + 1;
    end
    if (!ce_n && !we_n && bw_n != 4'h0) begin
      $display("sram_model: partial write bw_n %h at %t", bw_n, $time);
      errors = errors + 1;
    end

    // Take write data two edges after the address
    if (op_valid[1] && op_write[1]) begin
      if (^d === 1'bx) begin
        $display("sram_model: unknown write data %h at %t", d, $time);
        errors = errors + 1;
      end
      mem[op_addr[1][ADDR_W-1:0]] = d;
    end

    // Drive read data for the next edge
    q <= #(T_DOH) 'x;
    if (op_valid[0] && !op_write[0]) begin
      q_en <= #(T_DOH) !oe_n;
      q    <= #(T_CD) mem[op_addr[0][ADDR_W-1:0]] ^ {35'b0, corrupt};
    end else begin
      q_en <= #(T_DOH) 1'b0;
    end

    op_valid[1] = op_valid[0];
    op_write[1] = op_write[0];
    op_addr[1]  = op_addr[0];
    op_valid[0] = !ce_n;
    op_write[0] = !we_n;
    op_addr[0]  = a;
  end

endmodule
