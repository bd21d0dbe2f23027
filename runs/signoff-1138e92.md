# Release runs on commit 1138e92

The four-state runs, the line coverage and the netlist smoke test were repeated after the
event-building, reset, align and fit changes. The RTL of commit 1138e92 is the same as that
of a5ff380 and df3b6a2, which change only the runner's output and the README.

## Four-state runs

Command: `FF_SIM=icarus FF_CASE_JOBS=8 sh tb/top/run.sh` (Icarus 13, all 19 CI cases side
by side). Every case passes, and every one prints `pins: no output unknown from 3.447 us to
the end`:

```
19 passed, 0 failed
```

| Case | s | Case | s | Case | s |
|---|---|---|---|---|---|
| write_reset | 223 | split | 266 | proc_relock | 278 |
| align_bad_crc | 243 | imbalance | 268 | proc_reset | 288 |
| drop_count | 249 | heavy | 269 | stop_restart | 294 |
| align_wrap | 250 | drift | 271 | clock_stop | 305 |
| alternation | 256 | average | 274 | playback_start | 456 |
| wrong_event | 260 | link_reset | 261 | playback_end | 558 |
| crc_error | 265 | | | | |

The first four-state runs of `playback_start` and `playback_end` had failed with
`FAIL pins: sram_dq[0] is unknown at 242.223 us`. A dump of that instant showed the SRAM
drive enable falling and the data pin resolving to a known word in the same time step, with
the check reading `0 | z` in between. The check now looks again 1 ps after a change, and both
cases pass with the unchanged SRAM engine. The design-level planted faults
(`tb/top/selftest/plant_design.sh`), among them an unknown `phy_reset_n`, are all caught
after the change (7 passed, 0 failed, commit a5ff380).

## Line coverage

Command: `make coverage BUILD=DIR`.

```
coverage: top-level cases 89.43%, with the unit benches 98.65%, minimum 90%
coverage: pass
```

The top-level figure rose from 86.56% (`runs/signoff-00edfda.md`) with the playback cases.
The MAC files stay at 31 to 62% from the top level, because the bench uses the simulation
host ports. `rtl/convert/stub_convert.sv` stays at 60.7% with the unit bench counted. Its
44 lines without a hit are the bodies of six functions: `stage_start`, `low_zeros`,
`y_inverted` and `x_inverted` are evaluated only at elaboration, and `early_angle` and
`middle_angle` are called from continuous assignments, for which Verilator records no hit.

## Netlist smoke test

Command: `make netlist-sim BUILD=DIR` on commit df3b6a2 (a new synthesis with the
simulation host ports, 55,499 flip-flops, then the `average` case on the netlist).

```
counters: 51 compared, 0 differ
case average: 19 slots checked, 0 failed, frames exact 38, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles
netlist: pass, case average
```

A first run of the same command passed its case but ended with a shell syntax error, because
`tb/top/run.sh` was edited while it ran; the run above is the repeat.

## Rate

Command: `FF_TB_ARGS=+quiet FF_CASE_TIMEOUT=5400 sh tb/top/run.sh rate` on commit df3b6a2
(3,000 slots of generated events at the full rate). It passed in 102 s:

```
case rate: 2995 slots checked, 0 failed, frames exact 5990, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 31.33 cycles
counters: 51 compared, 0 differ
```

## Not run

Place and route of the whole image was not run, because it does not place
(`runs/pnr-full-00edfda.md`).
