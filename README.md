# Final-fit board image

FPGA image of the Level-1 track-trigger final-fit board: an LFE5U-85F, speed
grade 8, CABGA756. It receives track candidates on four LVDS links, converts
the stubs to global polar form, rescans every candidate with stub-pair seeds
and window tests, fits the survivors, grades them with tree scorers and sends
the tracks on two LVDS links, at 120 million stubs per second and a fixed
5 µs latency.

## Layout

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog of the image, one folder per unit, `rtl/pkg/ff_pkg.sv` holds the shared records |
| `tb/` | top-level testbench (`tb/top`), unit testbenches (`tb/unit/*`), primitive models (`tb/sim/ecp5`) |
| `models/` | event generator, floating-point and bit-exact models (`models/ff`), Murphi models (`models/murphi`) |
| `constraints/` | pin and clock constraints, frozen pin table |
| `flow/` | synthesis, place and route, reports, pin checks, planted-fault runner |
| `tests/` | model unit tests, case definitions (`tests/cases`) |
| `doc/` | specification, interface, design review, pins and banks, clocks and resets, floorplan, verification plan |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

It runs the lint of all RTL, the model unit tests, the pin checks, the
interface timing budget, every unit testbench, the top-level testbench cases,
synthesis of the whole image packed for the LFE5U-85F with its utilization,
and the planted-fault checks. CI
calls it through `.ci/run`, which installs what it needs first.

Full-size results, outside CI:

| Command | Result |
| --- | --- |
| `make pnr` | place and route on the committed seed, with the hold and crossing checks and the seed verdict of `flow/pnr_verdict.py`, report in `build/pnr-7` |
| `make pnr-seeds` | the committed seed and three others side by side; it fails unless the committed seed and at least one other each exit with status 0, meet every clock, pass hold, show no crossing problem and pack a bitstream, and it lists all four in `build/pnr-seeds.txt` |
| `make ooc` | out-of-context timing of every processing unit |
| `make efficiency` | efficiency and load figures on 10,000 generated events |
| `make model` | Murphi model checks of the host protocol (needs `rumur`) |
| `make coverage` | line coverage of the RTL by the top-level cases and the unit benches |
| `make netlist-sim` | the `average` case on the synthesized netlist |
| `make results` | every result above from a clean checkout |

`build/` may be a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Status

Every figure below names its run record in `runs/`, and each record names the
commit or tree it was made on. The CI figures (lint, model tests, pins,
interface budget, unit benches, top-level cases, packing, planted faults) are
from the CI run on commit a4ae1e1 (`runs/ci-a4ae1e1.md`); the commits after it
change only run records and documents.

### Met

| Target | Figure | Record |
| --- | --- | --- |
| Bit-exact efficiency within 0.5 points of the float model | 99.76% against 99.98%, 0.22 points, 10,000 events (commit 28bb1c9, models unchanged since) | `runs/models-efficiency.md` |
| Scan engine load under 75% | 35.1% | `runs/models-efficiency.md` |
| Fit and scorer load under 75% | 55.8% each | `runs/models-efficiency.md` |
| Host protocol model-checked before the MAC RTL | rules pass, three earlier rule sets fail | `runs/murphi.md` |
| Pins on the device's balls, LVDS on A/B pairs, clocks on their pins, every LVDS input terminated on the die (`DIFFRESISTOR=100`), frozen | `make pins` passes, 139 ports, 29 inputs terminated | `runs/pins-check.md`, CI |
| The whole image packs for the LFE5U-85F | 83,114 of 83,640 LUT positions (99.4%), 203 of 208 block RAMs, 148 of 156 multipliers | `runs/ci-a4ae1e1.md` |
| Relock within 100 µs of a 10 µs clock stop, no stale stub | 9.3 µs at the pins; case `clock_stop` passes in CI | `runs/tb-ci-third.md`, `runs/ooc-rx.md`, CI |
| Output frame 456 to 600 transmit cycles after the last input word | every frame of the CI cases and of 2,995 rate slots | CI, `runs/signoff-1138e92.md` |
| Top-level CI cases at the pins | 19 of 19 pass, every frame exact, among them wrongly numbered frames, a bad frame before an align, 264 dropped stubs an event, link and processing resets with exact lock counts, a table write just before a reset, and playback started and ended in the middle of a candidate | CI, `runs/tb-event-building-defects.md` |
| 120 million stubs per second | 3,000 slots at the full rate, 5,990 frames exact (commit df3b6a2) | `runs/signoff-1138e92.md` |
| Four-state run with no unknown output after reset | all 19 CI cases in Icarus (commit 1138e92) | `runs/signoff-1138e92.md` |
| Line coverage of 90% | 98.65% with the unit benches counted (commit 1138e92) | `runs/signoff-1138e92.md` |
| SRAM capture ends on lock loss, playback paced by the slot timer at ±100 ppm | unit cases pass in Verilator and Icarus | `tb/unit/sram`, CI |
| SRAM playback in place of the links | played events close and leave with their recorded sectors, every link clock stopped; at the image's pins a loop loaded over the register bus plays exact tracks, and the live events after it are exact | `runs/tb-playback.md`, `runs/tb-event-building-defects.md`, CI |
| Every external interface has a timing budget with its assumed figures marked | 15 margins pass, 36 of 49 figures assumed | `runs/io-budget.md`, CI |
| Unit timing a third above the processing clock (120 MHz) | scan 143.4 to 156.4, fit 130.5 to 137.2, scorer 127.4 to 131.5, conversion 158.1 to 160.8, sorter 139.0 to 146.5, register block 130.1 to 142.1 MHz | `runs/ooc-scan-area.md`, `runs/ooc-fit-r5.md`, `runs/ooc-scorer-area2.md`, `runs/ooc-rx-convert-area.md`, `runs/ooc-sorter-timer-area.md`, `runs/ooc-host-area.md` |
| Other units a third above their clocks | frame former 169.2 and 171.2 MHz (160), slot timer 171.0 to 179.2 MHz (160), MAC 183.2 to 212.1 MHz (165), SRAM controller 203.7 and 207.8 MHz on two of three seeds (200) | `runs/ooc-tx-link.md`, `runs/ooc-slot-timer-160.md`, `runs/ooc-host-area.md` |
| Netlist smoke test | the `average` case passes on the synthesized netlist of commit df3b6a2, 51 counters agree | `runs/signoff-1138e92.md` |
| Clock nets of the netlist each in one domain of the crossing table | 16 clock nets, checked in every pack | `runs/crossing-check-netlist.md`, CI |

### Open and known issues

1. **The image does not place.** It packs to 99.4% of the device's LUT
   positions, 97.6% of its block RAMs and 94.9% of its multipliers. At 99.6%
   (commit 00edfda), on seeds
   7, 11 and 23 the static placer settled at about 15% overlap and its strict
   legalisation had not ended after more than an hour, when the runs were
   stopped (`runs/pnr-full-00edfda.md`). At 99.4% the analytic placer found
   no legal site for a flip-flop within minutes (`runs/pnr-heap-df3b6a2.md`).
   The image must lose about a tenth of
   its logic before a full-size run is worth starting. No timing, hold, seed
   or routed crossing figure exists for the whole image, no clock is closed on
   the device and no bitstream packs from it, so `make pnr-seeds`, and with it
   `make results`, fails its verdict. The largest units are the four fit engines (6,355 each,
   `runs/ooc-fit-r5.md`) and the dispatcher (27,201, `runs/tb-event-building-defects.md`).
2. **Dispatcher timing.** The dispatcher reaches 49 to 50 MHz out of context
   against 120 MHz (`runs/area-map.md`). The worst path runs from the walk's
   copy of the directory through the split step (19.9 ns), and the merge's own
   worst path is 17.1 ns. The walk meets its bound on every event the link
   limits allow, but with no slack (`doc/spec/dispatch.rst`), so a pipeline
   stage added to the walk or the emitter breaks it.
3. **Seed filter area.** Each link's filter takes 2,970 LUT positions and 13
   multipliers (`runs/ooc-dispatch-filter-area.md`); six check units are needed
   to write the directory four cycles after a candidate ends. It reaches 109 to
   115 MHz out of context against 120.
4. **Resources above the requirements' table.** Every unit except the scan
   engines and the conversion is above its estimate, with 203 block RAMs
   against 120 and 148 multipliers against 96 (the seed filters take 52). The
   estimates were not used as limits.
5. **SRAM and playback.** Every SRAM figure of the interface budget is assumed,
   and the routed tristate delay comes from the SRAM pins placed alone
   (`runs/io-budget.md`). No top-level case captures a link, so the capture
   taps are checked only by lint and synthesis, and the playback cases refuse
   link skews and faults, which their planner does not model.
6. **Netlist smoke test, one case.** Only the `average` case runs on the
   synthesized netlist (`runs/signoff-1138e92.md`), and the netlist run is
   two-state, so it cannot see an unknown value.
7. **Coverage from the top level alone** is 89.43%, because the top-level
   bench drives the register bus through simulation ports and leaves the MAC
   at 31 to 62%. The conversion stays at 60.7% with its unit bench counted,
   because its 44 lines without a hit are the bodies of six functions: four
   are evaluated only at elaboration, and two are called from continuous
   assignments, for which Verilator records no hit (`runs/signoff-1138e92.md`).
8. **Interface budgets rest on assumed figures, and routed checks.** 36 of
   the 49 figures of `doc/io_timing.rst` are assumed, among them the centered
   receive window with the new input delay cells and the compensation of the
   bridge mode on link 1. The RGMII receive setup has +0.095 ns only while the
   primary clock insertion stays above 0.905 ns. The hold check
   (`runs/hold-check-first.md`) and the routed crossing check
   (`runs/crossing-check-first.md`) ran only on units placed alone.
9. **Floorplan not applied.** nextpnr takes no regions from the LPF; the
    arrangement in `doc/floorplan.rst` is a plan.
10. **Processing reset relocks every link.** A processing reset also resets the
    links' processing side, so the events after it have empty sectors until the
    links relock (about 16 slots); the vectors allow this with `either` frames.
    A partial relock in which links lock in different slots has no vector form
    yet.
11. **Assumptions not checked on hardware.** The bit order of IDDRX2F and
    IDDRX1F, the RGMII edge pairing, the delay cells' compensation and the
    event generator's candidate shapes are assumptions of the simulation
    models, which treat the delay cell as a wire.
12. **MAC during a processing reset.** An entry that the register block has
    taken just before the reset may take effect although its response says
    refused (`doc/spec/mac.rst`).
13. **SRAM access right after a reset.** The SRAM registers refuse requests
    until the fifth processing cycle after both resets end
    (`doc/spec/sram.rst`); the unit bench checks that the first-cycle access
    is refused and the fifth is taken.
14. **Hand-placed carry cells.** The fit engine, the conversion and the scorer
    instantiate carry cells and LUTs by hand. Their RTL simulations take a
    behavioural form, so only the netlist simulations in their unit runs check
    the cells. In the fit engine, comparators built this way passed the RTL
    runs and failed the netlist run for a reason not found, so they are left to
    synthesis (`runs/ooc-fit-r4.md`).
15. **Beam-spot limit written between stubs of one candidate.** The filter
    checks each pair with the limit each stub arrived with, and the bit-exact
    model, which takes one value per event, does not follow that case
    (`doc/spec/dispatch.rst`). Tables are written only in the configure state.
16. **A link that locks after the align command** takes no part in the
    choice. If it is the latest link, its sector can be empty in every event
    until the host aligns again; the interface tells the host to read `LOCK`
    before and after the align (`doc/clocks_and_resets.rst`).
17. **Design-level planted faults outside CI.** `tb/top/selftest/plant_design.sh`
    catches its 7 faults (commit a5ff380) but is not part of `make test`.
