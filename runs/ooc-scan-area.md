# Scan engine area

The image needs far more TRELLIS_COMB than the device's 83,640, and the scan
engine, of which the image has eight, packed to 2,373. A third of that was
distributed RAM, but the largest single item was logic that did no work.
Yosys wrapped every stub bank output in collision logic, because it could not
prove that a write and a read never meet on one address. The window test also
spent a LUT per bit on operand inversions in front of its carry chains, and
the engine kept three copies of the inner stubs and a bank of each store per
part. The engine now packs to 1,557 TRELLIS_COMB. Its ports, the charged bank
reads, `D_ENGINE` = 10, `part_ready` and the 16-entry part FIFO, the class
rule and the result are unchanged.

## Changes

| Step | Change | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB |
|---|---|---|---|---|---|
| 0 | results by stub index (starting point) | 1,189 | 278 | 83 | 2,373 |
| 1 | bank memories marked `no_rw_check`, link select as an OR of cleared outputs | 910 | 278 | 83 | 2,094 |
| 2 | window room and magnitude on hand-placed carry cells, one keep-best compare on a RAM of best magnitudes | 747 | 226 | 91 | 1,863 |
| 3 | one seed store without part banks, seed differences held from the first test, no layer 2 store | 790 | 226 | 65 | 1,750 |
| 4 | part FIFO split into load fields and the rest, bypass on the load fields only | 694 | 226 | 64 | 1,648 |
| 5 | shared test count, one add-or-subtract chain for the bank address, `\|dr12\|` from the held difference | 667 | 221 | 64 | 1,603 |
| 6 | single-seed flag stored in the FIFO | 634 | 221 | 64 | 1,570 |
| 7 | carry feed left to place and route | 637 | 216 | 64 | 1,563 |
| final | one difference written inline | 631 | 216 | 64 | 1,557 |

Step 1 alone saved 279 TRELLIS_COMB and 456 flip-flops. The dispatcher never
writes the buffer that the engine reads, and the attribute says so. The three
banks that the part does not use clear their output registers in the read
cycle, so the link select is a four-input OR.

In step 2 the room left in a window, `limit - |s|`, is one carry chain whose
cells take the sign of `s` on their C input, so the chain subtracts a
positive sum and adds a negative one. A sum outside 31 bits signed fails at
once, because no limit reaches 2^30, and a kept magnitude fits 30 bits. A
test updates only its own layer, so one compare against a four-word RAM of
best magnitudes replaces the four compares per layer. The carry cells follow
`convert_add_sub`. Their module, `scan_add_sub`, lives in
`scan_datapath.sv`, because the unit's file list is `rtl/scan`.

Step 3 rests on two facts of the charged schedule. The loads of the next part
write the seed store only after the last read of the part before, so the
store needs no bank per part. A seed's differences `dr12`, `dp12` and `dz12`
do not change over its tests, so they are formed once at its first test. The
store then needs one read port. Stage S reads the first seed stub or the
tested layer 2 stub, and stage 1 reads the second seed stub only at a first
test, when stage S holds an outer test. The new stage S replaces the extra
result register that kept `D_ENGINE` at 10. A simulation check stops the run
if both stages read the store in one cycle.

In step 4 every accepted part is written into the FIFO, also one that is
taken straight from the port. The capture takes only the four load fields,
and the other 86 bits are read from the FIFO in the next cycle. Every part
has at least two load cycles, so they are registered before their first use.

Place and route adds a feed cell at the start and at the end of every carry
chain. In the final engine that is 108 of the 1,557 TRELLIS_COMB, for 27
chains. For the dozen small chains of the sequencer the feed cells add about
two thirds to their own cost.

## Out-of-context runs

```
sh flow/ooc.sh scan_engine 120 OUT "1 2 3" rtl/pkg/ff_pkg.sv \
  rtl/scan/scan_stub_banks.sv rtl/scan/scan_datapath.sv rtl/scan/scan_engine.sv
```

| | Before (step 0) | After (final) |
|---|---|---|
| LUT4 | 1,189 | 631 |
| CCU2C | 278 | 216 |
| TRELLIS_DPR16X4 | 83 | 64 |
| TRELLIS_COMB | 2,373 | 1,557 |
| Flip-flops | 1,820 | 1,302 |
| DP16KD, MULT18X18D | 8, 6 | 8, 6 |
| Fmax seed 1 (MHz) | 137.25 | 143.41 |
| Fmax seed 2 (MHz) | 144.20 | 151.19 |
| Fmax seed 3 (MHz) | 140.37 | 156.35 |

LUT4, CCU2C and TRELLIS_DPR16X4 are from the synthesis statistics, and
TRELLIS_COMB and the flip-flops from nextpnr. Both columns were run with the
same tools. The worst path of seeds 1 and 2 runs from the end-of-seed flag
through the test count of the next seed back to the flag, and that of seed 3
from the mask walk to the seed number:

```
seed 1: 143.41 MHz, 6.97 ns, seed_done -> seed_done
seed 2: 151.19 MHz, 6.61 ns, seed_done -> seed_done
seed 3: 156.35 MHz, 6.40 ns, walk_pending -> seed_number
```

Steps 2 to 7 were also routed on all three seeds, and each met 120 MHz on
every seed. The lowest figures came after step 5 (133.28, 133.30 and
129.35 MHz), with the worst path from the mask walk to the single-seed
compare, which step 6 removed. Step 7 reached 146.74, 145.88 and
154.61 MHz, with the keep-best loop on the worst path of seed 2. Step 1 was
not routed alone. The last row changes no function, but it moved the LUT
count by six.

Eight engines save 6,528 TRELLIS_COMB and 4,144 flip-flops. That is about a
sixth of the 38,696 TRELLIS_COMB by which the image exceeded the device in
`runs/pack-landing.md`.

## Checks

`FF_BUILD=... sh tb/unit/scan/run.sh` passes all 16 cases in Verilator and
with `SCAN_SIM=icarus`, with the same result and bank read counts as before.
`tb/unit/scan/plant.sh` catches all eight faults with the same pass and fail
counts as before. The `tie` fault follows its line to the new compare
(`diff[30]`).

```
scan plant: tie caught (3 passed, 13 failed)
scan plant: mtype caught (8 passed, 8 failed)
scan plant: mask caught (1 passed, 15 failed)
8 caught, 0 missed
```

The testbench simulates the behavioural form of `scan_add_sub`. The
synthesized cells were simulated with the yosys CCU2C model against `a + b`
and `a - b` for every input at 7 and 8 bits in both senses and for 200,000
random inputs at 14, 30 and 31 bits, with 0 errors. The same check reported
every input wrong on a copy whose carry-in had the wrong sense. All 16 unit
cases also pass in Icarus with the datapath replaced by its netlist from
`synth_ecp5 -nodsp` and the yosys cell models. The banks stay in RTL and the
products become LUTs there, because the yosys library models neither DP16KD
nor MULT18X18D. Both checks were run by hand and are not part of `run.sh`.

The store check was seen to fail once, on a copy whose stage S read the store
at every test:

```
[2685000] %Error: scan_datapath.sv:159: Assertion failed in tb_scan_engine.dut.u_datapath:
  scan_datapath: seed store read by stage S and stage 1 in one cycle
```

## Not checked

The feed cells that place and route adds in front of each carry chain are in
no simulated netlist. The top level, the whole-image synthesis and packing
and the top-level testbench were not run with this engine.

The image reads `rtl/convert/convert_add_sub.sv` before `rtl/scan`, as every
file list of the flow is sorted. Both files declare the CCU2C black box under
`SYNTHESIS`, and only the scan file suppresses slang's duplicate-definition
error. A list that put `rtl/scan` first would fail to elaborate.
