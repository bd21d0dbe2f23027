# Top-level runs with the committed dispatcher

Command: `FF_BUILD=/var/cache/ff/tb/build sh tb/top/run.sh` (Verilator 5.046, all eleven CI
cases) at 10:22, on the working tree over commit df14b09, with the trailer window of 0 to 3
cycles. Result: `0 passed, 11 failed`, 2 to 4 s a case.

The tracks with large negative grades are gone. In `imbalance` every frame is now exact, and in
`heavy` only slot 18 still differs, where the design sets the event's truncated flag and the model
does not. The dropped-stub and capped-candidate counters now agree everywhere. Two causes remain in
every case:

* The release is one cycle early, `E(s) - t_trailer(s)` = -1.00 (-1.36 to -0.71 in `drift`), with
  `TRAILER_LAG` = 7 (`runs/tb-ci-second.md`).
* The dispatcher hands every seed to the engines without the beam-spot filter, so later candidates
  are cut or truncated (`average` slot 9: 8 tracks instead of 17, parts 402 against 345).

| Case | Frames exact | Frames alt / nodata | Mismatching frames | Counters differing |
|---|---|---|---|---|
| average | 30 | 0 / 0 | 8 | 7 of 51 |
| alternation | 24 | 0 / 0 | 6 | 7 of 51 |
| heavy | 28 | 0 / 0 | 2 | 2 of 51 |
| split | 28 | 0 / 0 | 2 | 7 of 51 |
| imbalance | 30 | 0 / 0 | 0 | 1 of 51 (parts) |
| crc_error | 24 | 0 / 0 | 6 | 6 of 51 |
| clock_stop | 46 | 12 / 0 | 24 | 0 of 26 |
| proc_reset | 30 | 4 / 12 | 6 | none listed |
| drift | 40 | 0 / 0 | 10 | 7 of 51 |
| align_wrap | 24 | 0 / 0 | 6 | 11 of 51 |
| stop_restart | 30 | 0 / 28 | 12 | 7 of 51 |

`align_wrap` still sends event 5 as nodata, because its start comes before the processing copy has
realigned after the phase move and the align. The case needs its align one slot earlier.
