# Dispatcher unit tests

`tb/unit/dispatch/run.sh` builds `tb_dispatch` with Verilator 5.046 and runs every
case against vectors that `gen_cases.py` writes into the build folder. The scan
engines are stand-ins that take each part into a 16-entry FIFO, check it field by
field and by its due cycle, and return a result with a drawn class and payload in
cycle `65 + end`. The testbench also checks the stub writes, `scan_start`, every
fit issue (cycle, engine and candidate), every event summary and the totals of all
16 counters. It writes `z0_max` through `cfg_wr` at cycle 12 of every case.

The expected caps, candidate order, seeds with the beam-spot filter, assignment,
ready times and fit issue grid come from the bit-exact model
(`models/ff/bitexact`: `event.build_event`, `scan.make_seeds`, `assign.assign`,
`assign.ready_times`, `assign.fit_issue` with the event number). The frame stage
mirror in `gen_cases.py` gives the stub writes, the frame status per slot tag and
the counter totals.

## Second round

The first round passed its own temporary reference, which had no seed filter and
restarted the fit engine count in every event. Against the model, every case with
survivors failed on the fit engine of its issues until the grid was built, and the
first filter case failed on its parts (`engine 0 part 400001400e00e3..., expected
400001400e0863...`, 119 errors) until the filter was built.

```
$ tb/unit/dispatch/run.sh
...
  error: cycle 272: engine 3 part of order 53 late, due by 271
  error: count_inc[15]: 1 pulses, expected 0
walk ends by cycle 53, smallest part slack -1 cycles (engine 3, part starting at charge 0)
FAIL filter_search: 2 errors
16 passed, 1 failed
```

| Case | What it covers | Walk ends by | Smallest part slack |
|---|---|---|---|
| average | four events of 12 to 24 random candidates | 37 | 15 |
| review | nine (1,1,1)+2 and nine (2,2,2)+5 candidates | 39 | 13 |
| alternate | 5-stub and 24-stub candidates in turn | 36 | 17 |
| heavy | full budget, cut on engine 7 | 37 | 15 |
| split | a 24-stub candidate over seven engines, equal split parts | 37 | 15 |
| worst_order | 60 small candidates, latest frame ending in cycle 22; fifteen rounds with work | 49 | 3 |
| wrong_event | a frame numbered one event ahead, a bad frame, an unlocked link, a close without run | 32 | 22 |
| ahead | a frame numbered one event ahead and no frame of the later event on that link | 31 | 21 |
| not_fitted | 60 survivors, 33 not fitted | 47 | 7 |
| reset | reset in mid-traffic, a header in the first cycle after it | 34 | 19 |
| stress | twelve events of uneven candidates, late frames | 44 | 9 |
| burst | every engine ends on three 5-cycle parts, eight survivors in one cycle | 42 | 11 |
| filter | three events with `z0_max` = 1280, inner stubs near beam lines (316 of 931 seeds pass) | 38 | 14 |
| filter_late | every link ends in cycle 22 on a (4,4,4) candidate, then 56 small candidates, filter on | 52 | 0 |
| filter_strict | `z0_max` = 40, candidates with no passing seed | 30 | 24 |
| filter_edge | seeds exactly on the limit and one LSB either side, with `r2` below, equal to and above `r1` | 34 | 22 |
| filter_search | the event below, filter on | 53 | -1, FAIL |

The walk now waits for the seed filter, so with the filter off it starts 3 cycles
later than in the first round, and `worst_order` went from 6 to 3 cycles of
slack. Before the filter issued a candidate in the cycle it ends and before its
window check lost one register stage, `filter_late` offered the first part of
engine 6 two cycles late (`part for engine 6 offered in cycle 57, due by 55`),
then one cycle late. It passes now with no slack left.

`walk_search.py --z0 1280 --steps 300` (shapes as in the first round, inner stubs
moved near beam lines) found at step 46 an event of 14 or 15 mostly small
candidates per link, with a (3,3,3)+6 candidate first on link 3 and a (3,3,2)+3
candidate last on link 1, whose first part of engine 3 comes one cycle late (`part
for engine 3 offered in cycle 56, due by 55`). It is kept as case `filter_search`
and fails. The delivery schedule is therefore not met with the filter on, as the
dispatcher section of the specification states.

## Planted bugs

`tb/unit/dispatch/plant.sh` copies `rtl/dispatch`, plants one bug and runs the
tests. Each bug must make them fail. The run below used the cases `average split
heavy ahead filter` to save time and ended with `8 passed, 0 failed`.

| Bug | File | Result |
|---|---|---|
| split parts of equal class: higher engine wins | `dispatch_merge.sv` | caught, 4 passed, 1 failed |
| fit engine count restarts in every event | `dispatch_merge.sv` | caught, 0 passed, 5 failed |
| issues on a 2-cycle grid | `dispatch_merge.sv` | caught, 0 passed, 5 failed |
| layer 1 cap at 5 stubs | `dispatch_frame.sv` | caught, 4 passed, 1 failed |
| frame numbered one event ahead kept | `dispatch_frame.sv` | caught, 4 passed, 1 failed |
| type 12 rows counted over layer 0 | `dispatch_filter.sv` | caught, 4 passed, 1 failed |
| `z0_max` decoded at the wrong offset | `dispatcher.sv` | caught, 4 passed, 1 failed |
| cut seed on engine 6 instead of 7 | `dispatch_walk.sv` | caught, 4 passed, 1 failed |

The frame-ahead bug was first not caught (`plant frame_ahead: not caught`, 7
passed, 1 failed overall): the `ahead` and `wrong_event` cases numbered their
frame one event behind, because the case list starts with two empty slots. Both
cases were fixed to number the frame one event ahead, after which the bug fails
`ahead` (`count_inc[13]: 27 pulses, expected 25` and ten more errors).

## Not covered

The dispatcher was not run with the real scan engines or in the top-level
testbench. Icarus 13 does not compile it: it rejects variable indices into packed
multidimensional arrays and into members of packed structs (for example
`rt_rdata.work[j]` and `sp_final[par][rec[e].sid]`), which the RTL uses
throughout. The filter's limit of four waiting candidates and its queue depth are
asserted in simulation but were not searched for their worst case.
