# First four-state top-level run in Icarus

Command: `FF_SIM=icarus sh tb/top/run.sh average` (Icarus Verilog 13.0, `-g2012`) on the working
tree over commit f48f82b. The full 24-slot `average` case passes. Every output pin stays known from
the end of the board reset to the end of the case:

```
pins: out of reset with both PLLs locked at 3.447 us, unknown outputs checked from here
counters: 51 compared, 0 differ
pins: no output unknown from 3.447 us to the end
case average: 19 slots checked, 0 failed, frames exact 38, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 39.33 cycles
RESULT average pass
```

The figures are the same as those of the Verilator run of the same tree.

## Constructs that Icarus rejects

Before this run Icarus stopped in the dispatcher. Icarus 13 takes a variable index only as the
first select of a plain variable (`x[i]`, `x[i].m` and `x[i].m[3]` work). It rejects a variable
index after a member (`s.m[i]`), a write with a further select after a variable index (`x[i].m =`,
`x[i][j] =`), and a read with a further index or part-select after a variable index into a
multi-dimensional packed array (`x[i][1:0]`, `x[i][j]`). A loop variable counts as variable, but a
genvar does not. Any member select of an element of an unpacked struct array aborts elaboration,
even with a constant index. An enum assigned from a ternary of two of its values needs a cast.

| File | Construct | Rewrite |
|---|---|---|
| `dispatch_filter.sv` | `stub_counts[stub_layer][1:0]` | size cast `2'(stub_counts[stub_layer])` |
| `dispatch_filter.sv` | member writes into `layer_group[l][g]` | built in a local `group_t` and a row, then assigned whole |
| `dispatch_filter.sv` | `queue[q].slot`, `padded[p].slot` on unpacked arrays | `queue` and `padded` are packed arrays |
| `dispatch_walk.sv` | member writes into `dc[j]`, `rt_wdata.s1[j]`, `rt_wdata.seeds[j]` | local entry and rows, assigned whole |
| `dispatch_walk.sv` | member writes into `desc[eng[2:0]]` and `desc[3'(eng + 1)]` | one loop over the eight entries that writes each entry whole |
| `dispatch_walk.sv` | `mode_n = b_has_g ? W_B : W_A` | assigned in the `if` that follows |
| `dispatch_emit.sv` | `rt_rdata.work[j]` and five more fields indexed by `p_pos` | fields taken apart into signals of their own |
| `dispatcher.sv` | `st_done[k][close_tag]` and six more in the close snapshot | generate loop over the links |
| `dispatcher.sv` | `st_nseed[k][go_tag]`, `st_busy[k][go_tag]`, `mem_addr[k][8:7]` | generate assigns, `2'(mem_addr[k] >> 7)` |

`dispatch_merge.sv` holds twelve more such constructs (the split table `sp_final`, the rows of
`same`, `ev_first` and `ev_start`, the stub index fields, `store_raddr`, `store_rdata` and
`fit_cand.stub`). The run above was made on a copy of the tree in which they were rewritten in the
same way. Without that rewrite the Icarus build still stops in `dispatch_merge.sv`.

Every other module elaborates as it is. The remaining messages are Icarus's notes that an
`always_*` block with a constant select is made sensitive to the whole vector, which costs time
but not correctness.

The testbench needed one fix of its own. Icarus 13 returns an empty string from a ternary of two
string variables, so the slot line of `out_checker.sv` picks its tail with an `if`. The first
version of the pin check fell into the same trap and reported `FAIL pins:  is unknown`.

The rewrites keep the logic. The dispatcher unit bench gives the same verdicts before and after
(19 passed, and the listed `filter_burst_search` fails with the same 2 errors), with every case log
identical apart from file paths and line numbers. The eleven CI cases of the top-level testbench
pass in Verilator as they do on f48f82b (`11 passed, 0 failed`), and `make lint` stays clean. A
synthesis of the dispatcher alone keeps its 9,148 flip-flops, 27 block RAMs and 52 multipliers:

| Dispatcher, `synth_ecp5` | LUT4 | PFUMX | L6MUX21 | CCU2C |
|---|---|---|---|---|
| f48f82b | 19,848 | 3,782 | 211 | 3,057 |
| after the rewrites above | 19,862 | 3,815 | 291 | 3,057 |
| with `dispatch_merge.sv` rewritten too | 20,134 | 4,023 | 352 | 3,066 |

A first version of the `desc` update in `dispatch_walk.sv` copied the current engine's entry out
through an 8:1 multiplexer and wrote it back, which cost 676 LUT4 in the walk alone. The loop over
all eight entries reads each entry from its own register and needs no such multiplexer.

## Pin check

The check in `tb/top/probes.svh` arms once `rst_n` is high, both PLLs are locked and the base reset
synchronizers have released. The DDR output models have no GSR and hold X until their first edge,
so the check can't arm at the lock itself. From then on it fails at the first unknown bit of any
output pin, of the 36 SRAM data drive enables, or of an SRAM data bit while it is driven. The
design never drives MDIO, so the testbench puts a pull-up on it and checks the pin like the others.
With `+stop_at_unknown` the case ends at the first failure.

A copy of the design in which `host_mac.sv` no longer resets `phy_release` fails as it must, 10 s
into the run:

```
FAIL pins: phy_reset_n is unknown at 3.447 us, 0.000 us after the reset ended
RESULT average fail (1 errors, 0 slots failed)
```

`tb/top/selftest/plant_design.sh` now repeats this fault in Icarus, and the whole script gives
`7 passed, 0 failed` on the tree with `dispatch_merge.sv` rewritten. Verilator has only two states,
so there the check passes trivially.

## Run time

| Simulator | Build | `average`, 24 slots |
|---|---|---|
| Verilator 5.046 | about 3 min | 9 s |
| Icarus 13 | 2 s | 374 s (497 s with other jobs on the machine) |

In the 497 s run, the part before the first slot check (board reset, 7,145 table writes over the
register bus up to 247 µs, twelve warm-up slots of link traffic) took about 7 minutes. Each later
slot took about 3.3 s. A case with fewer slots would save only those seconds, so no shortened
case was made, and the full case serves as the four-state run.

## Not run

The other ten top-level cases were not run in Icarus. The dispatcher was not timed out of context
after the rewrites. The Icarus run has no make target yet.

## Merge rewrite on 285297e

Commit 4b972e8 rewrote `dispatch_merge.sv` for area, so the earlier rewrite of the merge no longer
applied. On 285297e the Icarus build stops in the merge with an assertion in `elab_lval.cc`. The
constructs of the current merge were rewritten by the rules above:

| Construct | Rewrite |
|---|---|
| `beat_sel[t][e] = 1'b1` | `beat_sel[t] \|= 8'd1 << e` |
| `sp_final[par][t][e]` | `final_row = sp_final[par]` once, then `1'(final_row[t] >> e)` |
| `ring_data[i / 2][i % 2]` in the ring select | row `ring_pair = ring_data[i / 2]` |
| `ring_out.stub_index[...]`, `st.stub_index[...]`, `ring_out.mask[...]`, `st.mask[...]` | copies of the fields (`ring_index`, `held_index`, `ring_mask`, `held_mask`) |
| `store_raddr[c][8:7] =`, `store_raddr[c][6:0] =` | local `address`, assigned whole |
| `store_rdata[c][l]` | row `words = store_rdata[c]` |
| `fit_cand.stub[k] =` | local `stubs`, assigned whole |
| `sp_final[split_par][split_sid] <=` | row `finals` read, updated and written whole on `split_we` |
| `ev_first[par][e]`, `ev_start[par][e]`, `ev_first[1 - p][e]`, `ev_first[p][e] <=` | rows `first_row` and `start_row`, written back whole, and `ev_first[p] <= '0` |

With it, `FF_SIM=icarus sh tb/top/run.sh average` builds in Icarus 13 and passes in 400 s, with
other jobs on the machine. The figures are those of the first run:

```
counters: 51 compared, 0 differ
pins: no output unknown from 3.447 us to the end
case average: 19 slots checked, 0 failed, frames exact 38, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 39.33 cycles
RESULT average pass
case average: pass in 400 s
```

The 2,736 received words of the 19 checked slots in `got0.hex` and `got1.hex` equal those of the
Verilator run of the same tree. The dump's entries for the five slots that are not checked are
unknown in Icarus and zero in Verilator. The eleven CI cases pass in Verilator (`11 passed,
0 failed`).

The dispatcher unit bench gives the same verdicts as on 285297e (19 passed, `filter_burst_search`
fails with the same 2 errors), and every case log is identical apart from the Verilator run times.
`make lint` is clean. The Icarus build reports only the sensitivity notes named above and
synthesis warnings (`$error` in a process, loops with a variable start).

The LUT4 count of the merge depends strongly on the form of these rewrites, although every form
has the same logic. Subsets of the rewrites applied alone moved the merge by -523 to +1,179 LUT4, and
eight combinations of equivalent forms that Icarus accepts gave 5,697 to 6,302 LUT4. They
combine two forms each of the beat select, the final-engine lookup and the row updates (the
parity as a variable row index, or a loop over both parities). The form with the lowest count is
the one in the tree. The merge keeps its flip-flops, distributed RAM and carries:

| `synth_ecp5` | LUT4 | PFUMX | L6MUX21 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| `dispatch_merge` alone, 285297e | 5,741 | 1,763 | 462 | 128 | 967 |
| `dispatch_merge` alone, rewritten | 5,697 | 1,677 | 405 | 128 | 967 |
| `dispatcher`, 285297e | 17,260 | 2,670 | 145 | 3,059 | 9,163 |
| `dispatcher`, merge rewritten | 17,528 | 2,806 | 137 | 3,071 | 9,163 |

Inside the dispatcher the rewritten merge comes out 268 LUT4 (1.6 %) higher. The dispatcher keeps its 27 DP16KD and 52 MULT18X18D. It was not placed or
timed out of context after the rewrite, and the other ten top-level cases were not run in Icarus.
