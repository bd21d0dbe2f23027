# Top-level cases for eight defects, before and after their mends

Eight top-level cases and one unit bench were written from the specification and run on
commit d690c8f, where each failed as shown below. The mends landed in commits 040182d
(table writes, align, lights, lock counts) and 0c61034 (dispatcher), and on 0c61034 every
case passes (`sh tb/top/run.sh`: `19 passed, 0 failed`, Verilator 5.046). The known-miss
list held each case until its mend landed and is empty again.

| Case | On d690c8f | After the mend |
|---|---|---|
| `wrong_event` | event *s* loses its good sector in slots 9, 12 and 15 (word 2 reads `109` for `00b`), counter 39 reads 6 against 3 | pass |
| `align_bad_crc` | `chose link 2, the latest trailer is on link 3`, and no run frame falls in the latency window | pass |
| `drop_count` | `counter dropped_stubs = 1088, expected 2112` | pass |
| `link_reset` | `link1_lock_lost = 0, expected 1` | pass |
| `proc_relock` | `linkK_lock_lost = 0, expected 1` on all four links | pass |
| `write_reset` | all 8 run slots mismatch, `first mismatch at word 5, got 082 expected 083` | pass |
| `playback_end` | the scan engine's part check fires on the first live candidate after the cut (`4 inner and 20 outer stubs, seeds 4 to 40`) | pass |
| `playback_start` | the same check fires on the first played candidate (`4 inner and 3 outer stubs`) | pass |
| `tb_led` (unit bench `top`) | `led` reads 00 from zero flops and 22, 00, 01 from three random starts, expected 02 | 02 in all four runs |

Control runs on d690c8f showed that the cases fail only where the defect is: wrong event
numbers that differ from *s* modulo 4 pass, an align 100 or 150 cycles after the latest
link's last good trailer chooses that link, five flood events count their 1,320 drops
exactly, and `write_reset` with one idle cycle between its two writes passes. The new bench
checks were each seen to fail on a planted bad input (a wrong header number, a gap of three
edges between the two writes, a switch that cuts no candidate).

## Cause and fix

- A header cleared the status of the slot tag of its own event number, so a frame numbered
  for an event that had not closed yet reopened that event's tag. A done frame now holds its
  tag until its close, and a header that finds its tag held or in use stores nothing.
- A header that found a candidate open never ended it toward the seed filter, whose pass bits
  and seed totals went into the next candidate's directory entry. A header now ends it.
- The dispatcher gave out one count a cycle from a 10-bit pending count, so 264 drops an event
  wrapped it. Dropped stubs now go out three a cycle and counter 32 has a 9-bit pending count.
- The align took only links with a good trailer in the last 160 cycles. It now takes every
  locked link at its last good trailer.
- `rx_monitor` cleared the lock-lost pulse with the reset that dropped the lock. Two flops
  without reset now catch every fall.
- The tree scorer cleared its write stage with the processing reset. No unit looks at its
  reset for a table write now.
- Every light came from processing-domain flops. The PLL lights now come from the lock
  outputs, and the others are gated with PLL A's lock.

## Dispatcher out of context

`flow/ooc.sh dispatcher 120 OUT "1"` with the files of `tb/unit/dispatch/run.sh`:

| Figure | d690c8f | 0c61034 |
|---|---|---|
| TRELLIS_COMB | 26,871 | 27,201 |
| TRELLIS_FF | 9,769 | 9,798 |
| clk | 50.33 MHz | 50.34 MHz |
| worst path | 19.87 ns, walk directory copy to the split step | the same |

A synthesis that keeps the hierarchy gives 18,419 LUT4 before and 18,418 after, so most of
the 330 comes from how the flat synthesis maps, not from the mends.

## Not run

The mends were not placed inside the whole image, which does not place
(`runs/pnr-full-00edfda.md`). The four-state runs of the new cases are in
`runs/icarus-new-cases.md`.
