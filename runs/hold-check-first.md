# First hold check of routed units

nextpnr-ecp5 0.11 reports setup per clock but has no hold analysis, so
`flow/hold_check.py` computes the hold slack of every register-to-register path from
the SDF that nextpnr writes with `--sdf`. Each endpoint's earliest data arrival is
the launching register's clock arrival, its minimum clock-to-output and the
minimum cell and interconnect delays of the path. The required time is the latest
clock arrival at the capturing register plus the largest hold figure of its
SETUPHOLD check. The check takes the minimum of every delay triple for the data
path and the launch clock and the maximum for the capture clock and hold. The
clock path that every pin of one clock shares is one physical path, so its min/max
spread is credited back (`--no-credit` drops that credit). Clock pins are traced
backwards through INTERCONNECT and single-input cell arcs (DCCA, ECLKSYNCB) to their
root, which is a pad, a PLL or CLKDIVF output, a register output or a cell with
several timed inputs. An endpoint reached from another root is a crossing. It is
counted and reported but not timed here.

The check exits with 1 on a negative slack, on any SDF line that its grammar does
not accept, on a file that ends inside a construct, on a clock pin that cannot be
traced, on a combinational loop and when no hold path is found. Run it on the
routed image like this:

    python3 flow/hold_check.py OUT/ff_top.sdf --compare OUT/report.json --out OUT/hold.txt

nextpnr leaves the clock net of an out-of-context unit undriven, so its SDF has no
INTERCONNECT at the clock pins and the check stops there. For such a unit you
give the routed netlist (`nextpnr-ecp5 --write`) with `--netlist`. The clock is
then named after its net and is ideal, with zero arrival at every pin.

## Runs

Every unit was synthesized with `flow/synth.sh` and routed with the nextpnr command
of `flow/ooc.sh` (`--85k --package CABGA756 --speed 8 --out-of-context --placer
static --freq 120`, seed 1), with `--sdf` and `--write` added. The files were those
of `runs/ooc-convert.md`, `runs/ooc-scorer-area.md` and `runs/ooc-scan.md`. The
asynchronous FIFO (`rtl/common/async_fifo.sv` with `sync_level.sv`) was run with an
LPF of two FREQUENCY lines (wr_clk at 120 MHz, rd_clk at 90 MHz) and
`--lpf-allow-unconstrained`, once out of context and once placed with its ports on
automatically chosen pins. In the placed run nextpnr promotes both clocks to DCCA
buffers, which gives the only routed clock network of these runs. The
`--lpf-allow-unconstrained` option was used in this experiment only.

| Unit | Cells | Clock | Endpoints | Worst hold slack | Negative | Setup Fmax |
|---|---|---|---|---|---|---|
| stub_convert | 2,359 | clk (ideal) | 1,272 | 0.359 ns | 0 | 161.71 MHz |
| tree_scorer | 5,555 | clk (ideal) | 4,511 | 0.359 ns | 0 | 126.20 MHz |
| scan_engine | 5,557 | clk (ideal) | 6,014 | 0.359 ns | 0 | 132.98 MHz |
| async_fifo, out of context | 181 | rd_clk (ideal) | 23 | 0.361 ns | 0 | 219.97 MHz |
| | | wr_clk (ideal) | 183 | 0.392 ns | 0 | 194.82 MHz |
| async_fifo, placed | 265 | rd_clk pad | 23 | 0.469 ns | 0 | 210.75 MHz |
| | | wr_clk pad | 183 | 0.383 ns | 0 | 218.39 MHz |

The worst path of every out-of-context unit is a flip-flop feeding the M input of
the next one in its slice (0.329 ns clock-to-output and 0.261 ns of routing against
a 0.231 ns hold). Block RAM inputs follow at 0.489 ns (tree_scorer, 1,344 DP16KD
endpoints), 0.398 ns (scan_engine, 392) and 0.558 ns (stub_convert, 71).
Distributed RAM write ports come to 0.378 ns. The six multipliers of the scan
engine have no register and no clock in use, so they enter the SDF as A and B to P
cell arcs of 2.33 to 3.07 ns inside fabric register paths. In each FIFO run the
check counted 5 crossing endpoints in each direction, which are the first stages
of the two pointer synchronizers.

In the placed FIFO the clock arrives from the pad through the DCCA at 2.704 to
2.917 ns (wr_clk) and 0.664 to 0.807 ns (rd_clk), and nextpnr gives the global
routing behind the DCCA a delay of 0:0:0. Without the shared-path credit the two
worst slacks are 0.170 ns (wr_clk) and 0.326 ns (rd_clk), which is 0.213 and
0.143 ns less. The worst rd_clk path was added up by hand from the SDF lines and
gives the same figures:

    0.664 clock + 0.329 CLK->Q + 0.121 + 0.153 (LUT D->F) + 0.098 = 1.365 ns arrival
    0.807 clock + 0.232 hold - 0.143 shared path                   = 0.896 ns required

## Parser against the nextpnr report

With `--compare` every setup path of the nextpnr `--report` JSON (the paths of the
log's critical path reports) is summed again step by step from the SDF maxima. All
16 paths of the five runs agree to 0.0 ps in every step, among them the 7.924 ns
tree_scorer path into a DP16KD address and the 7.520 ns scan_engine path out of
a DP16KD data output. For example, the log line and the SDF line of one FIFO crossing
are:

    Info:    routing  0.57  0.97 Net rd_bin[4] (56,48) -> (57,49)
    (INTERCONNECT rd_bin_TRELLIS_FF_Q_4/Q rd_ptr_sync.stage_TRELLIS_FF_Q_1/M (477:524:572) (477:524:572))

## Planted failures

Each bad input was made from the SDF of the placed FIFO, except the first, which
is the out-of-context FIFO run without `--netlist`. Every one ended with exit code 1.

| Input | Result |
|---|---|
| out of context, no `--netlist` | clock pin mem.0.1$DPRAM_COMB1/WCK has no driving INTERCONNECT, so it cannot be traced |
| 1.0 ns added to the clock leg of wr_ptr_sync.stage_TRELLIS_FF_DI_Q_TRELLIS_FF_Q | rd_clk worst slack -0.422 ns (was 0.578 ns), 1 endpoint with negative hold slack |
| cut at 60% of the bytes, in mid-line | line 1446: unsupported or malformed construct: (SETUPHOLD ... (22 |
| cut at the line boundary before 60% | file ends inside DELAYFILE > CELL > TIMINGCHECK (truncated SDF) |
| one PORT delay line inserted | line 2014: unsupported or malformed construct: (PORT DI ...) |
| every TIMINGCHECK block removed | no hold path found |

## Run time

No routed image of the full design exists yet, so 18 copies of the tree_scorer SDF
were joined behind one pad and DCCA into a file of 99,975 cells (107 MB, 371,125
interconnects, 180,216 checks). The check took 34 s (28 s of it parsing) and
572 MB, with 81,198 endpoints. The units above take 0.5 to 2.9 s each.

## Not checked

- No full image was checked. The paths through I/O registers (IOLOGIC), PLL, CLKDIVF
  and ECLKSYNCB clock roots, negative-edge registers and registered multipliers
  occurred in none of these runs, so how the check handles them is untested.
- nextpnr 0.11 writes 0:0:0 for every global clock route behind a DCCA. The check
  therefore sees no skew between the sinks of a global clock, and it cannot
  account for skew that the SDF does not contain.
- An endpoint that is launched and captured on opposite edges of one clock is
  checked at zero offset, which is pessimistic by half a period. None occurred.
- The flip-flop figures are taken as nextpnr writes them (setup 0, hold 0.196 to
  0.232 ns), and they were not compared with the device data sheet.
- Only seed 1 of each unit was run. A wrapper with explicit DCCA buffers in front
  of the out-of-context FIFO stopped nextpnr with an assertion in
  `router1.cc:445`, so routed clocks were only seen in the placed FIFO run.
