# Output link transmitter out of context

The frame former `tx_frame` (transmit buffer, mark synchronizer, word sequencer and
CRC) was synthesized alone with `synth_ecp5` (yosys 0.69, `read_slang`) and placed
and routed with nextpnr-ecp5 0.11 out of context for the LFE5U-85F, speed 8,
CABGA756, static placer. `tx_clk` was constrained to 160 MHz and `proc_clk` to
120 MHz through a pre-pack script (`ctx.addClock`). The source was the uncommitted
working tree on top of commit d186d84.

    yosys -p "read_verilog -lib +/lattice/cells_bb_ecp5.v" \
      -p "read_slang -D SYNTHESIS --top tx_frame rtl/pkg/ff_pkg.sv rtl/common/sync_level.sv rtl/tx/tx_frame.sv" \
      -p "synth_ecp5 -top tx_frame -json tx_frame.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
      --json tx_frame.json --pre-pack clocks.py --seed N

## ODDRX1F cannot be placed out of context

The first run timed the whole `tx_link`. The packer stops on the output registers:

    ERROR: ODDRX1F 'g_lane[4].lane_ddr' Q output must be connected only to a top level output

so the logic moved into `tx_frame`, and `tx_link` keeps only the six ODDRX1F. The
output register to ODDRX1F path and the pins are timed only in the full image.

## Block RAM output in the word path

The second run formed each word straight from the block RAM output and added it to
the CRC in the same cycle. The clock-to-output delay of 4.26 ns left too little of
the 6.25 ns cycle. The RAM output is now registered, entries are read two cycles
before their first word, and the CRC register takes each word from the output
register one cycle later, with word 142 folding in word 141 directly. The third run
was then limited by the read address, formed from the word counter in the cycle of
the read (6.31 ns, `word_index` to `tx_buf.0.1.ADB9`). The address is now registered
from the timer one cycle ahead.

| Run | Change | Seed | tx_clk Fmax (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | `tx_link` with ODDRX1F | 1 | pack failed | | | |
| 2 | `tx_frame`, word from the RAM output | 1, 2 | 98.06, 100.27 | 447 | 84 | 3 |
| 3 | RAM output and CRC registered | 1, 2 | 163.96, 158.48 | 350 | 167 | 3 |
| 4 | read address registered | 1, 2 | 169.18, 171.20 | 304 | 173 | 3 |
| 5 | run 4 source, more seeds | 3, 4 | 177.02, 172.18 | 304 | 173 | 3 |
| 6 | comments only | 1, 2 | 169.18, 171.20 | 304 | 173 | 3 |

The `proc_clk` side has no interior paths, because the buffer writes go straight
into the block RAM. Run 6 is the source that the unit testbench checks, and it
placed exactly as run 4. The limiting path of runs 5 and 6 is the word select, into
`out_word` (5.91 ns on seed 1 of run 6).

## Not met or not checked

The transmit buffer takes 3 block RAMs per link (80-bit entries), where 4 were
planned for both links with the sorter. The crossing of the buffer and the marks
from `proc_clk` is not timed by nextpnr. It relies on the schedule, in which a
buffer is complete about 30 transmit cycles before its frame starts.
