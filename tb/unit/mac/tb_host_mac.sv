// Host MAC testbench

`timescale 1ns / 1ps

module tb_host_mac;
  import ff_pkg::*;
  import mac_pkg::*;

  localparam int PHY_DELAY = 16;

  // Clocks: the PHY clock runs a little fast against the local one
  logic mac_tx_clk = 1'b0, mac_tx90_clk = 1'b0, rgmii_rxc = 1'b0, proc_clk = 1'b0;
  always #4.000 mac_tx_clk = ~mac_tx_clk;
  always @(mac_tx_clk) mac_tx90_clk <= #2.000 mac_tx_clk;
  always #3.999 rgmii_rxc = ~rgmii_rxc;
  always #5.556 proc_clk = ~proc_clk;

  logic mac_rst = 1'b1, proc_rst = 1'b1;

  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;
  wire        rgmii_txc, rgmii_tx_ctl, mdc, mdio, phy_reset_n;
  wire  [3:0] rgmii_txd;

  logic     bus_req_valid, bus_req_ready, bus_rsp_valid;
  bus_req_t bus_req;
  bus_rsp_t bus_rsp;
  logic [NUM_COUNTS-1:0][2:0] count_inc;

  host_mac #(.PHY_DELAY(PHY_DELAY)) dut (
    .mac_tx_clk(mac_tx_clk), .mac_tx90_clk(mac_tx90_clk), .mac_rst(mac_rst), .board_id(4'd5),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
    .proc_clk(proc_clk), .proc_rst(proc_rst),
    .bus_req_valid(bus_req_valid), .bus_req(bus_req), .bus_req_ready(bus_req_ready),
    .bus_rsp_valid(bus_rsp_valid), .bus_rsp(bus_rsp), .count_inc(count_inc)
  );

  string dir;
  int    out;
  int    errors = 0;

  task automatic error(input string text);
    $fdisplay(out, "ERROR %s", text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // Register responder: 1024 words, bit 19 set is refused. A request can be
  // kept waiting for ready_wait cycles and its response for bus_wait more.
  logic [31:0] memory [1024];
  int          bus_wait = 0, ready_wait = 0, presented = 0;
  int          countdown;
  logic        taken;
  bus_req_t    held;

  initial for (int i = 0; i < 1024; i++) memory[i] = 32'h1000_0000 + i;

  assign bus_req_ready = !proc_rst && !taken && (presented >= ready_wait);

  always @(posedge proc_clk) begin
    if (proc_rst || !bus_req_valid || bus_req_ready) presented <= 0;
    else                                             presented <= presented + 1;
  end

  always @(posedge proc_clk or posedge proc_rst) begin
    if (proc_rst) begin
      taken         <= 1'b0;
      countdown     <= 0;
      bus_rsp_valid <= 1'b0;
      bus_rsp       <= '0;
    end else begin
      bus_rsp_valid <= 1'b0;
      if (bus_req_valid && bus_req_ready) begin
        taken     <= 1'b1;
        held      <= bus_req;
        countdown <= bus_wait + 1;
      end else if (taken) begin
        countdown <= countdown - 1;
        if (countdown == 1) begin
          taken         <= 1'b0;
          bus_rsp_valid <= 1'b1;
          bus_rsp.error <= held.addr[19];
          bus_rsp.rdata <= (held.write || held.addr[19]) ? 32'h0 : memory[held.addr[9:0]];
          if (held.write && !held.addr[19]) memory[held.addr[9:0]] <= held.wdata;
          if (held.write) $fdisplay(out, "bus W %05x %08x", held.addr, held.wdata);
          else            $fdisplay(out, "bus R %05x 00000000", held.addr);
        end
      end
    end
  end

  // Hold a request steady until it is taken
  bus_req_t last_req;
  logic     last_waiting = 1'b0;
  always @(posedge proc_clk) begin
    if (last_waiting && !proc_rst && (!bus_req_valid || bus_req != last_req))
      error("bus request changed before it was taken");
    last_waiting <= bus_req_valid && !bus_req_ready && !proc_rst;
    last_req     <= bus_req;
  end

  // Count totals
  int counts [NUM_COUNTS];
  initial for (int i = 0; i < NUM_COUNTS; i++) counts[i] = 0;
  always @(posedge proc_clk) begin
    for (int i = 0; i < NUM_COUNTS; i++) counts[i] += int'(count_inc[i]);
  end

  // Capture transmitted frames
  logic [7:0] frame [2048];
  int         frame_length = 0, gap = 0, frames = 0;
  logic [3:0] low_nibble;
  logic       enabled;

  always @(posedge rgmii_txc) begin
    low_nibble <= rgmii_txd;
    enabled    <= rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (enabled !== rgmii_tx_ctl && !mac_rst) error("TX_CTL differs between the two edges");
    if (enabled === 1'b1) begin
      if (frame_length < 2048) frame[frame_length] = {rgmii_txd, low_nibble};
      frame_length++;
    end else begin
      if (frame_length > 0) begin
        $fwrite(out, "frame %0d ", gap);
        for (int i = 0; i < frame_length && i < 2048; i++) $fwrite(out, "%02x", frame[i]);
        $fwrite(out, "\n");
        frames++;
        $display("frame %0d: %0d bytes after a gap of %0d", frames, frame_length, gap);
        frame_length = 0;
        gap = 0;
      end
      gap++;
    end
  end

  // Receive side driver
  logic [7:0] bytes [1 << 20];

  task automatic send_byte(input logic [7:0] value, input logic valid, input logic line_error);
    @(negedge rgmii_rxc);
    #1 rxd = value[3:0];
    rx_ctl = valid;
    @(posedge rgmii_rxc);
    #1 rxd = value[7:4];
    rx_ctl = valid ^ line_error;
  endtask

  task automatic send_frame(input int offset, input int length, input int error_at);
    for (int i = 0; i < length; i++) send_byte(bytes[offset + i], 1'b1, (i + 1 == error_at));
    send_byte(8'h00, 1'b0, 1'b0);
  endtask

  // Resets on their own clocks. A forked reset reads its times from these
  // variables, which only the next command of its kind changes.
  int proc_reset_delay, proc_reset_length, mac_reset_delay, mac_reset_length;

  task automatic pulse_proc_reset(input int delay, input int length);
    repeat (delay) @(posedge proc_clk);
    #0.1 proc_rst = 1'b1;
    repeat (length) @(posedge proc_clk);
    #0.1 proc_rst = 1'b0;
  endtask

  task automatic pulse_mac_reset(input int delay, input int length);
    repeat (delay) @(posedge mac_tx_clk);
    #0.1 mac_rst = 1'b1;
    repeat (length) @(posedge mac_tx_clk);
    #0.1 mac_rst = 1'b0;
  endtask

  // No unknown control output once the domains are out of reset, which only a
  // four-state simulator can show. The XOR reduction stands in for $isunknown,
  // which Icarus 13 evaluates as true in a condition.
  logic started = 1'b0;

  always @(negedge mac_tx_clk) begin
    if (started && !mac_rst && (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n, mdc}) === 1'bx)
      error($sformatf("unknown RGMII or PHY output %b", {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_reset_n, mdc}));
  end

  always @(negedge proc_clk) begin
    if (started && !proc_rst && (^{bus_req_valid, count_inc}) === 1'bx)
      error($sformatf("unknown register bus or count output %b %b", bus_req_valid, count_inc));
    if (started && !proc_rst && bus_req_valid && (^bus_req) === 1'bx)
      error("unknown register bus request");
  end

  // PHY pins
  int phy_cycles = 0;
  always @(posedge mac_tx_clk) begin
    if (mac_rst) phy_cycles <= 0;
    else if (!phy_reset_n) phy_cycles <= phy_cycles + 1;
    if (mac_rst && phy_reset_n) error("phy_reset_n high during the MAC reset");
    if (mdc !== 1'b0) error("mdc not low");
  end

  initial begin
    int script, op, a, b, c, n, waited;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    out = $fopen({dir, "/observed.txt"}, "w");
    $readmemh({dir, "/bytes.hex"}, bytes);
    script = $fopen({dir, "/script.txt"}, "r");
    if (script == 0) $fatal(1, "no script");

    repeat (10) @(posedge proc_clk);
    #0.1 proc_rst = 1'b0;
    repeat (10) @(posedge mac_tx_clk);
    #0.1 mac_rst = 1'b0;
    repeat (PHY_DELAY + 40) @(posedge mac_tx_clk);
    if (phy_reset_n !== 1'b1) error("phy_reset_n not released");
    if (phy_cycles != PHY_DELAY) error($sformatf("PHY released after %0d cycles", phy_cycles));
    if (mdio !== 1'bz) error("mdio driven");
    started = 1'b1;

    forever begin
      n = $fscanf(script, "%d %d %d %d", op, a, b, c);
      if (n != 4) begin
        error("script ends without its end line");
        break;
      end
      if (op == 9) break;
      case (op)
        1: send_frame(a, b, c);
        2: repeat (a) send_byte(8'h00, 1'b0, 1'b0);
        3: begin
          waited = 0;
          while (frames < a && waited < 400000) begin
            @(posedge mac_tx_clk);
            waited++;
          end
          if (frames < a) error($sformatf("timed out waiting for response %0d", a));
        end
        4: begin
          proc_reset_delay  = a;
          proc_reset_length = b;
          fork
            pulse_proc_reset(proc_reset_delay, proc_reset_length);
          join_none
        end
        5: begin
          if (a == 0) pulse_mac_reset(0, b);
          else begin
            mac_reset_delay  = a;
            mac_reset_length = b;
            fork
              pulse_mac_reset(mac_reset_delay, mac_reset_length);
            join_none
          end
        end
        6: bus_wait = a;
        7: ready_wait = a;
        default: error($sformatf("unknown script command %0d", op));
      endcase
    end

    repeat (3000) @(posedge mac_tx_clk);
    for (int i = 0; i < NUM_COUNTS; i++) $fdisplay(out, "count %0d %0d", i, counts[i]);
    $fdisplay(out, "done");
    $fclose(out);
    $display("%0d frames received, %0d testbench errors", frames, errors);
    $finish;
  end

endmodule
