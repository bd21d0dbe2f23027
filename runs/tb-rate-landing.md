# Rate run on the landing tree

Command: `FF_BUILD=DIR FF_TB_ARGS=+quiet FF_CASE_TIMEOUT=5400 sh tb/top/run.sh rate`
(Verilator 5.046) on commit 4403e44, in which the RTL is that of commit 28bb1c9. The case
drives 3000 slots of generated events (seed 112) through the pins at the full rate of one
event per 1.2 µs, about 146 stubs per event, which is 121.6 million stubs per second.

Result: `1 passed, 0 failed` after 211 s of wall time (107 s of simulation at 37 µs of
traffic per second).

```
align: trailer positions 25 25 25 25, events 2 2 2 2, seen 1111
after the align: trailer positions 5 5 5 5, events 4 4 4 4, seen 1111
counters: 51 compared, 0 differ
case rate: 2995 slots checked, 0 failed, frames exact 5990, alt 0, nodata 0,
           E - trailer 1.00 to 1.00 cycles, buffer margin 31.33 cycles
```

Every output frame of the 2995 compared slots matched the bit-exact model word for word
on both links, each started and ended in its window (456 and 600 transmit cycles after the
event's last input word), and the transmit buffer was complete at least 31.33 transmit
cycles before its first word was read, against the 4 required. The 51 counters that the
model predicts (receivers, dispatcher, sorter, transmitters) agreed at the end.

Compared with `runs/tb-rate-first.md`, the dispatcher now has the seed filter and the fit
issue grid, so no candidate is truncated or cut and the counts of parts, survivors and fits
agree with the model.

Not checked here: the links start in phase (all four trailers at one position), so this run
does not drift the forwarded clocks; the `drift` CI case does. The MAC counters (64 to 71)
are not among the 51 compared.
