# Packed utilization of the image on commit 65f7e1d

Command: `sh flow/pack.sh DIR` (synth_ecp5 with read_slang, then nextpnr-ecp5 0.11
`--pack-only` for the LFE5U-85F, CABGA756, with `constraints/ff_top.lpf`), on the tree of
commit 65f7e1d with the scorer's feature multiplexer written as a plain `feat[index]`, which is
the state between that commit and 6479f40. Synthesis took about 20 minutes.

| Resource | Used | Device | Share | Commit 009ecc8 (`runs/pack-landing.md`) |
| --- | --- | --- | --- | --- |
| TRELLIS_COMB | 103,283 | 83,640 | 123.5% | 122,336 |
| TRELLIS_FF | 59,360 | 83,640 | 71.0% | 76,851 |
| TRELLIS_RAMW | 2,004 | 10,455 | 19.2% | 2,091 |
| DP16KD | 171 | 208 | 82.2% | 164 |
| MULT18X18D | 148 | 156 | 94.9% | 148 |
| TRELLIS_IO | 139 | 365 | 38.1% | 139 |
| CLKDIVF | 4 | 4 | 100% | 4 |
| EHXPLLL | 2 | 4 | 50% | 2 |

```
pack: Promoted 'gear_edge_clk[3]' to bank 2 ECLK0.
pack: Promoted 'gear_edge_clk[2]' to bank 2 ECLK1.
utilization: over the device in TRELLIS_COMB
```

Between the two packs the scan engines, fit engines, scorers, register block and merge were
rebuilt for area (`runs/ooc-scan-index.md`, `runs/ooc-scan-area.md`, `runs/ooc-fit-shared.md`,
`runs/ooc-fit-grid.md`, `runs/ooc-scorer-area.md`, `runs/reg-block-counters.md`,
`runs/ooc-dispatch-index.md`), and the SRAM controller and the arrival-time seed filter were
added (`runs/ooc-sram.md`, `runs/ooc-dispatch-filter.md`). Flip-flops fell by 17,500 and LUT
positions by 19,000; the image is still 19,600 LUT positions over the device. `runs/area-map.md`
gives where they are.

Two earlier packs of this afternoon failed in the packer rather than on size: the SRAM data
pins' I/O logic got two different resets, and then a tristate register that nextpnr does not
pack into the I/O logic; both are fixed in `rtl/sram/sram_io.sv`. A third failed on the
scorer's hand-placed multiplexers (`runs/ooc-scorer-area.md`).

Not run: placement and routing, because the image does not fit.
