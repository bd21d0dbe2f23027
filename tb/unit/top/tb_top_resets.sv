// Top-level clocks, resets and register access testbench

`timescale 1ns / 1ps

module tb_top_resets;
  import ff_pkg::*;

  logic clk_dist = 1'b0, osc_clk = 1'b0, rst_n = 1'b0;
  always #12.5 clk_dist = ~clk_dist;
  always #4 osc_clk = ~osc_clk;

  logic     proc_clk, req_valid = 1'b0, req_ready, rsp_valid;
  bus_req_t req = '0;
  bus_rsp_t rsp;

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
    .sim_proc_clk(proc_clk), .sim_req_valid(req_valid), .sim_req(req), .sim_req_ready(req_ready),
    .sim_rsp_valid(rsp_valid), .sim_rsp(rsp),
    .clk_dist(clk_dist), .osc_clk(osc_clk), .rst_n(rst_n),
    .rx_clk(4'b0), .rx_data(24'b0), .tx_clk(tx_clk), .tx_data(tx_data),
    .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'b0),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .sram_clk(sram_clk), .sram_cke_n(sram_cke_n), .sram_ce_n(sram_ce_n),
    .sram_adv_ld_n(sram_adv_ld_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n), .sram_zz(sram_zz), .sram_a(sram_a), .sram_dq(sram_dq),
    .led(led), .board_id(4'h5)
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // One bus access on the processing clock
  task automatic access(input bit write, input logic [19:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    @(negedge proc_clk);
    req_valid = 1'b1;
    req = {write, addr, wdata};
    @(posedge proc_clk);
    while (!req_ready) @(posedge proc_clk);
    @(negedge proc_clk);
    req_valid = 1'b0;
    while (!rsp_valid) @(posedge proc_clk);
    #0.1;
    rdata = rsp.rdata;
    error = rsp.error;
  endtask

  task automatic write_reg(input logic [19:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused, error);
  endtask

  task automatic read_reg(input logic [19:0] addr, output logic [31:0] rdata, output bit error);
    access(1'b0, addr, '0, rdata, error);
  endtask

  // The transmit timer must count without a break through every domain
  // reset except the board reset
  logic [7:0] last_pos;
  bit         timer_broken = 1'b0, watch_timer = 1'b0, timer_moved = 1'b0;
  always @(posedge dut.tx_clk_int) begin
    if (watch_timer && !dut.tx_base_rst) begin
      if (dut.tx_slot_pos != ((last_pos == 8'd143) ? 8'd0 : last_pos + 8'd1) && !timer_moved)
        timer_broken = 1'b1;
    end
    last_pos <= dut.tx_slot_pos;
  end

  // Safe pin levels: PHY in reset, SRAM deselected, its clock enable high only in reset
  task automatic check_safe_pins(input string when, input bit in_reset);
    // A two-state simulator cannot see the released buses
    bit released;
`ifdef VERILATOR
    released = 1'b1;
`else
    released = (sram_dq === 36'hz) && (mdio === 1'bz);
`endif
    check(phy_reset_n === 1'b0 && sram_ce_n === 1'b1 && sram_we_n === 1'b1 && sram_oe_n === 1'b1 &&
          sram_bw_n === 4'hF && (sram_cke_n === 1'b1 || !in_reset) && released,
          $sformatf("%s: PHY held in reset, SRAM deselected, buses released (%b %b %b %b %h %b %h %b)", when,
                    phy_reset_n, sram_ce_n, sram_we_n, sram_oe_n, sram_bw_n, sram_cke_n, sram_dq, mdio));
  endtask

  logic [31:0] data;
  bit          err;
  int          waited;
  logic [7:0]  pos_at_reset;

  initial begin
    #1;
    check_safe_pins("in board reset", 1'b1);
    check(dut.proc_base_rst === 1'b1 && dut.tx_base_rst === 1'b1 && dut.proc_rst === 1'b1,
          "every domain in reset with the board reset");

    // Release the board reset; the domains follow the PLL lock
    #500 rst_n = 1'b1;
    waited = 0;
    while (dut.proc_base_rst !== 1'b0 && waited < 100000) begin
      #10 waited++;
    end
    check(dut.dist_locked === 1'b1 && dut.proc_base_rst === 1'b0, "processing reset ends after PLL A locks");

    // Access in the first cycle after the processing reset ends
    @(negedge proc_clk);
    req_valid = 1'b1;
    req = {1'b0, 20'h00000, 32'h0};
    @(posedge proc_clk);
    check(req_ready, "bus request accepted in the first cycle after reset");
    @(negedge proc_clk);
    req_valid = 1'b0;
    while (!rsp_valid) @(posedge proc_clk);
    #0.1;
    check(!rsp.error && rsp.rdata == 32'h4646_0100, $sformatf("identity %08x", rsp.rdata));

    repeat (20) @(posedge proc_clk);
    read_reg(20'h00005, data, err);
    check(!err && data[1:0] == 2'b11, $sformatf("both PLLs read locked (%08x)", data));
    read_reg(20'h00001, data, err);
    check(data == 32'h5, "board id read through its synchronizer");

    // Wait for the processing copy
    waited = 0;
    while (!dut.slot_aligned && waited < 1000) begin
      @(posedge proc_clk);
      waited++;
    end
    check(dut.slot_aligned, "processing copy aligned after the board reset");
    watch_timer = 1'b1;

    // Processing reset alone, in mid-run
    write_reg(20'h00002, 32'h1, err);
    check(!err, "start accepted");
    repeat (300) @(posedge proc_clk);
    check(dut.slot_run, "events accepted in the run state");
    write_reg(20'h00004, 32'h1, err);
    repeat (5) @(posedge proc_clk);
    check(dut.proc_rst && !dut.proc_base_rst && !dut.tx_rst && dut.link_rst == 4'hF,
          "processing reset holds the units and the link inputs, not the register block or transmit");
    check(!dut.slot_run && !dut.slot_aligned, "no event accepted while the processing units are in reset");
    write_reg(20'h00004, 32'h0, err);
    @(negedge dut.proc_rst);
    @(negedge proc_clk);
    req_valid = 1'b1;
    req = {1'b0, 20'h00003, 32'h0};
    @(posedge proc_clk);
    check(req_ready, "bus request accepted in the first cycle after the processing reset");
    @(negedge proc_clk);
    req_valid = 1'b0;
    while (!rsp_valid) @(posedge proc_clk);
    #0.1;
    check(!rsp.error && rsp.rdata[0] == 1'b1, "run state kept through a processing reset");
    check(!dut.slot_run, "no event accepted before the copy is aligned again");
    waited = 0;
    while (!dut.slot_run && waited < 400) begin
      @(posedge proc_clk);
      waited++;
    end
    check(dut.slot_run && dut.slot_pos == 7'd0, $sformatf("acceptance resumes at a slot boundary (%0d)", dut.slot_pos));

    // Transmit reset alone
    write_reg(20'h00004, 32'h2, err);
    repeat (5) @(posedge proc_clk);
    check(dut.tx_rst && !dut.tx_base_rst && !dut.proc_rst,
          $sformatf("transmit reset holds the transmitters only (%b %b %b)", dut.tx_rst, dut.tx_base_rst, dut.proc_rst));
    write_reg(20'h00004, 32'h0, err);
    repeat (5) @(posedge proc_clk);
    check(!dut.tx_rst, "transmit reset released");

    // Each link reset alone
    for (int k = 0; k < 4; k++) begin
      write_reg(20'h00004, 32'(1 << (2 + k)), err);
      repeat (5) @(posedge proc_clk);
      check(dut.link_rst == 4'(1 << k) && !dut.proc_rst, $sformatf("link %0d reset alone", k));
    end
    write_reg(20'h00004, 32'h0, err);

    // SRAM reset alone, MAC reset as a pulse
    write_reg(20'h00004, 32'h80, err);
    repeat (10) @(posedge proc_clk);
    check(dut.sram_rst && !dut.mac_rst && !dut.proc_rst,
          $sformatf("SRAM reset alone (%b %b %b)", dut.sram_rst, dut.mac_rst, dut.proc_rst));
    write_reg(20'h00004, 32'h40, err);
    repeat (2060) @(posedge proc_clk);
    check(dut.mac_rst && !dut.sram_rst, "MAC reset asserted after its delay");
    repeat (300) @(posedge proc_clk);
    check(!dut.mac_rst, "MAC reset ends by itself");
    check(!timer_broken, "transmit timer counted through every domain reset");

    // Stop, drain, phase write, align without links
    write_reg(20'h00002, 32'h2, err);
    waited = 0;
    while (!dut.regs.configure && waited < 2000) begin
      @(posedge proc_clk);
      waited++;
    end
    check(dut.regs.configure, "configure state after the drain");
    timer_moved = 1'b1;
    write_reg(20'h00006, 32'h0000_0310, err);
    check(!err, "phase write accepted in configure");
    repeat (10) @(posedge proc_clk);
    check(!dut.slot_aligned, "copy not aligned right after the phase change");
    waited = 0;
    while (!dut.slot_aligned && waited < 400) begin
      @(posedge proc_clk);
      waited++;
    end
    check(dut.slot_aligned && dut.slot_event == dut.tx_slot_event,
          $sformatf("copy realigned, events %0d and %0d", dut.slot_event, dut.tx_slot_event));
    write_reg(20'h00002, 32'h4, err);
    repeat (40) @(posedge proc_clk);
    read_reg(20'h00008, data, err);
    check(!err && data[2:0] == 3'b100, $sformatf("align with no locked link fails (%08x)", data));

    check_safe_pins("after the resets", 1'b0);

    // Board reset in mid-run clears the timer
    rst_n = 1'b0;
    #100;
    check(dut.tx_base_rst && dut.tx_slot_pos == 8'd0 && dut.tx_slot_event == 8'd0,
          "board reset clears the transmit timer");
    rst_n = 1'b1;

    $display("top resets: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL time-out");
    $display("top resets: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
