# Out-of-context timing of stub_convert

Flow: `sh flow/synth.sh stub_convert <dir> rtl/pkg/ff_pkg.sv rtl/convert/*.sv`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 120`
on seeds 1 and 2. Target 120 MHz for the 90 MHz processing clock.

## Result

```
report-1.json:
  clock clk                                        161.71 MHz against   120.00 MHz  met
  TRELLIS_COMB      1059 of   83640    1.3%
  TRELLIS_FF        1297 of   83640    1.6%
  DP16KD               2 of     208    1.0%
  path posedge clk -> posedge clk: 6.18 ns, 41 logic steps, g_iter[10].g_link.g_reg.x_q_TRELLIS_FF_Q_11 -> g_iter[13].g_y.y_step.control_TRELLIS_FF_Q
report-2.json:
  clock clk                                        163.59 MHz against   120.00 MHz  met
  path posedge clk -> posedge clk: 6.11 ns, 41 logic steps, g_iter[10].g_link.g_reg.x_q_TRELLIS_FF_Q_11 -> g_iter[13].g_y.y_step.control_TRELLIS_FF_Q
```

The worst path is the stage with three iterations. Synthesis gives 385 CCU2C,
147 LUT4, 1297 flip-flops and 2 DP16KD. The 1,059 LUTs are within the 1,100
that the requirements allow per conversion unit.

## History

The first version formed each CORDIC add or subtract as two adders and a
multiplexer, and started iteration 0 directly on the block RAM output.
Seed 1 reached 114.9 MHz, with the RAM clock-to-out and the first adders on
the worst path. Registering the RAM output and writing each step as one adder
with an inverted operand gave 117.0 and 119.2 MHz, now limited by the stage
with three iterations, where each iteration spent a LUT on the operand
inversion in front of its carry chain.

`convert_add_sub` then places the carry cells by hand with INIT 0x96AA (or
0x69AA), so the C input of each cell inverts the B operand, and feeds the
carry-in from its own feed cell. The iteration sign drives the cells directly
and no LUT remains in front of a chain. The cell arrangement was checked
against the yosys CCU2C model for every input at widths 7 and 8 and both
control senses (Verilator, netlist of `synth_ecp5`, 0 errors).

| Version | CCU2C | LUT4 | Seed 1 | Seed 2 |
|---|---|---|---|---|
| two adders and a multiplexer per step | 684 | 652 | 114.9 MHz | not run |
| RAM output registered, one adder per step | 392 | 600 | 117.0 MHz | 119.2 MHz |
| hand-placed carry cells, LUT on the control | 422 | 127 | 124.8 MHz | 121.4 MHz |
| hand-placed carry cells and carry feed | 454 | 121 | 153.6 MHz | 155.6 MHz |
| gain product factored as (5x << 6) - 9x | 452 | 123 | 148.7 MHz | 157.8 MHz |
| first seven angles from two tables | 385 | 147 | 161.7 MHz | 163.6 MHz |

Before the angle tables the unit used 1,193 LUTs, 8% above the allowance.
Summing the first seven angles from two tables of the direction bits
replaced seven 20-bit adders and the subtraction of the late constant with
two adders and about 40 LUTs of table.

## Not checked

A simulation of the synthesized unit with block RAM failed on every stub,
because the DP16KD of the yosys simulation library has no behaviour and the
geometry table reads as zero. The netlist with the table in LUT RAM
(`-nobram`) passes the unit test (`runs/ooc-convert-sim.md`). The
requirements list no block RAM for the conversion, but the geometry table
needs two per link.
