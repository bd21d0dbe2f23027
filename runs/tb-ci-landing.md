# Top-level CI cases on commit 009ecc8

Command: `bash .ci/run` on a fresh clone of commit 009ecc8 with an empty HOME, which
calls `make test`; the top-level cases come from `tb/top/run.sh` (Verilator 5.046).
Every frame of both output links was compared word for word with the bit-exact model,
and its release was checked at the pins.

```
case average: 19 slots checked, 0 failed, frames exact 38, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 39.33 cycles
case alternation: 15 slots checked, 0 failed, frames exact 30, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 36.67 cycles
case heavy: 15 slots checked, 0 failed, frames exact 30, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 39.33 cycles
case split: 15 slots checked, 0 failed, frames exact 30, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 43.33 cycles
case imbalance: 15 slots checked, 0 failed, frames exact 30, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 34.00 cycles
case crc_error: 15 slots checked, 0 failed, frames exact 30, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 36.67 cycles
case clock_stop: 35 slots checked, 0 failed, frames exact 58, alt 12, nodata 0, E - trailer 0.82 to 1.00 cycles, buffer margin 38.00 cycles
case proc_reset: 25 slots checked, 0 failed, frames exact 34, alt 4, nodata 12, E - trailer 1.00 to 1.00 cycles, buffer margin 40.67 cycles
case drift: 25 slots checked, 0 failed, frames exact 50, alt 0, nodata 0, E - trailer 0.64 to 1.29 cycles, buffer margin 35.67 cycles
case align_wrap: 15 slots checked, 0 failed, frames exact 30, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 36.67 cycles
case stop_restart: 35 slots checked, 0 failed, frames exact 42, alt 0, nodata 28, E - trailer 1.00 to 1.00 cycles, buffer margin 35.33 cycles
11 passed, 0 failed
```

Every checked frame started at E(s) + 456 and ended at E(s) + 600 transmit cycles,
with E(s) between 0.64 and 1.29 transmit cycles after the latest input trailer ended at
the pins (window 0 to 3, `doc/verification.rst`). The transmit buffer was complete at
least 34.0 cycles before its first word (4 required). The `alt` frames are the relock
and processing-reset events whose sectors may be empty, and the `nodata` frames are
the processing reset, the stop and the configure slots, never a stale event.

What this run does not show: the rate cases (only the CI cases ran), the MAC on the
top-level pins (the cases drive the register bus through the simulation ports), the
SRAM, and any transmit, input-link, MAC or SRAM reset in the top-level bench. The
MAC's own protocol cases run in `tb/unit/mac`.
