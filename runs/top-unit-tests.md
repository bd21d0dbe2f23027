# Top-level unit tests and their planted bugs

Run `top-unit-tests`: `tb/unit/top/run.sh` from an empty build folder, Verilator
5.046, then run `top-planted-bugs`, which plants one bug per copy of the tree and
runs the same script on each copy.

## Result

```
top: running tb_slot_timer
slot timer: 45 passed, 0 failed
reg block: 50 passed, 0 failed
crossings: 13 passed, 0 failed
pll: 13 passed, 0 failed
top resets: 33 passed, 0 failed
pins: 20 passed, 0 failed
174 passed, 0 failed
```

The script took 2 min 25 s from an empty build folder on one core (with 19 pin
cases; the reserved-ball case was added afterwards and the last run gave the
totals above).

| Testbench | Checks | What it covers |
|---|---|---|
| `tb_slot_timer` | 45 | count and event number, trailer positions, align on 110/115/120/10, 20/25/30/35, 130/5/140/60, equal positions, a link not locked, one link, no link, stale positions, shifts with and without a carry past 0, a shift onto 143 with the epoch routed almost a cycle late, the processing copy after reset, align, shifts and two processing resets |
| `tb_reg_block` | 50 | access in the first cycle after reset, status registers, refused reads and writes, table writes and their offsets, units in reset, phase and align commands and a busy timer channel, start at the boundary, refusals in run, stop at the boundary, the 344-cycle drain, restart, loss of alignment, counters and their clear, reset bits and the delayed MAC pulse |
| `tb_crossings` | 13 | reset synchronizer, handshake, FIFO under random stalls and after a reset of both sides, count crossing at the full source rate, pulse crossing |
| `tb_pll` | 13 | periods and lags of both PLL wrappers on the EHXPLLL model |
| `tb_top_resets` | 33 | `ff_top` with empty units: PLL lock and reset release, access in the first cycle after the board reset and after a processing reset, each domain reset alone, run state kept, timer counting through every domain reset, drain, phase write, align without links, safe pin levels |
| `pin_cases.py` | 20 | see `runs/pins-check.md` |

Measured PLL figures on the model (`tb_pll`):

```
PASS tx period 8.3333 ns
PASS proc period 11.1111 ns
PASS tx90 lags tx by 2.083 ns (2.083)
PASS every third proc edge meets a tx edge (2987 of 8961)
PASS mac_tx90 lags mac_tx by 2.000 ns (2.000)
PASS sram period 6.6667 ns
PASS sram_out lags sram by 1.667 ns (1.667)
```

The same `tb_top_resets` also ran in Icarus 13 (four-state), 33 passed. Its
first four-state run showed the transmit timer at X forever: the reset
synchronizers missed the edge of a reset that was already asserted when the
simulation started, and no clock ran before the PLL locked. The synchronizers
now start in reset, after which the Icarus run passed.

## Planted bugs

Each row is one bug in a copy of the tree. Caught means that `run.sh` exited
non-zero, and the first failing check is shown.

| Bug | Result | First failing check |
|---|---|---|
| tie of equal positions reversed | caught | align 50/50/40/45 picks link 0 |
| align picks the smallest gap | caught | align 110/115/120/10 picks link 0 |
| align loads TRAILER_LAG instead of TRAILER_LAG + 1 | caught | link 3 trailer now at 11 |
| shift ignores the carry past position 0 | caught | shift across position 0 counts one event |
| no quiet period after a phase change | caught | no marker seen off its place after a shift onto position 143 |
| copy loads position 3 at the marker | caught | copy position 0 starts -2.0 units after E |
| copy keeps its alignment on a phase change | caught | after align: copy position 0 starts 38.0 units after E |
| copy takes edges before its synchronizer settles | caught after a test fix, see below | copy realigns only at a marker, marker toggle 1 (timer at 63) |
| drain of 343 cycles | caught | configure 343 cycles after the stop boundary (344) |
| start accepts at once | caught | no event accepted before the slot boundary |
| acceptance kept while unaligned | caught | slot run stays low after realignment in mid-slot |
| table write allowed in run | caught | table write refused in run |
| table write allowed into units in reset | caught | table write refused while the units are in reset |
| bus not ready after reset | caught | request accepted in the first cycle after reset |
| counter adds one per cycle | caught | counter 40 reads 10 (20) |
| FIFO ignores full | caught | FIFO order kept: 1630 words, 764 errors |
| handshake passes live data | caught | handshake data 0000 |
| count crossing saturates at 1 | caught | count crossing: 1091 sent, 836 counted |
| transmit reset on the processing bit | caught | processing reset holds the units and the link inputs, not ... transmit |
| link reset without the processing reset | caught | same check |
| pin check without the bank test | caught | wrong bank |
| pin check does not claim the B ball | caught | LVDS partner taken |
| pin check without the VCCIO comparison | caught | mixed bank voltage |

Two rows needed stronger tests. In the first planted run the missing quiet
period went unseen, because a marker sent in the cycle after a phase change
was never seen before the epoch change in a simulation with ideal routing.
The slot timer testbench now routes the epoch 15 time units late (just under
one processing cycle, the crossing bound) and shifts the timer onto position
143, after which the bug is caught. The missing settle period was caught in
the first planted run and missed in the second, because it only shows when the
marker toggle is high at the copy's reset. The testbench now resets the copy
in two slots in a row, and the rerun of that bug is caught.

## Not covered

The tests run the top level with empty units only. The crossing bounds of
`doc/clocks_and_resets.rst` are not checked on a routed design, and the MAC
and SRAM controller do not exist.
