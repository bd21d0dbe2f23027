# Top-level runs after the trailer lag change

Command: `FF_BUILD=/var/cache/ff/tb/build sh tb/top/run.sh` (Verilator 5.046, all eleven CI
cases) at 10:00, on the working tree over commit ac6811c. Since `runs/tb-ci-first.md` the top
level has set `RX_TRAILER_LAG` to 4 (so `TRAILER_LAG` is 7) and gained the `rx_anchor` input,
which the testbench ties low. The testbench now expects a trailer position of 7 after an align,
as the clocks and resets document gives it. Result: `0 passed, 11 failed`, 2 to 4 s a case.

The release moved by five cycles, and the frames now start 455 cycles after the latest trailer
ends, one cycle early.

| Figure | First run | This run |
|---|---|---|
| trailer marker after the trailer's last bit | 4.12 cycles | 4.12 cycles |
| timer position 0 after the trailer's last bit | -6.00 cycles | -1.00 cycles |
| `E(s) - t_trailer(s)`, steady cases | -6.00 | -1.00 |
| `E(s) - t_trailer(s)`, `drift` | -6.36 to -5.71 | -1.36 to -0.71 |
| positions after the align | 12 | 7 |

The marker flips 4.12 cycles after the trailer ends, the two synchronizer flops take it at the
fifth and sixth transmit edges, and the timer takes position `TRAILER_LAG` in that sixth cycle,
so *E* comes `TRAILER_LAG - 6` cycles before the trailer end. With the link phases of these cases,
`TRAILER_LAG` = 4 puts *E* 2 cycles after the trailer, which leaves room for the 0.36-cycle wander
of the `drift` case on both sides. After this run the trailer window of the testbench was set to
0 to 3 cycles, with its derivation in the verification plan, and the self-tests passed again
(`6 passed, 0 failed`).

Content and counters did not change: the frame, counter and start failures of
`runs/tb-ci-first.md` repeat with the same figures in every case (for example `average`, 30 of 38
frames exact and 9 of 51 counters differing, and `align_wrap`, event 5 sent as nodata because the
processing copy is not yet aligned at its start).

**Cause of the negative-grade tracks.** The model's trace and the specification's fit issue rule
explain the tracks with grade sums near -1000 to -1600 that `runs/tb-ci-first.md` reports. The
specification now issues fits on an absolute grid, slot *k* of event *v* to fit engine
`(27 v + k) mod 4`, so every engine sees its slots 16 cycles apart across event boundaries. The
dispatcher still issues survivor *j* of each event to engine `j mod 4`, as its own section file
describes. Then an event whose last fit goes out late hands its engine a new track too soon: in
`imbalance` slots 6 to 9 each event has 25 survivors, the last one issued at cycle 196 to engine 0,
and the next event's first survivor reaches engine 0 at cycle 100, 12 cycles later. In `heavy`
slots 6 to 8 the gap is 8 cycles. The same rule explains the scorer assertion of the `rate` case
(`runs/tb-rate-first.md`): event 1080 issues 27 fits, the last at cycle 204 to engine 2, and event
1081's first goes to engine 0 four cycles later, both into scorer 0.

The planted design faults were run again on this state and were all caught (`6 passed, 0 failed`,
`runs/tb-selftest.md`). The `rate` case stopped on the same scorer assertion at 1561.75 µs, 36 s
into the run, after 795 of 1074 slots were exact on both links.
