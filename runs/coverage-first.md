# First line coverage of the RTL

Command: `sh flow/coverage.sh DIR` (Verilator 5.046, `--coverage-line`, no toggle
coverage) on commit b6fa732, whose RTL is unchanged in this tree. The script builds the
top-level testbench through `tb/top/run.sh` with `FF_VERILATOR_FLAGS=--coverage-line`,
runs the 11 CI cases with a data file each, then runs every unit testbench
(`flow/run_units.sh`) with coverage, merges each group with `verilator_coverage` and
counts the lines of every file under `rtl/`. The testbench, the primitive models and the
unit benches' own files are not counted. The run took 10 minutes of wall time.

```
coverage: 11 data files from the top benches
coverage: 75 data files from the unit benches
total rtl/                                 3709   3319   89.5   3665   98.8
coverage: top-level cases 89.49%, with the unit benches 98.81%, minimum 90%
coverage: pass, report in DIR/report.txt
```

Every CI case passed, and every unit bench passed apart from the listed miss
`filter_search` of the dispatcher, which `flow/run_units.sh` holds against
`tests/cases/known_failures.txt`.

## How the lines are counted

A line is a source line on which Verilator placed at least one line coverage point, and it
is covered when any point on it was hit. Verilator puts these points on statements in
procedural blocks and functions, so continuous assignments and instances carry none. A
file with no point at all is listed as such (packages, the synthesis-only cell
declarations, the PLL wrappers, `rx_link`, `tx_link`, `mac_rgmii_tx` and the SRAM
placeholder). The `top` column counts the top-level CI cases alone. The `all` column adds
the unit benches, so a line counts as covered when a top-level case or a unit bench hit
it, and the check compares that column with the minimum.

## Result per unit

| Unit | Lines | Top-level cases | Share | With unit benches | Share |
|---|---|---|---|---|---|
| `rtl/common/` | 72 | 72 | 100.0% | 72 | 100.0% |
| `rtl/convert/` | 100 | 74 | 74.0% | 74 | 74.0% |
| `rtl/dispatch/` | 1,197 | 1,176 | 98.2% | 1,197 | 100.0% |
| `rtl/fit/` | 551 | 551 | 100.0% | 551 | 100.0% |
| `rtl/mac/` | 471 | 170 | 36.1% | 469 | 99.6% |
| `rtl/rx/` | 200 | 193 | 96.5% | 196 | 98.0% |
| `rtl/scan/` | 332 | 329 | 99.1% | 329 | 99.1% |
| `rtl/scorer/` | 139 | 139 | 100.0% | 139 | 100.0% |
| `rtl/top/` | 317 | 293 | 92.4% | 308 | 97.2% |
| `rtl/tx/` | 330 | 322 | 97.6% | 330 | 100.0% |
| Total | 3,709 | 3,319 | 89.49% | 3,665 | 98.81% |

The top-level cases alone cover 89.49%, which is below the specification's 90%. The
requirement is met only when the unit benches are counted. Counting the MAC unit bench
for the MAC files alone, which is the one unit that the top-level cases do not reach,
gives 3,618 lines (97.5%).

## Least-covered files

| File | Top-level | With unit benches | What the top-level cases miss |
|---|---|---|---|
| `rtl/mac/mac_tx_frame.sv` | 24.0% | 99.0% | no host frame arrives, so none is answered |
| `rtl/mac/mac_engine.sv` | 33.8% | 99.3% | no host request arrives |
| `rtl/mac/mac_rx_parse.sv` | 35.7% | 100.0% | no frame to parse |
| `rtl/mac/mac_rgmii_rx.sv` | 55.6% | 100.0% | RGMII inputs tied low |
| `rtl/mac/mac_bus_bridge.sv` | 62.2% | 100.0% | no MAC request crosses to the register bus |
| `rtl/convert/stub_convert.sv` | 73.7% | 73.7% | `return` lines of the angle tables (see below) |
| `rtl/top/reg_block.sv` | 88.0% | 97.6% | refused and waiting timer commands, the MAC reset count, the board ID read |
| `rtl/rx/rx_deframe.sv` | 93.9% | 96.3% | frame format errors |
| `rtl/top/slot_timer.sv` | 93.2% | 96.1% | a failed align, `return` lines of `distance` |

The MAC files are low in the top-level cases because the testbench drives the register bus
through the `FF_SIM_HOST` ports, which replace the MAC's requests, and the RGMII inputs are
tied low. The MAC unit bench (`tb/unit/mac`) sends real host frames, so it covers them.

Of the 44 lines that no bench hits, 27 are `return` statements on the case items of
functions: the CORDIC angle tables of `stub_convert.sv`, which run for every stub, and
two branches of `distance` in `slot_timer.sv`. Verilator 5.046 can miss the hits of a
`return` inside a branch of a function. Two small functions, one with a four-item case and
one with an if-else chain, each returning in every branch, show every branch at zero
although they run, and the case items are counted once they assign the function's name
instead. Whether the two `distance` branches run therefore cannot be read from this data. One more line is `stage_start`,
which is called only while the design is elaborated. These 28 lines hold 0.75 points of
the total.

The other 16 unhit lines are paths that no case provokes: a malformed frame header in
`rx_deframe`, an align that finds no link or times out in `slot_timer`, a start or align
command that must wait for a busy slot timer in `reg_block`, a lock loss during the lane
search in `rx_align`, a slip of the processing copy of the slot timer in `slot_copy`, and
the default branches of five case statements.

## Failing checks

You can see the check fail in two ways. With the unit benches left out
(`FF_COVERAGE_UNITS=0`) the top-level cases alone give 89.49%, and the script exits 3:

```
coverage: top-level cases 89.49%, unit benches not run, minimum 90%
coverage: FAIL, the total is below 90%
```

A minimum of 101% with the full run also exits 3 (`with the unit benches 98.81%, minimum
101%`), and a minimum that is not a number (`abc`, `1.2.3`) exits 2 before anything is
built. The report step was also run alone on a merged file with one `DA` line spoiled
(`DA:12,x7`) and on a file that names no RTL file, and it stopped on each with the line or
the reason. A case or a unit bench that fails, a case without its data file, data that does not merge
and a report that cannot be made each make the script exit 1, ahead of the minimum.

## Not covered by this record

Toggle, branch and expression coverage were not measured. The rate case and the
four-state Icarus runs are not part of the data.
