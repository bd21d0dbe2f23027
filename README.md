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

It runs the lint of all RTL, the model unit tests, the pin checks, every unit
testbench, the top-level testbench cases, synthesis of the whole image packed
for the LFE5U-85F with its utilization, and the planted-fault checks. CI
calls it through `.ci/run`, which installs what it needs first.

Full-size results, outside CI:

| Command | Result |
| --- | --- |
| `make pnr` | place and route on the committed seed, report in `build/pnr-7` |
| `make pnr-seeds` | the committed seed and three others side by side |
| `make ooc` | out-of-context timing of every processing unit |
| `make efficiency` | efficiency and load figures on 10,000 generated events |
| `make model` | Murphi model checks of the host protocol (needs `rumur`) |
| `make results` | every result above from a clean checkout |

`build/` may be a link to a folder outside the checkout. Stages are redone
when the content of their inputs changes.

## Status

The figures below name their run record in `runs/`, and each record names the
commit or tree it was made on. The CI figures (top-level cases, unit benches,
packing) are from commit 009ecc8 (`runs/tb-ci-landing.md`,
`runs/pack-landing.md`).

### Met

| Target | Figure | Record |
| --- | --- | --- |
| Bit-exact efficiency within 0.5 points of the float model | 99.76% against 99.98%, 0.22 points, 10,000 events | `runs/models-efficiency.md` |
| Scan engine load under 75% | 35.1% | `runs/models-efficiency.md` |
| Fit and scorer load under 75% | 55.8% each | `runs/models-efficiency.md` |
| Host protocol model-checked before the MAC RTL | rules pass, three earlier rule sets fail | `runs/murphi.md` |
| Pins on the device's balls, LVDS on A/B pairs, clocks on their pins, frozen | `make pins` passes, 139 ports | `runs/pins-check.md` |
| All four 4:1 receivers pack on the frozen pins | edge clocks as intended | `runs/eclk-right-side.md`, `runs/pnr-full-first.md` |
| Relock within 100 µs of a 10 µs clock stop, no stale stub | 9.3 µs at the pins | `runs/tb-ci-third.md`, `runs/ooc-rx.md` |
| Output frame 456 to 600 transmit cycles after the last input word | every frame of the CI cases | `runs/tb-ci-landing.md` |
| Top-level CI cases at the pins | 11 of 11 pass, every frame exact | `runs/tb-ci-landing.md` |
| Unit out-of-context timing, processing units at 120 MHz or better | scan 133.0 to 137.6, fit 126.6 to 130.9, conversion 161.7 and 163.6, scorer 123.9 and 127.3, sorter 145.8 and 150.6 MHz | `runs/ooc-scan-charged-reads.md`, `runs/ooc-fit-area.md`, `runs/ooc-convert.md`, `runs/ooc-scorer.md`, `runs/ooc-tx-sorter.md` |
| Transmit-domain and MAC units with a third of margin | frame former 169.2 and 171.2 MHz (160), MAC 171.9 to 182.2 MHz (165) | `runs/ooc-tx-link.md`, `runs/ooc-mac.md` |

### Open and known issues

1. **The image does not fit the device.** The first full-size run needed
   117,787 LUT-equivalents and 81,729 flip-flops against 83,640 of each, and the
   static placer stopped with 29% of the logic overlapping
   (`runs/pnr-full-first.md`). With the MAC and the seed filter in, commit
   009ecc8 packs to 122,336 LUT-equivalents, 76,851 FF and 148 of the 156
   multipliers (`runs/pack-landing.md`). The fit engines (13,277 each then, 11,033 now,
   `runs/ooc-fit-area.md`) and the dispatcher (29,917 now) are far above the
   requirements' estimates. A fit engine of about 5,000 needs a datapath shared
   over the 16-cycle issue grid and probably a longer latency; that rework is
   the next step. Until then no full-size timing, hold, seed or
   routed-delay figure exists, no clock is closed on the device, no bitstream
   packs from the whole image, and `make pack` is a listed known miss.
2. **Dispatcher timing, area and one late part.** With the seed filter, the
   fit issue grid and the frame-ahead rule in place the dispatcher reaches only
   39.3 to 41.1 MHz out of context against 120 MHz and takes 29,917
   LUT-equivalents, 12,154 FF and 52 multipliers (`runs/ooc-dispatch.md`). Its
   walk now waits for the filter (up to cycle 38), so the worst-case delivery
   bound no longer holds: the unit case `filter_search` (an event found by
   `walk_search.py`) gets a part one cycle late and is a listed known miss.
3. **Resources above the requirements' table.** Scan engines 2,380 LUT-equivalents
   and 8 block RAMs each (one copy of every frame per engine), scorers 5,202 each,
   receivers 962 each against 900, 164 block RAMs in all against 120, and 148
   multipliers against 96 because the seed filter takes 52. The estimates were
   not used as limits.
4. **SRAM controller not built.** Capture and playback (design review rows 9 and
   10) are specified in `doc/interface.rst` only; the placeholder holds the SRAM
   deselected.
5. **MAC counters not wired.** The MAC's eight counters have no inputs in the
   register block yet.
6. **Four-state top-level run.** Icarus rejects constructs in the dispatcher
   (named struct patterns, variable indices into packed arrays), so the
   top-level four-state run has not run. The conversion, receiver, fit and MAC
   benches run four-state in Icarus in CI, the scan bench can
   (`SCAN_SIM=icarus`), and the scorer, sorter, transmitter, dispatcher and
   top-level unit benches run in Verilator only.
7. **Netlist smoke test and line coverage.** Not run. The yosys simulation model
   of DP16KD has no behaviour, so a netlist simulation needs a block RAM model of
   its own. Line coverage of the testbench has not been measured.
8. **Interface timing budgets.** The RGMII and SRAM pin budgets are not written,
   and the crossing bounds in `doc/clocks_and_resets.rst` are not checked
   against routed delays.
9. **Floorplan not applied.** nextpnr takes no regions from the LPF; the
    arrangement in `doc/floorplan.rst` is a plan.
10. **Processing reset relocks every link.** A processing reset also resets the
    links' processing side, so the events after it have empty sectors until the
    links relock (about 16 slots); the vectors allow this with `either` frames.
    A partial relock in which links lock in different slots has no vector form
    yet.
11. **Assumptions not checked on hardware.** The bit order of IDDRX2F and
    IDDRX1F, the RGMII edge pairing and the event generator's candidate shapes
    are assumptions of the simulation models.
12. **Rate run.** The 3,000-slot rate case ran once, before the dispatcher's
    fit grid and seed filter (`runs/tb-rate-first.md`), and has not been run on
    the landing commit.
13. **MAC during a processing reset.** An entry that the register block has
    taken just before the reset may take effect although its response says
    refused (`doc/spec/mac.rst`).
