# Top-level testbench models, self-test

Command: `FF_BUILD=/var/cache/ff/tb/build sh tb/top/selftest/run.sh` (Verilator 5.046), working tree on
top of commit 6f20906 with the testbench files uncommitted.

The bus-functional models of the top-level testbench were tested on their own before the design
was complete. The input link model sends 24 random frames with a skew of 5 cycles, a phase of
700 ps, lane skews of -2 to +3 bits, a 400 ps sine wander and a 10 µs clock stop with a 1 ns phase
step at the restart. A behavioral deserializer in the test samples every lane on both clock edges,
aligns each lane from the header sync bits and the comma nibble, and compares the rebuilt words
with the source. The output checker gets 20 frames per link from a serializer in the test that
behaves like ODDRX1F with a 90° forwarded clock. The whole testbench then runs on a stand-in top
level that replays the expected frames.

```
clock edges before the stop wander from -400.3 to 400.3 ps, data to clock margin 1040.0 ps
clock stopped for 10002.4 ns
lanes aligned at bit offsets 69 70 67 72 69 68, words 0 to 1200 match
lanes aligned at bit offsets 5061 5062 5059 5064 5061 5060, words 2448 to 3455 match
```

Each check was also run on a planted fault, and each fault was caught.

| Test | Planted fault | Result |
|---|---|---|
| link loopback | none | pass |
| link loopback | bit 5 of word 700 flipped in the model's memory | fail: `word 700: received 1fee25, sent 1fee05` |
| link loopback | clock stop left out | fail: `the clock never stopped` |
| link loopback | vector line `12x456` | refused: `cannot parse '12x456'` |
| output checker | slot 7 link 1 word 60 flipped | fail: `first mismatch at word 60, got 060 expected 064` |
| output checker | slot 10 one cycle late | fail: `a frame starts 1 cycles late` |
| output checker | slot 12 nodata in an exact slot | fail: `first mismatch at word 1, got 10c expected 00c` |
| output checker | slot 14 trailer 3 cycles later | fail: `E(s) - t_trailer(s) = -2.000 transmit cycles` |
| output checker | slot 5 alt frame in an either slot, slot 16 nodata in a nodata_or_exact slot | pass, counted as alt and nodata |
| stand-in top | none | pass |
| stand-in top | slot 7 link 0 word 30 flipped | fail: `first mismatch at word 30, got 189 expected 188` |

The last line of the script was `6 passed, 0 failed`, where a planted fault that fails counts as
passed. The stand-in top level does not model lock, the align command or resets, so those paths
were first run on the real design.

## Checks on the real design

Command: `FF_BUILD=/var/cache/ff/tb/build sh tb/top/selftest/plant_design.sh`, on the design as it
stood at 09:20. Four runs tighten a limit or corrupt an input, and one build of a copy of the
design (in the build folder, never in the repository) ignores the units' reset for table writes
and sets the align lag three cycles too long. Every planted fault gave its own failure:

| Planted fault | Message |
|---|---|
| first read issued 25 ns after the bus leaves reset | `board reset: request taken 33.3 ns after the bus left reset, more than one cycle` |
| fill margin raised to 60 cycles | `slot 5 link 0: buffer marked 44.33 transmit cycles before the first word` |
| relock limit lowered to 5 µs | `clock stop link 1: not locked 5.2 us after the restart` |
| bit 0 of word 19 of link 0 in slot 7 flipped | `vectors: link 0 slot 7 CRC bad, scenario says good` |
| `TRAILER_LAG` 15 instead of 12 | `align: link 0 trailer position 15, expected 12` |
| table writes not refused during the processing reset | `reset access: write decided while the units were in reset was accepted` |

The script ended with `6 passed, 0 failed`. A second run at 10:14, after the top level moved
`TRAILER_LAG` to 7, gave the same result, with the align fault now reading
`align: link 0 trailer position 10, expected 7`. The checks that failed on the design itself in
`runs/tb-ci-first.md` (latency window, content, counters, the aligned copy before a start) were
seen failing there, and the drain check failed on the stand-in top level while its drain time was
wrong.
