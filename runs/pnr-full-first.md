# First full-size place and route

The whole image was synthesized with `flow/synth.sh` (synth_ecp5, read_slang) and
placed with nextpnr-ecp5 0.11 (`--85k --package CABGA756 --speed 8 --placer static
--seed 7`, `constraints/ff_top.lpf`). At that point the MAC was a placeholder that
never drove the register bus, so the tables were constants and synthesis removed the
event datapath: the first netlist packed to 3,341 LUT-equivalents and no multiplier or
block RAM. For this run the placeholder's body was replaced, outside the repository, by
a stand-in that shifts raw register requests in from the RGMII receive pins, so every
table stays writable. The RTL was the working tree of commit 483f85a (units as of
09:30), with that stand-in.

## Result

The design does not fit the device. Synthesis took 409 s and packing passed with the
right-side edge clocks as intended (`gear_edge_clk[3]` on bank 2 ECLK0, link 2 on bank 2
ECLK1). The static placer ran for 25 minutes without removing the overlap and was
stopped by the time-out.

```
Info: Promoted 'gear_edge_clk[3]' to bank 2 ECLK0.
Info: Promoted 'gear_edge_clk[2]' to bank 2 ECLK1.
Info: overlap: COMB=29.2%, FF=8.0%, RAM=0.0%, MUL=0.0%
```

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 117,787 | 83,640 | 140.8% |
| TRELLIS_FF | 81,729 | 83,640 | 97.7% |
| DP16KD | 162 | 208 | 77.9% |
| MULT18X18D | 96 | 156 | 61.5% |
| TRELLIS_IO | 139 | 365 | 38.1% |
| CLKDIVF | 4 | 4 | 100% |

Synthesis cells: 75,925 LUT4, 13,793 CCU2C, 7,647 PFUMX, 1,224 TRELLIS_DPR16X4.

## Cause

The unit figures of the out-of-context runs add up to the total. The four fit engines
take about 53,000 LUT-equivalents (13,277 each, `runs/ooc-fit.md`) and the dispatcher
19,208 (`runs/ooc-dispatch.md`), against 14,400 and 2,600 in the requirements' table.
The scan engines (2,380 each), scorers (5,202 each), receivers, conversion, sorter,
transmitters and top level make up the remaining 46,000.

## Fix that followed

Both the fit engine and the dispatcher are being restructured for area (targets about
5,000 LUT-equivalents and 3,000 to 3,500 FF each) with their arithmetic and results
unchanged. No clock frequency was measured, and no timing, hold or routed-delay figure
exists yet for the full image.
