# Tree scorer out of context

The tree scorer was synthesized alone with `synth_ecp5` (yosys 0.69, `read_slang`) and
placed and routed with nextpnr-ecp5 0.11 out of context for the LFE5U-85F, speed 8,
CABGA756, static placer, at 120 MHz (the processing clock is 90 MHz). The source was
the uncommitted working tree on top of commit d186d84. The command for each run was

    yosys -p "read_slang -D SYNTHESIS --top tree_scorer rtl/pkg/ff_pkg.sv rtl/scorer/tree_ram.sv \
      rtl/scorer/tree_lane.sv rtl/scorer/tree_scorer.sv" -p "synth_ecp5 -top tree_scorer -json tree_scorer.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
      --json tree_scorer.json --freq 120 --seed N

## One level per cycle misses even 90 MHz

The first version walked one tree level per cycle with a latency of 17. Each
comparison read its node straight from the block RAM output and drove the next
level's block RAM address in the same cycle. The block RAM clock-to-output delay
alone is 4.26 ns, and the route to the next lane memory added up to 2 ns:

    clk-to-q  4.26  4.26 Source g_lane[6].lane.ram_04.ram.0.0.DOB16
    ...
    routing  1.99  11.78 Net g_lane[6].lane.addr[45] (50,45) -> (87,46)
    setup  0.17  11.96 Source g_lane[6].lane.ram_2l.ram.0.0.ADB4
    5.92 ns logic, 6.03 ns routing

Two further runs tried to keep a feature register per lane (a `keep` attribute on
the copies, then `keep_hierarchy` on the lane). Neither survived `read_slang`, which
flattens the design, so yosys merged the eight copies into one in every run. This did
not touch the limiting path.

## Two cycles per level

The fix registers every block RAM output, so a level takes two cycles, and reads the
leaves as pairs together with level 4, so the last decision only selects a leaf. The
root memory reads ahead while the scorer is idle. The latency became 19 cycles,
which still grades a fit result of cycle 260 by cycle 279, inside the scoring
deadline of 280. The limiting path is now the comparison from a registered node to
the next block RAM address:

    clk-to-q  0.40  0.40 Source g_lane[2].lane.node_q_TRELLIS_FF_Q_20.Q
    ...
    setup  0.20  8.12 Source g_lane[2].lane.ram_13.ram.0.0.ADA4
    2.31 ns logic, 5.81 ns routing

| Run | Organization | Latency | Seed | Fmax (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| 1 | one level per cycle | 17 | 1 | 83.63 | 4,901 | 1,345 | 24 |
| 2 | same, `keep` on copies | 17 | 1 | 79.69 | 4,902 | 1,345 | 24 |
| 3 | same, `keep_hierarchy` | 17 | 1, 2 | 83.63, 79.04 | 4,901 | 1,345 | 24 |
| 4 | two cycles per level | 19 | 1, 2 | 124.64, 127.36 | 5,202 | 2,263 | 24 |
| 5 | run 4, generate loops for Icarus | 19 | 1, 2 | 129.57, 123.15 | 5,199 | 2,263 | 24 |
| 6 | run 5, table writes ignored in reset | 19 | 1, 2 | 123.87, 127.32 | 5,202 | 2,263 | 24 |

LUT4 and FF are nextpnr's totals, carry chains included. Run 6 is the source that
the unit testbench checks, apart from a simulation-only check added later and
excluded from synthesis. Its limiting paths are 8.07 ns (seed 1) and 7.85 ns (seed
2), both from a registered node to the next block RAM address. Reading the root
ahead would have brought the first version to 16 cycles, but its limiting path does
not depend on that, so it was not timed again.

## Not met or not checked

The scorer needs about 5,200 LUT4 against the estimate of 2,200. The 40 comparators
each select one of eight 15-bit features, which takes about 60 LUT4 per comparator.
The latency of 19 exceeds the 16 cycles first planned, and the image keeps the
scoring deadline only if the fit results reach the scorer without an extra register.
Only two seeds were run for each version, and the scorer was not placed with the rest
of the image, where the lanes must sit along the block RAM rows.
