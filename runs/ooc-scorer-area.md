# Tree scorer area

The tree scorer of commit c6e5f0a packs to 5,388 TRELLIS_COMB out of context
(4,600 LUT4 and 301 CCU2C, which is 5,202 LUT positions before packing). This
record gives the changes that bring it to 3,469, with the decision rule, the
latency of 19 cycles, the input rate and the tree table unchanged. Every run
used `flow/ooc.sh` (yosys 0.69 `synth_ecp5` with `read_slang`, nextpnr-ecp5
`--out-of-context --placer static` for the LFE5U-85F, speed 8, CABGA756, at
120 MHz) with seeds 1, 2 and 3 side by side:

    sh flow/ooc.sh tree_scorer 120 OUT "1 2 3" rtl/pkg/ff_pkg.sv \
      rtl/scorer/tree_ram.sv rtl/scorer/tree_lane.sv rtl/scorer/tree_scorer.sv

## Cause

Almost all of the area sat in the 40 comparators. A lone comparator behind
an eight-way multiplexer of 15-bit feature registers synthesizes to 91 LUT4
and 7 CCU2C, because abc9 builds the multiplexer from about six LUT4 per bit.
Four LUT4 per bit are enough when the two upper select levels go on the
slice multiplexers, and a 16-word distributed memory read by the feature
index needs only 1.5 LUT positions per bit.

## Changes

Run 1 places the upper two select levels of every feature multiplexer on
PFUMX and L6MUX21 by hand (81 instead of 111 TRELLIS_COMB for one
comparator in isolation). Level 4 reads its feature from a distributed memory
in each lane. The scorer streams the eight features into it one per cycle,
into alternating halves, so that a track can start while the previous one is
still in level 4. The last feature is written in cycle 8 after `in_valid` and
level 4 first reads in cycle 9. The lower levels first read in cycles 1, 3, 5
and 7, which is too early for one write per cycle, so they keep their feature
registers. The read and write address multiplexer in front of each block RAM
port is switched by any table write instead of the write enable of that
port, which lets all lanes share the tree part of it.

Run 2 decodes the table write once in the scorer (lane, level, word and byte
enable), drives the node ports with constant byte enables, feeds the stream
from the level 0 register through one more multiplexer instead of a loaded
shift register, and adds the leaves of each lane pair before the register.
The pair adders put the distributed memory read, the comparison, the leaf
selection and a 9-bit adder into one cycle behind a shared register, and
seed 1 missed:

    clk-to-q  0.40  0.40 Source g_lane[7].lane.g_step[4].half_mid_TRELLIS_FF_DI.Q
    routing  2.20  2.60 Net g_lane[7].lane.g_step[4].half_mid_TRELLIS_FF_DI_Q[3] (58,47) -> (27,44)
    ...
    routing  1.65  6.29 Net g_lane[6].lane.level4_feat.0.3_DO[4] (28,45) -> (53,47)

Run 3 keeps run 2 but registers the leaves in each lane again, as in
c6e5f0a. It is 3 TRELLIS_COMB smaller than run 2 after packing and meets
120 MHz on all three seeds, so it is the committed version. Its limiting
paths run again from a registered node through a comparison to the next block
RAM address:

    clk-to-q  0.40  0.40 Source g_lane[7].lane.node_q_TRELLIS_FF_Q_15.Q
    ...
    setup  0.20  8.16 Source g_lane[7].lane.ram_13.ram.0.0.ADA4
    2.40 ns logic, 5.76 ns routing

| Run | LUT4 | CCU2C | PFUMX | L6MUX21 | DPR16X4 | DP16KD | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| c6e5f0a | 4,600 | 301 | 777 | 28 | 0 | 24 | 5,388 | 2,263 | 119.19 | 127.32 | 128.37 |
| 1 | 2,631 | 299 | 1,032 | 508 | 32 | 24 | 3,603 | 2,143 | 127.36 | 127.13 | 124.64 |
| 2 | 2,460 | 315 | 1,101 | 495 | 32 | 24 | 3,472 | 2,001 | 118.67 | 125.90 | 125.68 |
| 3 | 2,513 | 295 | 1,061 | 523 | 32 | 24 | 3,469 | 2,029 | 126.20 | 122.50 | 124.12 |

Cell counts are from yosys `stat`, TRELLIS_COMB and FF from nextpnr, and Fmax
in MHz from the final report of each seed. The 32 TRELLIS_DPR16X4 also take
32 TRELLIS_RAMW, and nextpnr reports 64 RAMW LUTs.

## Ideas not taken

One feature multiplexer per level cannot be shared between lanes, because
the lanes that read a level in the same cycle compare nodes of different
trees, each with its own feature index. Staggering the lanes does not change
that. Folding the last select level into the comparison carry cells would
save about 15 LUT4 per comparator on a distributed memory with two banks, but
it needs hand-placed CCU2C. The scorer files cannot declare that cell
because `convert_add_sub.sv` already does for the whole image. The eight-way
leaf sum is mapped as one multi-operand adder of about 180 LUT positions. A
chain of two-input adders would need about 70, but yosys merges such chains,
and splitting it with pair adders before the register cost timing (run 2).

## Checks

`tb/unit/scorer/run.sh` passes on run 3 (7 passed, 0 failed: six vector cases
and the cross check with the bit-exact model). The unit bench runs the
behavioral branch of the feature multiplexer. The hand-placed branch was
checked by running the same six cases on the netlist of `synth_ecp5 -D
SYNTHESIS` with the yosys cell models and a behavioral `tree_ram`, with no
error. That netlist run is not part of `run.sh`, because its Verilator build
takes about three minutes. Two faults planted in copies of the RTL were
caught by `run.sh`: the stream stopping after seven features, and level 4
reading the other half of its memory. Each failed the random, ties, gaps and
reset cases and passed the two extreme cases, whose forests have one leaf
value throughout.

## Not checked

The scorer was not placed with the rest of the image, so the fan-out of the
shared feature registers and of the stream across lanes that sit along the
block RAM rows is not yet timed there.

## Packing in the image, and the fix

The first pack of the whole image with this scorer failed:

```
ERROR: L6MUX21 'scorer[1].engine.g_lane[3].lane.g_select[3].select.g_bit[14].top' has D1 driven
by cell other than a SLICE OFX0 but not a LUT7 mux ('...g_bit[13].low_BLUT_LUT4_Z.OFX')
```

In the image several feature bits are equal or constant (sign extension, zero fields), so
synthesis merged equal PFUMX cells across bits, and one PFUMX then fed two L6MUX21, which no
slice can hold. Out of context every feature bit is a separate port, so the unit run could
not show it. A scorer with the plain multiplexer packed, but took 4,508 TRELLIS_COMB and
reached 115.17, 122.59 and 117.91 MHz.

The multiplexer is now mapped by hand down to its LUT4 cells (INIT 16'hCACA, a two-way
select on input C), and every LUT4, PFUMX and L6MUX21 of it carries `keep`, so nothing is
merged. Checks run on this version:

| Check | Result |
| --- | --- |
| synthesized `feature_mux` against `feat[index]`, 20,000 random inputs, yosys cell models, Icarus | 0 errors |
| the same with INIT 16'hACAC planted | 19,998 errors |
| pack of the scorer behind a wrapper that ties feature bits equal or constant | packs; the committed hand-placed version aborts nextpnr on the same wrapper |
| `tb/unit/scorer/run.sh` | 7 passed, 0 failed |
| out of context at 120 MHz, seeds 1, 2, 3 | 3,486 TRELLIS_COMB, 2,029 FF, 134.03, 128.47 and 133.42 MHz |

The wrapper and the netlist comparison were run by hand outside the repository.
