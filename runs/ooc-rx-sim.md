# Receiver unit test, ten seeds

Command: `SEEDS="1 2 3 4 5 6 7 8 9 10" sh tb/unit/rx/run.sh` (Verilator 5.046,
gearing models from `tb/sim/ecp5/`). Each seed draws its own frames (120 slots),
common bit phase, lane skews of -4 to +4 bits, and a wander of 1 to 2 ns over
40 to 60 µs. Every run has one single CRC error, three format errors, a burst
of four CRC errors, a 10 µs clock stop in mid-frame and a processing reset in
mid-traffic.

Excerpt of seed 5:

```
rx tb: seed 5, phase 3, skew -4 2 3 4 4 0, wander 1.27 ns over 49011 ns
rx tb: first lock after 8.50 us
rx tb: locked again after the CRC burst at 49.30 us
rx tb: clock stop at 66.24 us
rx tb: relock 9.06 us after the clock returned
rx tb: processing reset at 96.20 us
rx tb: relock 8.25 us after the processing reset
rx tb: 4005 items matched, 0 mismatched, 0 stale, 2 frames cut, 89 frames ended (81 good)
rx tb: counters crc 5 format 6 lock-lost 2 clock-lost 1 realign 1 relock 4 overflow 0
rx tb: crossing FIFO fill at most 4 of 16
```

The summary line of the whole run, with the four-state run below, was
`171 passed, 0 failed`.

| Figure | Worst of ten seeds | Limit |
|---|---|---|
| Relock after the clock returns | 9.06 µs | 100 µs |
| Relock after a processing reset | 9.15 µs | 100 µs |
| Last word bit at the pins to the aligned word | 5.88 receive cycles | 8 |
| Last trailer bit at the pins to `ITEM_END` | 9.15 processing cycles | 12 |
| Crossing FIFO fill | 4 of 16 | 16 |

In all, 38,405 items were compared with their frames and none differed. The
first lock always comes at 8.5 µs from the start of the stream, because the
processing reset ends at a fixed time and the search then takes a fixed
number of slots. The format error count varies with the seed because some
bits flipped for the CRC burst also break the format.

## Four-state run

`run.sh` also runs seed 1 in Icarus. The first attempt failed the check for
unknown outputs although every output was known, because Icarus returned 1
from `$isunknown` on a concatenation in an expression that also applied
`$isunknown` to the item. The testbench now looks for unknown bits with an
XOR reduction, and the run passes:

```
PASS no unknown output
rx tb: 0 checks failed
```

A copy of `rx_monitor` without the reset of `proc_locked` fails this run
(`FAIL no unknown output`, 3 checks failed).

## Planted faults

Each fault was put into a copy of `rtl/rx` and run with `RX_RTL_DIR` on seeds
1 and 2, which includes the four-state run of seed 1. Both runs exited with
status 1.

| Fault | Result | Failing checks |
|---|---|---|
| `LOCK_GOOD` 2 changed to 1 in `rx_monitor` | 32 passed, 3 failed | lock after exactly two good frames |
| FIFO read side reset by `proc_rst` instead of `link_reset` | 28 passed, 7 failed | items match, no stale item, realign and counter checks |

## Not covered

The clock stop and the reset come once per seed at one position in the slot.
A frame of 15 empty candidates, the densest item burst, is not generated.
ALIGNWD and the IDDRX2F reset are tied low and not exercised. The gearing
models are behavioural, and Q0 is taken to be the earliest bit.
