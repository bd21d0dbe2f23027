# Host MAC out-of-context timing

The host MAC (`host_mac`) was synthesized and then placed and routed alone at 165 MHz,
a third above the 125 MHz of `mac_tx_clk` and `rgmii_rxc`, with seeds 1 and 2 run side
by side. The same target applies to `proc_clk`, which carries only the processing side of
the register bus crossing and the count crossings. The IDDRX1F and ODDRX1F cells cannot
be placed out of context, so for these runs `mac_rgmii_rx.sv` and `mac_rgmii_tx.sv` were
copied with the cells renamed to fabric modules made from the simulation models
`tb/sim/ecp5/iddrx1f.v` and `tb/sim/ecp5/oddrx1f.v`. The pin timing of the RGMII port is
therefore not part of these figures.

```
yosys -p "read_verilog fabric_ddr.v" \
  -p "read_slang -D SYNTHESIS --top host_mac rtl/pkg/ff_pkg.sv rtl/mac/mac_pkg.sv \
      rtl/common/{sync_level,reset_sync,pulse_cross,count_cross,async_fifo}.sv \
      rtl/mac/{mac_ram,mac_rx_parse,mac_bus_bridge,mac_engine,mac_tx_frame}.sv \
      rtl/top/host_mac.sv mac_rgmii_rx.sv mac_rgmii_tx.sv" \
  -p "synth_ecp5 -top host_mac -json host_mac.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json host_mac.json \
  --placer static --seed S --freq 165 --report report-S.json
```

The last run (run 6) meets 165 MHz in every clock on both seeds.

```
report-1.json:
  clock mac_tx_clk                                 175.10 MHz against   165.00 MHz  met
  clock proc_clk                                   370.37 MHz against   165.00 MHz  met
  clock rgmii_rxc                                  171.32 MHz against   165.00 MHz  met
report-2.json:
  clock mac_tx_clk                                 171.88 MHz against   165.00 MHz  met
  clock proc_clk                                   352.98 MHz against   165.00 MHz  met
  clock rgmii_rxc                                  182.22 MHz against   165.00 MHz  met
```

The worst `mac_tx_clk` path is now the engine's decision into the response count (2.46 ns
logic, 3.25 ns routing), and the worst `rgmii_rxc` path is the frame list's write pointer
into the LUT RAM write enable inside `async_fifo` (1.51 ns logic, 4.33 ns routing).

## Attempts

| Run | Change before the run | mac_tx seed 1 | mac_tx seed 2 | rx seed 1 | rx seed 2 | Worst path |
|---|---|---|---|---|---|---|
| 1 | first complete version | 144.11 | 131.87 | 156.64 | 149.75 | transmit: IPv4 header sum of nine terms in one cycle; receive: length checks after the frame end in one cycle |
| 2 | receive checks in two register stages, header sum over four cycles | 149.08 | 147.99 | 168.66 | 167.14 | kept response RAM output (4.26 ns clock to output) into the frame word |
| 3 | both RAM outputs registered once in fabric, one wait state in the entry fetch | 155.23 | 162.47 | 170.33 | 152.16 | last-entry add and compare into the engine's register enables; frame list level into its write enable |
| 4 | last-entry flag one cycle ahead, frame list write from a registered decision | 160.75 | 151.91 | 186.05 | 175.35 | tag and number compares of the session decision into the engine's register enables |
| 5 | session compares one cycle ahead of the decision | 169.78 | 167.79 | 174.92 | 166.72 | as run 6 |
| 6 | rewrites for Icarus (no assignment patterns or enum ternaries, wires for instance outputs) | 175.10 | 171.88 | 171.32 | 182.22 | see above |

Figures are the final routed figures in MHz. `proc_clk` stayed above 290 MHz in every run.

| Resource (run 6) | Count |
|---|---|
| LUT4 (synthesis) | 1,573 |
| CCU2C (synthesis) | 230 |
| TRELLIS_DPR16X4 (synthesis) | 35 |
| LUT4 sites after packing (TRELLIS_COMB) | 2,397 |
| Flip-flops | 2,393 |
| Block RAM (DP16KD) | 2 |

The estimate for the MAC, register bus, SRAM spy and counters together is 5,200 LUTs and
12 block RAMs. The MAC alone uses 2,397 LUT sites and 2 block RAMs of it.

Not checked: hold times (the nextpnr logs of these runs contain no hold report), the routed delays of the crossings against the bounds in the specification,
seeds other than 1 and 2, and the I/O cells and pin timing.
