# First long run of the rate case

Command: `FF_BUILD=/var/cache/ff/tb/build FF_TB_ARGS=+quiet sh tb/top/run.sh rate` (Verilator
5.046), on the same tree as `runs/tb-ci-first.md`. The case has 3000 slots of generated events.
Result: `0 passed, 1 failed`, exit 1 after 149 s of wall time.

The run stopped at 1561.7 µs, in input slot 1083, on an assertion of the tree scorer:

```
[1561702778] %Error: tree_scorer.sv:189: Assertion failed in tb_top.dut.scorer[0].engine:
             tree_scorer: tracks less than 8 cycles apart
```

Scorer 0 takes the tracks of fit engines 0 and 2, so two fit results reached it less than 8
processing cycles apart. The cause is the dispatcher's fit issue rule, survivor *j* of each event
to engine `j mod 4`, where the specification now uses an absolute grid that keeps every engine's
slots 16 cycles apart across event boundaries (`runs/tb-ci-second.md`). Event 1080 issues 27
fits, the last at cycle 204 to engine 2, and event 1081 issues its first four cycles later to
engine 0. A second run on the state of `runs/tb-ci-second.md` stopped at the same place
(1561.75 µs). The same assertion did not fire in the eleven short cases.

Up to the stop, 1074 slots were compared. Both output frames of 795 of them (74%) were exact,
and every slot failed the latency window with `E(s) - t_trailer(s) = -6.00` cycles, for the
causes given in `runs/tb-ci-first.md`. The simulation ran at about 10 µs of event traffic per
second of wall time, so the full 3000 slots take about 6 minutes once the run gets through.

Not checked: the counters of this case, because the run did not reach its end.

## Run on the committed dispatcher

The same command at 10:25, on the state of `runs/tb-ci-third.md`, ran through all 3000 slots in
113 s of wall time (34.5 µs of simulated time per second) without an assertion. Of the 2995
compared slots, 2242 (74.9%) were exact on both links. Every slot failed the trailer window at
-1.00 cycles, and 8 of 51 counters differed, all from the missing seed filter:

| Counter | Design | Model |
|---|---|---|
| truncated candidates | 652 | 0 |
| cut candidates | 3586 | 0 |
| parts | 62301 | 50928 |
| survivors | 41831 | 44986 |
| fitted | 41829 | 44981 |
| not fitted | 2 | 5 |

The transmit buffer margin was 30.67 cycles or more in every slot, against the 4 required, and the
release cycle did not move over the 3.6 ms of traffic.
