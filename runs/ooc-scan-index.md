# Scan engine results by stub index

The whole image packed to 122,336 TRELLIS_COMB against the device's 83,640,
with 76,851 flip-flops, so it could not be placed. Every scan engine carried
whole 54-bit `gstub_t` stubs from stage 1 of its test pipeline to its stored
track candidate, only so that the result could hold them, and the dispatcher
moved 348-bit `tcand_t` results through its merge. The engine result is now
`scan_res_t`, which names each kept stub by its 7-bit index in the bank
buffer, so a result is 66 bits.

## Change

A stub's index is its bank read address without the slot tag. It is
registered next to the read and joins the stub in the stub register. The seed
stores keep r, φ, z and the index (52 bits instead of 54), and the layer 2
store keeps the layer, module type, r, φ, z and the index (56 bits, still 14
cells). After stage 1 a test carries the three indices and the tested stub's
layer and module type, the keep-best stage holds one index per tested layer,
and the stored track candidate is six indices. The bend is no longer read
anywhere in the engine. The schedule, the bank reads, `D_ENGINE` = 10,
`part_ready` and the class rule did not change, and the banks still store
whole `gstub_t` words.

The generator now writes `scan_res_t` words. It takes each index from
`Candidate.address` of the bit-exact model and stops if the word that the case
writes at `{slot_tag, index}` is not the kept stub. The testbench compares the
whole word, names every field that differs, each `stub_index[l]` with its two
values, and refuses vectors whose result width is not `$bits(scan_res_t)`.

## Unit tests

```
FF_BUILD=/var/cache/ff/scan/build sh tb/unit/scan/run.sh
scan unit: random passed (116 results checked, 3624 bank reads checked)
scan unit: split passed (16 results checked, 175 bank reads checked)
16 passed, 0 failed
```

All 16 cases pass in Verilator and in Icarus (`SCAN_SIM=icarus`), with the
same result and read counts as before the change. The first Icarus build
failed because Icarus takes no variable index into a packed array member of
a struct, so the field report now copies the indices into a plain vector.

The new checks were each seen to fail once. An engine that took the layer 1
index of every seed from the second seed stub failed `random` and `split` on
the index alone:

```
tb: cycle 386: result 7 differs in stub_index[1] (5, expected 3) (last 0, expected 0)
```

Vectors that declared a 348-bit result failed to load (`the vectors use a
part of 107 bits and a result of 348 bits, but part_t has 107 and scan_res_t
66`), and a generator that named the stubs in the buffer of the next slot tag
stopped with `candidate 0: bank 0 index 125 does not hold its layer 5 stub`.

`tb/unit/scan/plant.sh` catches all eight faults. The pattern of `mtype`
follows its line, which now reads the window address from `mtype_1`. One
fault was added, `index`, which keeps the index of the test after the best
stub. It fails 15 of 16 cases, and only in `stub_index` fields.

```
scan plant: tie caught (3 passed, 13 failed)
scan plant: class caught (4 passed, 12 failed)
scan plant: mtype caught (8 passed, 8 failed)
scan plant: counts caught (5 passed, 11 failed)
scan plant: tests caught (5 passed, 11 failed)
scan plant: mask caught (1 passed, 15 failed)
scan plant: early_read caught (1 passed, 15 failed)
scan plant: index caught (1 passed, 15 failed)
8 caught, 0 missed
```

## Out-of-context timing

Both versions were synthesized and routed alone at 120 MHz with seeds 1, 2
and 3 side by side, the previous version from the files of the commit that
added `scan_res_t`:

```
sh flow/ooc.sh scan_engine 120 OUT "1 2 3" rtl/pkg/ff_pkg.sv \
  rtl/scan/scan_stub_banks.sv rtl/scan/scan_datapath.sv rtl/scan/scan_engine.sv
```

| | Previous (`tcand_t`) | Stub index (`scan_res_t`) |
|---|---|---|
| LUT4 | 1,314 | 1,189 |
| CCU2C | 278 | 278 |
| TRELLIS_DPR16X4 | 85 | 83 |
| TRELLIS_COMB | 2,510 | 2,373 |
| Flip-flops | 2,947 | 1,820 |
| Fmax seed 1 (MHz) | 132.98 | 140.08 |
| Fmax seed 2 (MHz) | 137.61 | 144.20 |
| Fmax seed 3 (MHz) | 137.21 | 140.37 |

LUT4, CCU2C and TRELLIS_DPR16X4 are from the synthesis statistics, and
TRELLIS_COMB and the flip-flops from nextpnr, the same for every seed. The
previous figures repeat those of `runs/ooc-scan-charged-reads.md`, whose
2,380 LUT4 sites count one per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4. Place and route took about 90 s per seed. An earlier run
of the new engine, before one comment was reworded, had the same cell
counts and reached 137.25, 144.20 and 140.73 MHz.

Every seed meets 120 MHz, and every seed ends on the path from the block RAM
through the link select to the stub register, as before:

```
seed 1: Max frequency for clock 'clk': 140.08 MHz (PASS at 120.00 MHz)
  clk-to-q 4.26  u_banks.g_bank[2].mem.0.0.DOB16 -> read_stub[34] -> stub DI  7.14 ns
  4.82 ns logic, 2.32 ns routing
```

Per engine the change saves 1,127 flip-flops and 137 TRELLIS_COMB, so eight
engines save 9,016 flip-flops and 1,096 TRELLIS_COMB. That is a small part of
the 38,696 TRELLIS_COMB by which the image exceeds the device.

## Not run

The top level and the dispatcher still take `tcand_t` results, so `make lint`
on the repository reports the 66-bit result port connected to a 348-bit
signal in `ff_top`. The top-level testbench and the whole-image synthesis and
packing were not run with this engine.
