// Probes inside the design

// Time at which the register bus left the board reset
real bus_release_time = -1.0;

always @(negedge dut.proc_base_rst) bus_release_time = $realtime;

// The request held across the release must be taken at the first edge after it
task automatic check_first_access(input string what);
  real period = 1.0e6 / 90.0;
  if (bus_release_time < 0.0) fail({what, ": the bus reset release was not seen"});
  else if (host.accept_time - bus_release_time > period + 1.0)
    fail($sformatf("%s: request taken %0.1f ns after the bus left reset, more than one cycle", what,
                   (host.accept_time - bus_release_time) / 1000.0));
  else $display("%s: request taken %0.1f ns after the bus left reset", what,
                (host.accept_time - bus_release_time) / 1000.0);
endtask

// Completion marks and buffer writes of the transmit buffers, per link and half
real        mark_time  [2][2];
logic [7:0] mark_event [2][2];
bit         mark_set   [2][2];
real        write_time [2][2];
int         margin_failures = 0;
real        margin_min = 1.0e9;

for (genvar j = 0; j < 2; j++) begin : buffer_probe
  for (genvar b = 0; b < 2; b++) begin : half
    always @(posedge dut.proc_clk) begin
      if (dut.mark_valid[j][b] && (!mark_set[j][b] || mark_event[j][b] != dut.mark_event[j][b])) begin
        mark_time[j][b]  = $realtime;
        mark_event[j][b] = dut.mark_event[j][b];
      end
      mark_set[j][b] = dut.mark_valid[j][b];
      if (dut.buf_we[j] && dut.buf_addr[j][5] == b) write_time[j][b] = $realtime;
    end
  end
end

// A data frame's buffer must be marked complete 4 transmit cycles before its first word
task automatic check_fill_margin(input int slot);
  longint start;
  logic [9:0] second;
  logic [7:0] ev;
  int half;
  real margin;
  if (!frames.have_reference || frames.mode[slot] == 0) return;
  for (int j = 0; j < 2; j++) begin
    start = frames.find(j, frames.reference_time + real'(144 * (slot - frames.reference_slot)) * TX_PERIOD);
    if (start < 0) continue;
    second = frames.got_word(j, start + 1);
    if (second[8]) continue;
    ev = second[7:0];
    half = ev[0];
    margin = (frames.time_at(j, start) - mark_time[j][half]) / TX_PERIOD;
    if (margin < margin_min) margin_min = margin;
    if (mark_event[j][half] != ev) begin
      fail($sformatf("slot %0d link %0d: data frame of event %0d, buffer %0d is marked for event %0d",
                     slot, j, ev, half, mark_event[j][half]));
      margin_failures++;
    end else if (margin < fill_margin) begin
      fail($sformatf("slot %0d link %0d: buffer marked %0.2f transmit cycles before the first word", slot, j,
                     margin));
      margin_failures++;
    end else if (write_time[j][half] > mark_time[j][half]) begin
      fail($sformatf("slot %0d link %0d: buffer written after its mark", slot, j));
      margin_failures++;
    end
  end
endtask

// Trailer marker flips and transmit timer wraps, for the timing diagnosis
real marker_flip [4][16];
int  marker_count [4];
real timer_wrap [16];
int  wrap_count = 0;

for (genvar k = 0; k < 4; k++) begin : marker_probe
  always @(dut.trailer_toggle[k]) begin
    marker_flip[k][marker_count[k] % 16] = $realtime;
    marker_count[k]++;
  end
end

// The timer wraps to 0 at the edge where it reads 143
always @(posedge dut.tx_clk_int)
  if (dut.tx_slot_pos == 8'd143) begin
    timer_wrap[wrap_count % 16] = $realtime;
    wrap_count++;
  end

// First recorded flip of link k, or wrap for k = 4, at or after time t, negative if none
function automatic real first_after(input int k, input real t);
  real best = -1.0;
  real value;
  for (int i = 0; i < 16; i++) begin
    if (k < 4 && i >= marker_count[k]) break;
    if (k == 4 && i >= wrap_count) break;
    value = k < 4 ? marker_flip[k][i] : timer_wrap[i];
    if (value >= t && (best < 0.0 || value < best)) best = value;
  end
  return best;
endfunction

// Report where the internal references sit against the pins
task automatic report_timing(input int slot);
  real t, flip;
  for (int k = 0; k < 4; k++) begin
    if (link_off[k]) continue;
    case (k)
      0: t = link[0].tx.trailer_end(slot, 1'b1);
      1: t = link[1].tx.trailer_end(slot, 1'b1);
      2: t = link[2].tx.trailer_end(slot, 1'b1);
      default: t = link[3].tx.trailer_end(slot, 1'b1);
    endcase
    flip = first_after(k, t - 20.0 * TX_PERIOD);
    $display("timing: slot %0d link %0d trailer marker flips %0.2f transmit cycles after its trailer ends at the pins",
             slot, k, (flip - t) / TX_PERIOD);
  end
  flip = first_after(4, latest_trailer(slot) - 20.0 * TX_PERIOD);
  $display("timing: slot %0d transmit timer reaches position 0 %0.2f cycles after the latest trailer ends at the pins",
           slot, (flip - latest_trailer(slot)) / TX_PERIOD);
endtask

`ifndef FF_TB_MOCK
// Log every work part that an engine takes, for comparison with the model's trace
int parts_fd = 0;

initial begin
  string path;
  if ($value$plusargs("parts=%s", path)) parts_fd = $fopen(path, "w");
end

for (genvar e = 0; e < 8; e++) begin : part_probe
  always @(posedge dut.proc_clk)
    if (parts_fd != 0 && dut.part_valid[e] && dut.part_ready[e])
      $fdisplay(parts_fd, "%0d %0d %0d %0d %0d %012h %0d %0d %0d %0d %0d", part_slot(), e, dut.part[e].order,
                dut.part[e].first_seed, dut.part[e].num_seeds, dut.part[e].seed_mask, dut.part[e].last_tests,
                dut.part[e].truncated, dut.part[e].last_part, dut.part[e].n_inner, dut.part[e].n_outer);
end

// Log every graded track at the sorter input
int graded_fd = 0;

initial begin
  string path;
  if ($value$plusargs("graded=%s", path)) graded_fd = $fopen(path, "w");
end

for (genvar g = 0; g < 2; g++) begin : graded_probe
  always @(posedge dut.proc_clk)
    if (graded_fd != 0 && dut.score_valid[g])
      $fdisplay(graded_fd, "%0d %0d %0d %0d %020h", graded_slot(dut.score_track[g].slot_tag), g, dut.score_track[g].order,
                dut.score_track[g].grade_sum, dut.score_track[g].word);
end

// Input slot of a graded track: the latest closed slot whose event number matches its tag
function automatic int graded_slot(input logic [1:0] tag);
  int s = 0;
  while (latest_trailer(s + 1) < $realtime) s++;
  for (int back = 0; back < 4; back++)
    if (s - back >= 0 && frames.event_num[s - back][1:0] == tag) return s - back;
  return -1;
endfunction

// Input slot whose event the dispatcher is working on: the last one closed
function automatic int part_slot();
  int s = 0;
  while (latest_trailer(s + 1) < $realtime) s++;
  return s;
endfunction
`endif

`ifndef FF_TB_MOCK
// Release of the processing units' reset as the register block sees it
real units_release_time = -1.0;

always @(negedge dut.proc_rst_status) units_release_time = $realtime;

// Table writes around the end of a processing reset, in configure: refused while the units are in
// reset, accepted from the first edge after. Four start offsets make one write meet that edge.
task automatic check_reset_access();
  real period = 1.0e6 / 90.0;
  logic error;
  logic [31:0] rdata;
  bit ok;
  bit first_hit = 1'b0;
  int wrong = 0;
  real decided;
  for (int offset = 0; offset < 4; offset++) begin
    bus_write(REG_RESET, 32'd1, 1'b0, "reset access");
    #(20.0 * period);
    units_release_time = -1.0;
    bus_write(REG_RESET, 32'd0, 1'b0, "reset access");
    #(real'(offset) * period);
    for (int i = 0; i < 6; i++) begin
      host.access(1'b1, table_addr[0], table_data[0], error, rdata, ok);
      if (!ok) begin
        fail("reset access: table write timed out");
        return;
      end
      // The register block decides a write in the cycle after it takes it
      decided = host.accept_time + period;
      if (units_release_time > 0.0 && decided > units_release_time + 1.0) begin
        if (error) begin
          wrong++;
          $display("FAIL reset access: write decided %0.1f ns after the units left reset was refused",
                   (decided - units_release_time) / 1000.0);
        end
        if (decided - units_release_time < period + 1.0) first_hit = 1'b1;
      end else if (!error) begin
        wrong++;
        $display("FAIL reset access: write decided while the units were in reset was accepted");
      end
    end
  end
  if (wrong > 0) fail($sformatf("reset access: %0d table writes got the wrong status around the processing reset", wrong));
  if (!first_hit) fail("reset access: no table write met the first cycle after the processing reset");
  if (wrong == 0 && first_hit)
    $display("reset access: table writes refused during the processing reset, accepted from the first cycle after it");
endtask
`endif

`ifndef FF_TB_MOCK
// Unknown outputs once the board reset has ended and both PLLs have locked. The check arms when
// the base reset synchronizers have released, because the DDR output models have no GSR and hold
// X until their first edge. The SRAM data bus is checked by its drive enables and the bits that
// are driven, MDIO through the testbench pull-up, because the design never drives it.
bit  pins_armed = 1'b0;
bit  pins_unknown = 1'b0;
real pins_armed_time = -1.0;

`ifdef FF_NETLIST
// The netlist is flat, and its two-state run has no unknown bit to find
wire [35:0]  sram_dq_hold   = '0;
`else
wire [35:0]  sram_dq_hold   = dut.sram.io.dq_hold;
`endif
wire [35:0]  sram_dq_driven = sram_dq_hold | sram_dq;
wire [132:0] pin_bits = {tx_clk, tx_data, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n,
                         sram_clk, sram_cke_n, sram_ce_n, sram_adv_ld_n, sram_we_n, sram_oe_n, sram_bw_n,
                         sram_zz, sram_a, led, sram_dq_hold, sram_dq_driven};

always @(rst_n or dut.dist_locked or dut.osc_locked or dut.proc_base_rst or dut.tx_base_rst or
         dut.mac_rst or dut.sram_rst)
  if (rst_n !== 1'b1 || dut.dist_locked !== 1'b1 || dut.osc_locked !== 1'b1) begin
    pins_armed = 1'b0;
  end else if (!pins_armed && dut.proc_base_rst === 1'b0 && dut.tx_base_rst === 1'b0 &&
               dut.mac_rst === 1'b0 && dut.sram_rst === 1'b0) begin
    pins_armed = 1'b1;
    pins_armed_time = $realtime;
    $display("pins: out of reset with both PLLs locked at %0.3f us, unknown outputs checked from here",
             $realtime / 1.0e6);
  end

// Name of the first unknown bit of a pin group, empty if every bit is known
function automatic string pin_name(input string name, input logic [35:0] value, input int width);
  for (int i = 0; i < width; i++)
    if ($isunknown(value[i])) begin
      if (width == 1) return name;
      return $sformatf("%0s[%0d]", name, i);
    end
  return "";
endfunction

function automatic string unknown_pin();
  string name;
  name = pin_name("tx_clk", 36'(tx_clk), 2);
  if (name == "") name = pin_name("tx_data", 36'(tx_data), 10);
  if (name == "") name = pin_name("rgmii_txc", 36'(rgmii_txc), 1);
  if (name == "") name = pin_name("rgmii_tx_ctl", 36'(rgmii_tx_ctl), 1);
  if (name == "") name = pin_name("rgmii_txd", 36'(rgmii_txd), 4);
  if (name == "") name = pin_name("mdc", 36'(mdc), 1);
  if (name == "") name = pin_name("mdio", 36'(mdio), 1);
  if (name == "") name = pin_name("phy_reset_n", 36'(phy_reset_n), 1);
  if (name == "") name = pin_name("sram_clk", 36'(sram_clk), 1);
  if (name == "") name = pin_name("sram_cke_n", 36'(sram_cke_n), 1);
  if (name == "") name = pin_name("sram_ce_n", 36'(sram_ce_n), 1);
  if (name == "") name = pin_name("sram_adv_ld_n", 36'(sram_adv_ld_n), 1);
  if (name == "") name = pin_name("sram_we_n", 36'(sram_we_n), 1);
  if (name == "") name = pin_name("sram_oe_n", 36'(sram_oe_n), 1);
  if (name == "") name = pin_name("sram_bw_n", 36'(sram_bw_n), 4);
  if (name == "") name = pin_name("sram_zz", 36'(sram_zz), 1);
  if (name == "") name = pin_name("sram_a", 36'(sram_a), 21);
  if (name == "") name = pin_name("led", 36'(led), 8);
  if (name == "") name = pin_name("sram_dq drive enable", sram_dq_hold, 36);
  if (name == "") name = pin_name("sram_dq", sram_dq_driven, 36);
  return name;
endfunction

// Report the first unknown pin only, the ones after it are usually its consequence. Look again
// 1 ps later, because a data pin is briefly z while its drive enable has already changed.
always @(pin_bits or pins_armed)
  if (pins_armed && !pins_unknown && $isunknown(pin_bits)) begin
    #0.001;
    if (pins_armed && !pins_unknown && $isunknown(pin_bits)) begin
      pins_unknown = 1'b1;
      fail($sformatf("pins: %0s is unknown at %0.3f us, %0.3f us after the reset ended", unknown_pin(),
                     $realtime / 1.0e6, ($realtime - pins_armed_time) / 1.0e6));
      if ($test$plusargs("stop_at_unknown")) finish_case();
    end
  end

task automatic report_pins();
  if (pins_armed_time < 0.0) fail("pins: the board reset never ended with both PLLs locked");
  else if (!pins_unknown)
    $display("pins: no output unknown from %0.3f us to the end", pins_armed_time / 1.0e6);
endtask
`endif
