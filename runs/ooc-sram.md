# SRAM controller out of context

The fabric part of the SRAM controller (`sram_core`, everything except the I/O
registers and the ODDRX1F of `sram_io`) was synthesized alone with `synth_ecp5`
(yosys 0.69, `read_slang`) and placed and routed with nextpnr-ecp5 0.11 out of
context for the LFE5U-85F, speed 8, CABGA756, static placer, seeds 1, 2 and 3
side by side. The source was the uncommitted working tree on top of commit 5d5051e.

    sh flow/ooc.sh sram_core 200 OUT "1 2 3" rtl/common/sync_level.sv \
      rtl/common/reset_sync.sv rtl/common/handshake_cross.sv rtl/common/pulse_cross.sv \
      rtl/common/async_fifo.sv rtl/sram/sram_cells.sv rtl/sram/sram_tap_in.sv \
      rtl/sram/sram_tap_out.sv rtl/sram/sram_prefetch.sv rtl/sram/sram_engine.sv \
      rtl/sram/sram_proc_side.sv rtl/sram/sram_core.sv

`flow/ooc.sh` passes one `--freq` to nextpnr, which applies it to every clock
of the netlist. All seven clocks (`sram_clk`, `proc_clk`, `tx_clk` and the four
`rx_clk`) were therefore constrained to 200 MHz. The target is 200 MHz for
`sram_clk` only, a third above its 150 MHz. The other clocks are held here to
their own targets, 120 MHz for `proc_clk` and 160 MHz for the receive and
transmit clocks, which the 200 MHz runs exceed. The I/O registers, the pin timing and the
routes from the input registers into the engine are not part of these figures,
because IOLOGIC cells cannot be placed out of context.

## Result

`sram_clk` misses 200 MHz on all three seeds, at 182 to 185 MHz. It meets its
150 MHz operating clock with at least 1.1 ns of slack.

```
report-1.json:
  clock proc_clk                                   194.33 MHz against   200.00 MHz  MISSED
  clock rx_clk[0]                                  210.00 MHz against   200.00 MHz  met
  clock sram_clk                                   184.50 MHz against   200.00 MHz  MISSED
  clock tx_clk                                     213.04 MHz against   200.00 MHz  met
```

| Seed | LUT4 | CCU2C | FF | DP16KD | sram_clk Fmax (MHz) | proc_clk | slowest rx_clk | tx_clk |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,019 | 173 | 1,760 | 4 | 184.50 | 194.33 | 206.53 | 213.04 |
| 2 | 1,019 | 173 | 1,760 | 4 | 182.18 | 197.12 | 204.92 | 209.86 |
| 3 | 1,019 | 173 | 1,760 | 4 | 182.52 | 195.12 | 207.43 | 212.31 |

LUT4, CCU2C and FF are the synthesis counts, the same for every seed. The
capture FIFOs add 45 TRELLIS_DPR16X4, and packing gives 1,785 TRELLIS_COMB.

The worst `sram_clk` path on each seed has four LUT levels, 0.72 to 0.93 ns of
logic and 4.2 to 4.3 ns of routing (5.42 to 5.49 ns in all), from the request
crossing or the mode register through the request decode into the answer and
mode registers. The `proc_clk` limit is the clock-to-output delay of the
prefetch block RAM (4.26 ns) into the `play_word` register, which is fine for
the 120 MHz target.

## Attempts

| Run | Change before the run | Seeds | sram_clk Fmax (MHz) | Worst path |
|---|---|---|---|---|
| 1 | first complete version | 1, 2, 3 | 114.09, 111.79, 111.97 | FIFO read level through the link mux and the capture end into the FIFO reset enables |
| 2 | each FIFO emptied into a register every cycle, frame completion decoded there, full flag from a flop | 1 | 173.46 | 32-bit compare of the `PLAY_EVENTS` write |
| 3 | range check of the write decoded as the request arrives | 1 | 172.00 | mode decode of the executed request into the start enables |
| 4 | request decoded into flags as it arrives | 1 | 182.88 | capture end into the FIFO enable flops |
| 5 | FIFO enables and playback mode one cycle behind the mode | 1 | 180.57 | wake flag and request execute into the start enables |
| 6 | request executed from a flop | 1 | 183.22 | last-event compare with a subtracter |
| 7 | last event kept as a register | 1 | 188.08 | mode decode through the link mux |
| 8 | mode held one-hot | 1, 2, 3 | 171.64, 150.44, 178.57 | link select mux of the capture streams into the mode enables |
| 9 | capture streams merged by an OR into one register, link loss from a flop | 1, 2, 3 | 184.50, 182.18, 182.52 | see above |

Run 9 is the source in the tree, and its development bench passes
(`tb/unit/sram/dev/run.sh`).

## Not met or not checked

The 200 MHz target for `sram_clk` is not met. The remaining paths are short in
logic and long in routing, so the next attempt is a placement constraint that
keeps the engine together near the top banks in the full image, followed by
duplicating the mode flags that drive the widest enables. The I/O register
packing (OFS1P3BX, OFS1P3DX, IFS1P3DX and the tristate registers) was checked
only in synthesis, where all 139 registers carry their I/O attribute. Neither
the packing nor the pin budget has been checked in a placed image.
