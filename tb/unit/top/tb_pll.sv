// PLL settings testbench on the EHXPLLL model

`timescale 1ns / 1ps

module tb_pll;

  logic clk_dist = 1'b0, osc_clk = 1'b0, rst = 1'b1;
  always #12.5 clk_dist = ~clk_dist;
  always #4 osc_clk = ~osc_clk;

  logic tx_clk, tx90_clk, proc_clk, dist_locked;
  logic mac_tx_clk, mac_tx90_clk, sram_clk, sram_out_clk, osc_locked;

  pll_dist pll_a (
    .clk_in(clk_dist), .rst(rst), .tx_clk(tx_clk), .tx90_clk(tx90_clk),
    .proc_clk(proc_clk), .locked(dist_locked)
  );

  pll_osc pll_b (
    .clk_in(osc_clk), .rst(rst), .mac_tx_clk(mac_tx_clk), .mac_tx90_clk(mac_tx90_clk),
    .sram_clk(sram_clk), .sram_out_clk(sram_out_clk), .locked(osc_locked)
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

  // Record the first and last rising edge of each output while locked
  realtime first [8], last [8];
  int      edges [8];

  task automatic record(input int n);
    if (edges[n] == 0) first[n] = $realtime;
    last[n] = $realtime;
    edges[n]++;
  endtask

  always @(posedge tx_clk)       if (dist_locked) record(0);
  always @(posedge tx90_clk)     if (dist_locked) record(1);
  always @(posedge proc_clk)     if (dist_locked) record(2);
  always @(posedge clk_dist)     if (dist_locked) record(3);
  always @(posedge mac_tx_clk)   if (osc_locked)  record(4);
  always @(posedge mac_tx90_clk) if (osc_locked)  record(5);
  always @(posedge sram_clk)     if (osc_locked)  record(6);
  always @(posedge sram_out_clk) if (osc_locked)  record(7);

  // Count transmit and processing edges that fall at the same instant
  realtime last_tx = -1.0, last_proc = -1.0;
  int      together = 0;
  always @(posedge tx_clk) if (dist_locked) begin
    if ($realtime - last_proc < 0.002) together++;
    last_tx = $realtime;
  end
  always @(posedge proc_clk) if (dist_locked) begin
    if ($realtime - last_tx < 0.002) together++;
    last_proc = $realtime;
  end

  function automatic real period(input int n);
    return (last[n] - first[n]) / (edges[n] - 1);
  endfunction

  // Delay of output b behind output a, folded into one period of b
  function automatic real lag(input int a, input int b);
    real d = first[b] - first[a];
    while (d < 0.0) d += period(b);
    while (d >= period(b)) d -= period(b);
    return d;
  endfunction

  initial begin
    for (int n = 0; n < 8; n++) edges[n] = 0;
    #200 rst = 1'b0;
    #100000;
    check(dist_locked && osc_locked, "both PLLs lock");
    check(period(0) > 8.3323 && period(0) < 8.3343, $sformatf("tx period %0.4f ns", period(0)));
    check(period(1) > 8.3323 && period(1) < 8.3343, $sformatf("tx90 period %0.4f ns", period(1)));
    check(period(2) > 11.1101 && period(2) < 11.1121, $sformatf("proc period %0.4f ns", period(2)));
    check(lag(0, 1) > 2.080 && lag(0, 1) < 2.087, $sformatf("tx90 lags tx by %0.3f ns (2.083)", lag(0, 1)));
    check(edges[0] * 3 - edges[2] * 4 >= -4 && edges[0] * 3 - edges[2] * 4 <= 4,
          $sformatf("tx and proc edges in the ratio 4:3 (%0d, %0d)", edges[0], edges[2]));
    check(lag(3, 0) < 0.002 || lag(3, 0) > 8.332, $sformatf("tx edges on the input edges (%0.3f)", lag(3, 0)));
    check(together * 3 - edges[2] >= -3 && together * 3 - edges[2] <= 3,
          $sformatf("every third proc edge meets a tx edge (%0d of %0d)", together, edges[2]));
    check(period(4) > 7.999 && period(4) < 8.001, $sformatf("mac_tx period %0.4f ns", period(4)));
    check(lag(4, 5) > 1.997 && lag(4, 5) < 2.003, $sformatf("mac_tx90 lags mac_tx by %0.3f ns (2.000)", lag(4, 5)));
    check(period(6) > 6.6657 && period(6) < 6.6677, $sformatf("sram period %0.4f ns", period(6)));
    check(lag(6, 7) > 2.997 && lag(6, 7) < 3.003, $sformatf("sram_out lags sram by %0.3f ns (3.000)", lag(6, 7)));

    // A PLL reset drops the lock
    rst = 1'b1;
    #100;
    check(!dist_locked && !osc_locked, "PLL reset drops the lock");

    $display("pll: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
