// Stand-in top level for testbench plumbing tests

`timescale 1ps/1ps

module ff_top
  import ff_pkg::*;
(
  input  wire         clk_dist,
  input  wire         osc_clk,
  input  wire         rst_n,
  input  wire  [3:0]  rx_clk,
  input  wire  [23:0] rx_data,
  input  wire         rx_anchor,
  output logic [1:0]  tx_clk,
  output logic [9:0]  tx_data,
  output wire         rgmii_txc,
  output wire         rgmii_tx_ctl,
  output wire  [3:0]  rgmii_txd,
  input  wire         rgmii_rxc,
  input  wire         rgmii_rx_ctl,
  input  wire  [3:0]  rgmii_rxd,
  output wire         mdc,
  inout  wire         mdio,
  output wire         phy_reset_n,
  output wire         sram_clk,
  output wire         sram_cke_n,
  output wire         sram_ce_n,
  output wire         sram_adv_ld_n,
  output wire         sram_we_n,
  output wire         sram_oe_n,
  output wire  [3:0]  sram_bw_n,
  output wire         sram_zz,
  output wire  [20:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output wire  [7:0]  led,
  input  wire  [3:0]  board_id,
  output logic        sim_proc_clk,
  input  wire         sim_req_valid,
  input  bus_req_t    sim_req,
  output logic        sim_req_ready,
  output logic        sim_rsp_valid,
  output bus_rsp_t    sim_rsp
);
  import tb_pkg::*;

  assign {rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n} = '0;
  assign {sram_clk, sram_cke_n, sram_ce_n, sram_adv_ld_n, sram_we_n, sram_oe_n, sram_bw_n, sram_zz} = '1;
  assign sram_a = '0;
  assign led = '0;

  // Processing clock at 90 MHz
  initial begin
    sim_proc_clk = 1'b0;
    forever begin
      static longint k = 0;
      real t;
      t = real'(k) * 1.0e6 / 180.0;
      if (t > $realtime) #(t - $realtime);
      sim_proc_clk = ~k[0];
      k++;
    end
  end

  // Names that the testbench probes
  logic proc_clk, proc_base_rst;
  logic [1:0][1:0] mark_valid = '0;
  logic [1:0][1:0][7:0] mark_event = '0;
  logic [1:0] buf_we = '0;
  logic [1:0][5:0] buf_addr = '0;
  logic [3:0] trailer_toggle = '0;
  logic tx_clk_int = 1'b0;
  logic [7:0] tx_slot_pos = '0;
  assign proc_clk = sim_proc_clk;
  always @(posedge sim_proc_clk or negedge rst_n) proc_base_rst <= !rst_n;

  // Registers
  logic        running = 1'b0;
  logic [31:0] regs [16];
  logic [1:0]  delay;
  real         last_toggle [4];

  for (genvar k = 0; k < 4; k++) begin : watch
    always @(rx_clk[k]) last_toggle[k] = $realtime;
  end

  always @(posedge sim_proc_clk or negedge rst_n) begin
    if (!rst_n) begin
      sim_req_ready <= 1'b0;
      sim_rsp_valid <= 1'b0;
      running <= 1'b0;
      delay <= '0;
    end else begin
      sim_req_ready <= 1'b1;
      sim_rsp_valid <= 1'b0;
      if (sim_req_valid && sim_req_ready) begin
        sim_rsp_valid <= 1'b1;
        sim_rsp.error <= 1'b0;
        sim_rsp.rdata <= '0;
        if (sim_req.write) begin
          if (sim_req.addr == 20'h2 && sim_req.wdata[0]) running <= 1'b1;
          if (sim_req.addr == 20'h2 && sim_req.wdata[1]) fork #(5.5e6) running = 1'b0; join_none
          if (sim_req.addr >= 20'h01000 && running) sim_rsp.error <= 1'b1;
        end else begin
          case (sim_req.addr)
            20'h00000: sim_rsp.rdata <= 32'h46460100;
            20'h00003: sim_rsp.rdata <= {28'd0, 1'b1, running, 1'b0, running};
            20'h00005: sim_rsp.rdata <= 32'h3C;
            20'h00007: sim_rsp.rdata <= 32'(tb_top.trailer_event[0]);
            20'h00008: sim_rsp.rdata <= 32'h2 | (32'(tb_top.latest_link()) << 4);
            20'h00010, 20'h00011, 20'h00012, 20'h00013:
              sim_rsp.rdata <= 32'h10000 | 32'(tb_top.expected_position(int'(sim_req.addr[1:0]), tb_top.latest_link()));
            default: sim_rsp.rdata <= 32'h0;
          endcase
        end
      end
    end
  end

  // Output frames from the expected files, released from the first compared slot's trailer
  int  bad_slot = -1;
  real first_word_time = -1.0;
  int  first_slot = -1;

  initial begin
    longint k;
    real t;
    logic [9:0] word [2];
    longint cycle;
    int slot, w;
    tx_clk = '0;
    tx_data = '0;
    k = 0;
    if (!$value$plusargs("mock_bad_slot=%d", bad_slot)) bad_slot = -1;
    forever begin
      t = real'(k) * TX_PERIOD;
      if (t > $realtime) #(t - $realtime);
      if (first_slot < 0 && tb_top.start_cycle > 0 && tb_top.num_slots > 0) begin
        for (int s = 0; s < tb_top.num_slots; s++)
          if (tb_top.frames.mode[s] != 0) begin
            first_slot = s;
            break;
          end
        first_word_time = $ceil(tb_top.latest_trailer(first_slot) / TX_PERIOD + 1.0) * TX_PERIOD +
                          456.0 * TX_PERIOD;
      end
      word = '{10'd0, 10'd0};
      if (first_slot >= 0 && t >= first_word_time - 0.5) begin
        cycle = cycles(t - first_word_time);
        slot = first_slot + int'(cycle / 144);
        w = int'(cycle % 144);
        if (slot < tb_top.num_slots)
          for (int j = 0; j < 2; j++) begin
            word[j] = tb_top.frames.expected[j][slot * 144 + w];
            if (slot == bad_slot && j == 0 && w == 30) word[j] = word[j] ^ 10'h001;
          end
      end
      for (int l = 0; l < 5; l++) begin
        tx_data[l] = word[0][2 * l + 1];
        tx_data[5 + l] = word[1][2 * l + 1];
      end
      fork
        begin
          #(TX_PERIOD / 4.0) tx_clk = 2'b11;
          #(TX_PERIOD / 4.0);
          for (int l = 0; l < 5; l++) begin
            tx_data[l] = word[0][2 * l];
            tx_data[5 + l] = word[1][2 * l];
          end
          #(TX_PERIOD / 4.0) tx_clk = 2'b00;
        end
      join_none
      k++;
    end
  end

endmodule
