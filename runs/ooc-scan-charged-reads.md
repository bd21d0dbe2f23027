# Scan engine with bank reads on the charged schedule

The engine of `runs/ooc-scan.md` copied every part's inner and outer stubs
into double-banked local stores and ran the charged schedule 4 cycles late
(`LAG`). The specification charges one cycle per inner stub load and one per
test, and reads outer stubs only in the tests. The engine was restructured so
that its single bank read port follows that schedule: load cycle *k* reads
inner stub *k*, an outer test reads its stub in its own charged cycle, and a
layer 2 test reads a local store. `D_ENGINE` stays 10 and a part must still
be accepted by cycle 55 + *start*. The derivation of the read-to-stage-1
depth of 3 is in `doc/spec/scan.rst` (stub reads).

## Cases for late starts, run on the previous engine

Four cases were added to `tb/unit/scan/gen_vectors.py` for the case where a
part's stub copy does not fit in the charged cycles before its first test:

| Case | Parts |
|---|---|
| `small_then_large` | (1,1,1)+2 (charge 6) then (2,2,2)+5 (charge 74), each offered in its last allowed cycle, 6 events |
| `large_at_deadline` | one (2,2,2)+5 part offered in cycle 55, complete or with a cut last seed, 6 events |
| `dense_alternation_late` | (1,1,1)+2 and (2,2,2)+5 parts split by seed type, alternating over exactly 104 cycles, every seed passing, offered late, 6 events |
| `dense_alternation_early` | the same, offered right after the close |

All four passed on the previous engine, with every result field and result
cycle correct, so the late start does not occur there (`tb/unit/scan/run.sh`
on the committed RTL, Verilator):

```
scan unit: dense_alternation_early passed (36 results checked)
scan unit: dense_alternation_late passed (36 results checked)
scan unit: large_at_deadline passed (6 results checked)
scan unit: small_then_large passed (12 results checked)
16 passed, 0 failed
```

The previous engine reads a part's outer stubs right after its inner stubs,
while the first seed of the same part is already being tested. That seed has
at least `n_outer` tests, so outer stub *m* is written one cycle before its
first test reads it. For a (2,2,2)+5 part taken in cycle 55 the inner reads
fall in cycles 56 to 61, the outer reads in 62 to 66, and the first test is
issued in 66, its charged cycle 62 plus `LAG`. The next part waits only for
these reads and for the local bank of the part two places before it, which
is freed `LAG` + 1 = 5 cycles after the charge of the part just before it
begins. Every part other than a cut last part charges at least 5 cycles (2
loads and 3 tests), so the next part is always taken by its last allowed
cycle.

The testbench now also checks the bank read port in every cycle against the
charged schedule (next section). With that check the previous engine fails
every case, because it reads the outer stubs once per part and, for parts
that arrive early, ahead of their charge. It still gives no wrong or late
result:

| Case | Reads outside the charge | Misplaced reads | Charged reads not made | Result errors |
|---|---|---|---|---|
| `early` | 281 | 796 | 1,954 | 0 |
| `late` | 0 | 0 | 1,538 | 0 |
| `small_then_large` | 0 | 0 | 330 | 0 |
| `dense_alternation_early` | 33 | 255 | 303 | 0 |

## Restructured engine

The sequencer takes a part in the cycle before its first load and reads the
bank in every load cycle and outer test cycle, with the read enable off in
layer 2 test cycles and while idle. A test's seed number and flags follow it
through three stages to stage 1, and the seed is located from the layer
counts in the last of them. The layer 2 stubs are copied into their own
2 x 4 store during the loads. The outer-stub store (2 x 32 entries) and the
second part context are gone.

The generator writes `reads.txt` for each case, with the link and address of
every charged bank read, taken from the model's bank layout and test lists.
The testbench compares `bank_read`, `bank_link` and `bank_address` of the
engine with it in every cycle outside reset.

```
scan unit: early passed (94 results checked, 2772 bank reads checked)
scan unit: large_at_deadline passed (6 results checked, 388 bank reads checked)
scan unit: small_then_large passed (12 results checked, 426 bank reads checked)
scan unit: dense_alternation_late passed (36 results checked, 558 bank reads checked)
16 passed, 0 failed
```

Verilator and Icarus (`SCAN_SIM=icarus`) both pass all 16 cases. The first
reset case run failed once on the new read check, because the generator
expected a read in the first reset cycle, when the engine correctly holds its
read enable low. The generator now drops reads from the reset cycle on.

## Out-of-context timing

```
sh flow/synth.sh scan_engine OUT rtl/pkg/ff_pkg.sv rtl/scan/scan_datapath.sv \
  rtl/scan/scan_engine.sv rtl/scan/scan_stub_banks.sv
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json OUT/scan_engine.json --seed S --freq 120 --report OUT/report-S.json
```

| Run | Design | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 1 | first charged-read version | 132.80 | 135.28 | not run | `seed_tests` -> seed end -> `part_end` -> capture -> part FIFO pointers |
| 2 | run 1 with the sequencer state written without a conditional operator, for Icarus | 128.39 | 119.60 | 137.67 | `seed_tests` -> seed end -> `part_end` -> capture -> FIFO head select -> `walk_pending` |
| 3 | seed end registered one cycle ahead (`seed_done`), final | 132.98 | 137.61 | 137.21 | block RAM -> link select -> stub register |

Seed 2 of run 2 missed 120 MHz by 0.3%:

```
clk-to-q 0.40  seed_tests -> next_last/index_end -> part_end -> capture
  -> fifo_mem head select -> walk_pending D      8.36 ns, 2.03 ns logic
```

The seed end compared the test index with the seed's test count in the same
cycle that it used the result. Run 3 registers the compare a cycle ahead,
which also takes the first seed's count from its update in cycle *T1* + 2.
Run 3 was repeated from the repository files after two comments were
reworded, with the same cell counts and the same Fmax on every seed.
Synthesis took 11 s, and place and route 90 s, 79 s and 81 s for seeds 1 to
3. All three seeds of run 3 end on the same path:

```
seed 1: DP16KD DOA clk-to-q 4.10, link select (2 LUT levels), stub register  7.52 ns
```

This path is the floor of the read latency that the first seed needs (see
`doc/spec/scan.rst`), so it cannot take a register without a deeper pipeline.

## Resources

| Resource | Previous engine (`runs/ooc-scan.md`) | Charged reads (run 3) |
|---|---|---|
| LUT4 sites, total | 3,382 | 2,380 |
| of which logic | 1,848 | 1,314 |
| of which carry (CCU2C x 2) | 664 | 556 |
| of which distributed RAM and write ports | 870 (145 TRELLIS_DPR16X4) | 510 (85 TRELLIS_DPR16X4) |
| Flip-flops | 3,000 | 2,947 |
| Block RAM (DP16KD) | 8 | 8 |
| MULT18X18D | 6 | 6 |

The distributed RAM cells are the seed stores (28), the layer 2 store (14),
the part FIFO (27) and the window table (16). Eight engines take about 19,000
LUT4 sites, against 12,000 in the requirements' estimate.

## Planted faults

`tb/unit/scan/plant.sh` now plants seven faults. The sequencer-lag fault of
the previous engine has no line left to change (`LAG` is gone), and three
faults follow the sequencer lines that replaced the old ones:

```
scan plant: tie caught (3 passed, 13 failed)
scan plant: class caught (4 passed, 12 failed)
scan plant: mtype caught (8 passed, 8 failed)
scan plant: counts caught (5 passed, 11 failed)
scan plant: tests caught (5 passed, 11 failed)
scan plant: mask caught (1 passed, 15 failed)
scan plant: early_read caught (1 passed, 15 failed)
7 caught, 0 missed
```

`counts` takes the first seed's test count one cycle before the last inner
stub is counted, `tests` gives the first type 12 seed the count of a type 01
seed, `mask` runs the first passing seed twice, and `early_read` reads every
outer stub in the cycle of the test before it, which the read check reports
as `bank read of link 0 address 126, expected link 0 address 127`.

## Not checked

The engine was timed alone, as before. The dispatcher was not changed and was
not run with this engine, since `D_ENGINE` and the part deadline are those it
already assumes. The top-level testbench was not run.
