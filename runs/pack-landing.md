# CI run and packed utilization on commit 009ecc8

Command: `bash .ci/run` on a fresh clone of commit 009ecc8, empty HOME, CI=true. The
run took 24 minutes and exited 0; synthesis of the whole image took 1,159 s of it.

| Check | Result |
|---|---|
| lint (Verilator -Wall, slang elaboration) | pass |
| model tests | 44 passed |
| pins and frozen pin list | pass, 139 ports |
| unit benches | 8 units pass every case; dispatcher 16 of 17, listed miss `filter_search` |
| top-level cases | 11 passed, 0 failed (`runs/tb-ci-landing.md`) |
| pack | listed miss, exit 3: over the device in TRELLIS_COMB |
| planted faults | 4 caught, 0 missed, 1 listed as equivalent |

Packed utilization of the whole image (nextpnr-ecp5 --pack-only):

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 122,336 | 83,640 | 146.3% |
| TRELLIS_FF | 76,851 | 83,640 | 91.9% |
| DP16KD | 164 | 208 | 78.8% |
| MULT18X18D | 148 | 156 | 94.9% |
| TRELLIS_RAMW | 2,091 | 10,455 | 20.0% |
| TRELLIS_IO | 139 | 365 | 38.1% |
| CLKDIVF | 4 | 4 | 100% |

Synthesis cells: 73,004 LUT4, 14,612 CCU2C, 7,868 PFUMX, 2,091 TRELLIS_DPR16X4.
The edge clocks packed as intended: `gear_edge_clk[3]` on bank 2 ECLK0 and bank 3 ECLK0,
link 2 on bank 2 ECLK1, link 1 on bank 6 ECLK1 through the left bridge.

The planted-fault runner reported the equivalent row as passed in this run ("5 passed,
0 failed"); it now reports equivalent rows apart and fails when no fault was run.
