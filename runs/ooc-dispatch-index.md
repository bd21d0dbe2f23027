# Dispatcher out-of-context timing with stub indices in the results

The scan results (`scan_res_t`, 66 bits) now give each kept stub by its index in the bank
buffer, so the merge no longer carries 324-bit payloads. The payload memory, its two drains,
the bypass and the eight holding registers are gone. A stub store of its own (two copies of
the four link banks, 16 DP16KD) is written with the frame stages' stub writes and read for the
survivor that is issued, in the three cycles before its grid slot. The dispatcher was
synthesized and placed alone at 120 MHz with seeds 1, 2 and 3 side by side, before the change
(the repository version, run 11 of `runs/ooc-dispatch.md`) and after it.

```
sh flow/ooc.sh dispatcher 120 OUT "1 2 3" rtl/pkg/ff_pkg.sv rtl/dispatch/dispatch_pkg.sv \
  rtl/dispatch/dispatch_ram.sv rtl/dispatch/dispatch_filter.sv rtl/dispatch/dispatch_frame.sv \
  rtl/dispatch/dispatch_walk.sv rtl/dispatch/dispatch_emit.sv rtl/dispatch/dispatch_store.sv \
  rtl/dispatch/dispatch_merge.sv rtl/dispatch/dispatcher.sv
```

The "before" run has the same command without `dispatch_store.sv`.

| Resource | Before | After, first placement | After |
|---|---|---|---|
| LUT4 (synthesis) | 17,967 | 17,770 | 17,045 |
| CCU2C (synthesis) | 2,863 | 2,766 | 2,781 |
| TRELLIS_DPR16X4 (synthesis) | 644 | 836 | 836 |
| LUT4 sites after packing (TRELLIS_COMB) | 29,917 | 30,570 | 29,895 |
| Flip-flops | 12,154 | 8,420 | 8,420 |
| Block RAM (DP16KD) | 29 | 27 | 27 |
| MULT18X18D | 52 | 52 | 52 |
| Seed 1 / 2 / 3 (MHz) | 39.72 / 39.25 / 40.00 | 33.50 / 33.32 / 34.95 | 39.74 / 37.87 / 41.11 |

The target is not met, as before. In the final version the worst path of all three seeds is
the emitter's seed mask search into `part_out` again, the path that `runs/ooc-dispatch.md`
describes.

```
report-1.json:
  clock clk                                         39.74 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     29895 of   83640   35.7%
  TRELLIS_FF        8420 of   83640   10.1%
  TRELLIS_RAMW       836 of   10455    8.0%
  DP16KD              27 of     208   13.0%
  MULT18X18D          52 of     156   33.3%
  path posedge clk -> posedge clk: 25.16 ns, 38 logic steps, u_emit.s_pos_TRELLIS_FF_Q_1 -> u_emit.part_out_TRELLIS_FF_Q_48
report-2.json:
  clock clk                                         37.87 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 26.41 ns, 40 logic steps, u_emit.s_pos_TRELLIS_FF_Q -> u_emit.part_out_TRELLIS_FF_Q_38
report-3.json:
  clock clk                                         41.11 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 24.33 ns, 40 logic steps, u_emit.s_pos_TRELLIS_FF_Q -> u_emit.part_out_TRELLIS_FF_Q_48
```

The flip-flops dropped by 3,734 and the block RAMs by 2 (18 payload RAMs out, 16 store RAMs
in), but the LUT4 count only by 922, and the packed LUT sites are unchanged. A synthesis of
`dispatch_merge` alone gives 6,781 LUT4, 939 flip-flops and no block RAM against 8,548 LUT4,
5,125 flip-flops and 18 block RAMs before. The payload path was mostly flip-flops and block
RAM. What remains in the merge is mostly the split merge and the result rings with their read
multiplexers. Trial syntheses of an intermediate version without either put them at about
4,000 and 2,000 LUT4.

## First placement of the new merge

The first placement after the change missed by more than the version before it. Its worst path
on seeds 1 and 2 ran from a part record through the split merge and the survivor choice into
the ring address, then through the ring and the link multiplexer into a held store word
(29.85 ns, 30 logic steps):

```
report-1.json:
  clock clk                                         33.50 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 29.85 ns, 30 logic steps, u_merge.g_prec[1].mem.0.4_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q -> u_merge.held2_TRELLIS_FF_Q_23
report-2.json:
  clock clk                                         33.32 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 30.01 ns, 30 logic steps, u_merge.g_prec[5].mem.0.4_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q -> u_store.g_copy[1].g_link[3].u_ram.mem.0.0_DOA2_TRELLIS_FF_Q
```

The ring was addressed with the survivor taken, which for a survivor taken on arrival comes
from the merge of that cycle, although the ring output is used only for a survivor that has
waited. The fix addresses the ring from the survivor FIFO head, so no path runs from the
arrivals into the ring. The merge's own paths are then shorter than the emitter's on every
seed. Their length is not reported, because nextpnr gives only the worst path of each clock.

An earlier synthesis, with the winner's stub indices copied into 64-bit survivor records and
into a split table per event parity, took 23,704 LUT4 (36,322 LUT sites), mostly for the
eight-way writes of that table. The result rings replaced it before the runs above.

## What was not run

The result ports are driven from outside in this run, so the paths from the scan engines'
result registers into the survivor choice and the first store address are not timed. They
start at registers in the full design, where they cross from the scan engines. No hold check
was made because setup fails. The block was not placed inside the full design.
