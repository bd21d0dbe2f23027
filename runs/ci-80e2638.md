# CI run on commit 80e2638

Command: `bash .ci/run` on a fresh clone of commit 80e2638, with an empty environment
(`env -i PATH=/usr/local/bin:/usr/bin:/bin`), so HOME was unset and the Python packages went
into a new virtual environment. The run took 23 min 22 s and exited 0:

```
make test: every check passed or is a listed known miss
```

| Check | Result |
| --- | --- |
| lint (Verilator -Wall, slang elaboration) | pass |
| model tests | 44 passed |
| pins and frozen pin list | pass, 139 ports |
| unit benches | 10 units; 9 pass every case, dispatcher 19 of 20 with the listed miss `filter_burst_search` |
| top-level cases | 11 passed, 0 failed |
| pack | listed miss, exit 3: over the device in TRELLIS_COMB |
| planted faults | 4 caught, 0 missed, 1 listed as equivalent and not run |

The unit benches are convert 8, dispatch 19 + 1 listed miss, fit 8, mac 14, rx 52, scan 16,
scorer 7, sram 48, top 185 and tx 13 passing checks.

Packed utilization of the whole image (nextpnr-ecp5 0.11 `--pack-only`):

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| TRELLIS_COMB | 99,503 | 83,640 | 119.0% |
| TRELLIS_FF | 59,375 | 83,640 | 71.0% |
| TRELLIS_RAMW | 1,972 | 10,455 | 18.9% |
| DP16KD | 171 | 208 | 82.2% |
| MULT18X18D | 148 | 156 | 94.9% |
| TRELLIS_IO | 139 | 365 | 38.1% |
| CLKDIVF | 4 | 4 | 100% |
| EHXPLLL | 2 | 4 | 50% |

Against `runs/pack-landing.md` (commit 009ecc8, 122,336 TRELLIS_COMB and 76,851 FF) the image
is 22,833 LUT positions and 17,476 flip-flops smaller and has gained the SRAM controller, the
MAC counters and the arrival-time seed filter; it is still 15,863 LUT positions over the device.
An earlier run of the same script on commit 07a0a11, before the merge's Icarus rewrite, also
passed (23 min 0 s, 99,431 TRELLIS_COMB).

A run on commit 4a0e666 failed in the receiver unit bench: the bench connects the receiver with
`.*`, and the new SRAM capture taps had no signals there. The bench now declares them; the taps
are not checked in that bench.
