# Area map of the image

The whole image is larger than the LFE5U-85F. This record adds up the out-of-context figure
of every unit as it stands on commit 4b972e8, so that
the next steps can be aimed, and breaks the dispatcher down. Each TRELLIS_COMB figure is the
nextpnr packed count of the unit alone (`flow/ooc.sh`), from the run record named; a
TRELLIS_DPR16X4 takes six LUT positions there.

| Unit | Count | TRELLIS_COMB each | Total | Record |
| --- | --- | --- | --- | --- |
| fit engine | 4 | 8,361 | 33,444 | `runs/ooc-fit-grid.md` |
| dispatcher | 1 | 31,173 | 31,173 | `runs/ooc-dispatch-merge-area.md` |
| scan engine | 8 | 1,557 | 12,456 | `runs/ooc-scan-area.md` |
| tree scorer | 2 | 3,486 | 6,972 | `runs/ooc-scorer-area.md` |
| conversion | 4 | 1,059 | 4,236 | `runs/ooc-convert.md` |
| receiver | 4 | 962 | 3,848 | `runs/ooc-rx.md` |
| register block | 1 | 2,653 | 2,653 | `runs/reg-block-counters.md` |
| MAC | 1 | 2,397 | 2,397 | `runs/ooc-mac.md` |
| SRAM controller | 1 | 1,785 | 1,785 | `runs/ooc-sram.md` |
| sorter, transmitters, slot timer, top | | | about 4,500 | yosys `stat` of each, below |
| sum | | | about 107,500 | against 83,640 |

The sorter (2,108 LUT4, 341 CCU2C), the two transmitters (259 LUT4, 22 CCU2C each) and the
slot timer (476 LUT4, 180 CCU2C) were synthesized alone with `synth_ecp5` for this record and
not placed. The sum of the unit figures is above the packed count of the whole image
(`runs/pack-65f7e1d.md`, 103,283 before the last scorer and merge changes), because each
unit packed alone carries its own packing overhead.

## Dispatcher

Each submodule of commit f48f82b was synthesized alone (`synth_ecp5`, yosys `stat`);
LUT-equivalents count a LUT4 as one, a CCU2C as two and a TRELLIS_DPR16X4 as six.

| Submodule | LUT4 | CCU2C | DPR16X4 | FF | LUT-equivalents |
| --- | --- | --- | --- | --- | --- |
| frame stage with its seed filter, each of 4 | 1,779 | 487 | 90 | 1,273 | 3,293 |
| of which the seed filter | 1,566 | 464 | 90 | 1,002 | 3,034 |
| merge | 6,960 | 128 | 352 | 939 | 9,328 |
| walk | 3,199 | 603 | 0 | 1,483 | 4,405 |
| emitter | 1,877 | 259 | 0 | 395 | 2,395 |
| stub store | 564 | 0 | 0 | 456 | 564 |

The four frame stages and filters (about 13,200), the merge (9,300, now 8,083 after
`runs/ooc-dispatch-merge-area.md`) and the walk and emitter (6,800) make up most of the
dispatcher. The requirements' table plans 2,600 LUTs for the whole
dispatcher; no single change brings it near that, and the walk must be rebuilt for timing in
any case (39 to 41 MHz against 120).

## Fit engine

`runs/ooc-fit-grid.md` gives the breakdown and the reason the engine stays at 8,361: the
56-cycle chain from the sums through both fits to the chi-square code leaves little to share
across phases, and sharing an adder across phases needs a multiplexer on both operands, which
costs about what the adder saves.
