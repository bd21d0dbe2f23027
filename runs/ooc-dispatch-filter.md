# Seed filter that checks seeds as the stubs arrive

The previous seed filter checked a candidate's seeds row by row only after the
candidate had ended, so a candidate with *R* rows was written *R* + 3 cycles after its
end. The walk waits for the last directory write, so with the filter on it could start
as late as cycle 38, and case `filter_search` offered the first part of engine 3 one
cycle late.

The new filter checks every pair as soon as its later stub is kept. Six check units in
three lanes take the partner groups of the arriving stub in the cycle it arrives, and
a queue of six groups holds the rest. The directory entry and the seed mask are now
written exactly four cycles after every candidate's end, so the walk starts by cycle
27 with the filter on or off. The dispatcher also starts the walk in cycle 27 at the
latest, so that a frame which missed the close no longer holds it back. The bound on
the check units and the queue is derived in the dispatcher section of the
specification.

## Resources and timing

Both versions were synthesized and placed out of context at 120 MHz with seeds 1 and
2, the dispatcher with the command below and the filter alone with the same script and
the files `rtl/pkg/ff_pkg.sv`, `rtl/dispatch/dispatch_pkg.sv` and
`rtl/dispatch/dispatch_filter.sv`.

```
sh flow/ooc.sh dispatcher 120 OUT "1 2" rtl/pkg/ff_pkg.sv rtl/dispatch/dispatch_pkg.sv \
  rtl/dispatch/dispatch_ram.sv rtl/dispatch/dispatch_filter.sv rtl/dispatch/dispatch_frame.sv \
  rtl/dispatch/dispatch_walk.sv rtl/dispatch/dispatch_emit.sv rtl/dispatch/dispatch_merge.sv \
  rtl/dispatch/dispatcher.sv
```

| Resource | Filter before | Filter after | Dispatcher before | Dispatcher after |
|---|---|---|---|---|
| LUT4 (synthesis) | 910 | 1,566 | 17,967 | 20,816 |
| CCU2C (synthesis) | 392 | 464 | 2,863 | 3,139 |
| TRELLIS_DPR16X4 (synthesis) | 58 | 90 | 644 | 772 |
| LUT4 sites after packing (TRELLIS_COMB) | 2,288 | 3,196 | 29,917 | 33,734 |
| Flip-flops | 820 | 1,002 | 12,154 | 12,882 |
| MULT18X18D | 13 | 13 | 52 | 52 |
| Seed 1 / 2 (MHz) | 97.87 / 105.22 | 95.18 / 102.17 | 39.72 / 39.25 | 39.01 / 39.73 |

```
filter before, report-1.json:
  clock clk                                         97.87 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 10.22 ns, 22 logic steps, s2_d[0]_TRELLIS_FF_Q_4 -> s3_pass_TRELLIS_FF_Q_1
filter after, report-1.json:
  clock clk                                         95.18 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 10.51 ns, 5 logic steps, queued_TRELLIS_FF_Q_1 -> check_zr[1]_TRELLIS_FF_Q_18
filter after, report-2.json:
  clock clk                                        102.17 MHz against   120.00 MHz  MISSED
  path posedge clk -> posedge clk: 9.79 ns, 39 logic steps, check_rz[3]_TRELLIS_FF_Q_2 -> pairs_TRELLIS_FF_Q_43
dispatcher before, report-1.json:
  clock clk                                         39.72 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     29917 of   83640   35.8%
  path posedge clk -> posedge clk: 25.17 ns, 37 logic steps, u_emit.s_pos_TRELLIS_FF_Q -> u_emit.part_out_TRELLIS_FF_Q_75
dispatcher after, report-1.json:
  clock clk                                         39.01 MHz against   120.00 MHz  MISSED
  TRELLIS_COMB     33734 of   83640   40.3%
  TRELLIS_FF       12882 of   83640   15.4%
  TRELLIS_RAMW       772 of   10455    7.4%
  DP16KD              29 of     208   13.9%
  MULT18X18D          52 of     156   33.3%
  path posedge clk -> posedge clk: 25.64 ns, 35 logic steps, u_emit.s_pos_TRELLIS_FF_Q_1 -> u_emit.part_out_TRELLIS_FF_Q_67
dispatcher after, report-2.json:
  clock clk                                         39.73 MHz against   120.00 MHz  MISSED
```

The filter's worst path on seed 1 runs from the queue's share of the lanes through the
store address of a check unit and the distributed memory into a multiplier, with 6.4
of 10.5 ns routing. On seed 2 it is the pass stage, the carry chains of `num` and
`bound - num` and the write of the pass bit. Neither meets 120 MHz, and both meet the
90 MHz processing clock, as the old filter's sign stage did. The dispatcher's worst
path is still the emitter's seed mask search into `part_out`, so the filter does not
set the dispatcher's clock.

The filter grew by 908 LUT sites and the dispatcher by 3,817. Six check units replace
four, and each keeps its own copy of the stub store (90 distributed memories), its own
carry chains and a pass bit write into any of the 48 pair places. In synthesis of the
filter alone the pass bit writes cost about 450 LUT4 and the seed order about 400. A
store in flip-flops was tried and took 4,793 LUT sites, and pass bit places decoded in
stage 1 took 114 LUT4 more, so both were dropped. The dispatcher was already far above
its estimate before this change.

## Unit tests

`tb/unit/dispatch/run.sh` was run with every case of its list and the two new cases.
All 17 listed cases pass, `filter_search` among them. The filter-off cases keep their
slack, because their directory writes come four cycles after the end as before.

| Case | Walk ends by, before | Slack before | Walk ends by, after | Slack after |
|---|---|---|---|---|
| worst_order | 49 | 3 | 49 | 3 |
| filter_late | 52 | 0 | 44 | 8 |
| filter_search | 53 | -1, FAIL | 45 | 7 |
| filter_burst | 56 | -4, FAIL | 45 | 7 |
| filter_burst_search | 64 | -12, FAIL | 53 | -1, FAIL |

Case `filter_burst` drives every inner stub back to back and ends every link on a
(4,4,4)+3 candidate in cycle 22, ordered so that each of its last four stubs pairs
with eight earlier ones, and a second event of uneven bursts. It fails on the old
filter (`cycle 272: engine 1 part of order 44 late, due by 271`) and on a copy of the
new one with the type 12 block counted over layer 0 (11 errors). Case
`filter_burst_search` came from a hill climb with the mutations of `walk_search.py`
over events whose links end on such a candidate. It still offers the first part of
engine 7 one cycle late (`part for engine 7 offered in cycle 56, due by 55`), because
26 walk steps from cycle 28 end in cycle 53. That miss is the walk's and remains.

A side-by-side testbench of the previous and the new frame stage with its filter,
which is not kept in the repository, drove 12 random streams of one item per cycle
with bursts, caps, discarded frames, sixteenth candidates and `z0_max` values of
`16'hFFFF`, 1280, 40, 0 and random. Over about 270,000 directory writes the entry,
mask, counts and charge were identical, and every new write came exactly four cycles
after its candidate's end. The same testbench reported 2,218 mismatches on the copy
with the planted fault.

## Not run

The dispatcher was not placed inside the full design and not run in the top-level
testbench. No hold check was made because setup fails. The filter's simulation checks
of the queue bound fired in none of the runs above, and the bound itself was checked
by enumerating every arrival order of up to twelve inner stubs in a model outside the
repository, not by a formal tool.
