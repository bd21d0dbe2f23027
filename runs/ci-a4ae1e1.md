# CI run on commit a4ae1e1

Command: `bash .ci/run` on a fresh clone of commit a4ae1e1, with an empty environment
(`env -i PATH=/usr/local/bin:/usr/bin:/bin`), so HOME was unset and the Python packages went
into a new virtual environment. The run took 13 min 22 s and exited 0:

```
make test: every check passed or is a listed known miss
```

The known-miss list is empty. The run is about half as long as the one on commit cb374c2
(27 min 14 s, `runs/ci-cb374c2.md`), because the top-level cases now run four at a time.

| Check | Result |
| --- | --- |
| lint (Verilator -Wall, slang elaboration) | pass |
| model tests | 103 passed |
| pins, frozen pin list and LVDS termination | pass, 139 ports, 29 inputs terminated on the die |
| interface timing budget | pass, 15 margins, every one on assumed figures |
| unit benches | 11 units, every case passes |
| top-level cases | 19 passed, 0 failed |
| pack | pass, 83,114 of 83,640 LUT positions |
| planted faults | 5 caught, 0 missed |

The unit benches are convert 10, dispatch 25, fit 10, mac 14, play 39, rx 55, scan 16,
scorer 8, sram 48, top 204 and tx 13 passing checks.

Packed utilization of the whole image (nextpnr-ecp5 0.11 `--pack-only`):

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| TRELLIS_COMB | 83,114 | 83,640 | 99.4% |
| TRELLIS_FF | 55,497 | 83,640 | 66.4% |
| DP16KD | 203 | 208 | 97.6% |
| MULT18X18D | 148 | 156 | 94.9% |

The runs on df3b6a2 and 731d855 packed to 83,161, and the one on cb374c2 to 83,306; the slot timer change of a4ae1e1 is the only RTL change after df3b6a2. The dispatcher mends added logic and the fit engine
lost about 60 positions per engine; the flat synthesis moves such counts by a few hundred
either way (`runs/tb-event-building-defects.md`).
