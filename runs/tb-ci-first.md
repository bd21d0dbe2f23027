# First top-level runs of the CI cases

Command: `FF_BUILD=/var/cache/ff/tb/build sh tb/top/run.sh` (Verilator 5.046, all eleven CI
cases), on the working tree over commit eb92983 with the units as they stood at 09:10, vectors
from the bit-exact model of the same tree. The eleven cases take 2 to 7 s each. A second run from
an empty build folder at 09:40 (`FF_BUILD=/var/cache/ff/tb/clean`) gave the same figures and took
155 s in all, with the build and the vectors. Result of both: `0 passed, 11 failed`.

Every case runs to its end: the links lock on the empty frames before slot 0, the align command
picks the latest link, the run starts, every frame is found at a fixed release cycle, the drain
ends in the slot after the last frame, and the counters are read. No unit assertion fired. Two
causes fail every case, and a third fails most of them.

**Release 6 cycles early.** Every frame of every case starts 450 transmit cycles after the latest
trailer ends at the pins, not 456, so `E(s) - t_trailer(s)` is -6.00 against the window 0 to 2.
The timing lines show where the cycles go. The receiver flips its trailer marker 4.12 cycles after
the trailer's last bit, but the top level sets `RX_TRAILER_LAG = 9` (`TRAILER_LAG = 12`), so the
align puts *E* about 5 cycles before the trailer end, and the timer wrap lands 6 cycles early.
The close at *E* + 24 processing cycles then comes 19.5 processing cycles after the trailer,
while the receiver's own record gives 9.15 cycles to `ITEM_END` plus up to 10 for conversion and
2 for the dispatcher write. No sector was emptied by it in these runs, but the margin is gone.
The fix is in the top level's lag constant, matched to the receiver's measured delay.

```
timing: slot 5 link 0 trailer marker flips 4.12 transmit cycles after its trailer ends at the pins
timing: slot 5 transmit timer reaches position 0 -6.00 cycles after the latest trailer ends at the pins
FAIL slot 5: E(s) - t_trailer(s) = -6.000 transmit cycles, outside 0.0..2.0
```

**Seed filter missing in the dispatcher.** The dispatcher hands every seed to the engines
(`seed_mask` all ones), as its own section file says, while the model drops seeds that fail the
beam-spot filter. The parts log shows it in every case, for example in `average` slot 9, where
the model gives candidate 2 no part and the design gives it ten seeds (mask `3FF`). The extra
tests push later candidates past the budget, so the design flags `truncated` or sends fewer
tracks. First mismatches:

| Case | Slot | Link | Word | Received | Expected | Meaning |
|---|---|---|---|---|---|---|
| average | 6 | 0 | 3 | 240 | 040 | truncated flag set |
| average | 9 | 0 | 2 | 008 | 011 | 8 tracks instead of 17 |
| imbalance | 7 | 0 | 92 | | | same parts as the model, different tracks: link 1 has a sector 0 track with grade -24 and chi2 code 15 that the model lacks |

**Tracks with a large negative grade.** The graded tracks at the sorter input
(`tb/top/frame_diff.py --graded`) show a third fault that the parts do not explain. In
`imbalance` slot 7 the parts equal the model's, but the tracks of orders 0 and 23, which the model
issues at cycles 100 and 196 to fit engine 1, are missing, and two tracks tagged order 0 with a
grade sum of -1068 take their place. The same happens in slots 8 and 9 (grade sums -1216 and
-1298), in `heavy` slots 7, 8, 9 and 13 (orders 11, 11, 0 and 13, grade sums near -1450), and
the last survivor of `heavy` slots 6 and 12 is missing altogether. The fit engine or the scorer
behind it is the place to look.

```
slot 7: model 25 graded tracks, design 25
  - order 0 grade_sum 292 word 3BC821FED4FC1DDD4078
  - order 23 grade_sum 276 word 3F4821FED6F3DDF87073
  + order 0 grade_sum -1068 word 3BCF7F8000FAA3DD2079
  + order 0 grade_sum -1068 word 3F8F7FFED4FAFA01BF3F
```

**Counters.** The event counters differ in every case with counters (for `average`: dropped
stubs 43 against 24, capped 14 against 8, cut candidates 14 against 0, parts 402 against 345,
survivors 285 against 300). The cut, parts and survivor counts follow from the seed filter. The
dropped and capped counts look like counts over every closed event, where the model counts only
accepted events. The link counters agree in every case.

| Case | Slots compared | Frames exact | Frames alt / nodata | Mismatching frames | Counters differing |
|---|---|---|---|---|---|
| average | 19 | 30 | 0 / 0 | 8 | 9 of 51 |
| alternation | 15 | 24 | 0 / 0 | 6 | 9 of 51 |
| heavy | 15 | 16 | 0 / 0 | 14 | 6 of 51 |
| split | 15 | 28 | 0 / 0 | 2 | 9 of 51 |
| imbalance | 15 | 16 | 0 / 0 | 14 | 6 of 51 |
| crc_error | 15 | 24 | 0 / 0 | 6 | 8 of 51 |
| clock_stop | 35 | 46 | 12 / 0 | 24 | 0 of 26 |
| proc_reset | 25 | 30 | 4 / 12 | 6 | none listed |
| drift | 25 | 40 | 0 / 0 | 10 | 9 of 51 |
| align_wrap | 15 | 24 | 0 / 0 | 6 | 11 of 51 |
| stop_restart | 35 | 30 | 0 / 28 | 12 | 9 of 51 |

The fault paths behave as specified where they can be judged apart from the causes above. The
stopped link 1 in `clock_stop` reads unlocked 2 µs into the stop and locked again within 9.3 µs
of the restart, the other links stay locked, and the frames around the stop match with the sector
empty (slots 9 to 17 exact, 18 to 22 as the alternative). After the processing reset in
`proc_reset` the events 11 to 16 leave as nodata at the usual release cycle, and events are
accepted again. In `align_wrap` the positions read 140, 1, 7 and 12 after the phase move and the
align. There the start of event 5 comes before the processing copy has realigned from the two
phase changes, so event 5 leaves as nodata:
`FAIL start 5: the processing copy is not aligned yet (STATE 0000dd00)`. The case needs its align
one slot earlier.

The transmit buffer margin was 33.67 cycles or more in every case against the 4 required.
Not run: the Icarus four-state run of the design (Icarus rejects several units, listed in the
report of this work), the `rate` case and every reset other than the board and processing resets.
