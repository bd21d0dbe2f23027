# First netlist smoke test

Command: `sh flow/netlist_sim.sh DIR/ff_top_sim.json OUT` (yosys 0.69, Verilator 5.046) on
the synth_ecp5 netlist of the image, RTL of commit b6fa732. The top-level testbench ran the
`average` case on it and the case passed: every frame of the 19 compared slots matched the
bit-exact model word for word, and the 51 counters agreed. The run took 2,145 s, of which
the case was 293 s.

```
counters: 51 compared, 0 differ
case average: 19 slots checked, 0 failed, frames exact 38, alt 0, nodata 0, E - trailer 1.00 to 1.00 cycles, buffer margin 39.33 cycles
RESULT average pass
case average: pass in 293 s
1 passed, 0 failed
netlist: build and case took 2119 s, the case itself 293 s, 2145 s in all
netlist: pass, case average on .../ff_top_sim.json
```

Apart from file paths and the simulator's closing report, the log is the same line for line
as the log of the RTL run of the case, including the release cycle, the trailer marker
timing and the buffer margin of 39.33 transmit cycles.

## Netlist

The testbench drives the register bus through the `FF_SIM_HOST` ports of `ff_top`, so the
netlist must be synthesized with that define. The synthesis of `flow/synth.sh` does not
set it, and the netlist of that flow was refused:

```
$ sh flow/netlist_sim.sh ff_top_4403e44_like.json DIR
netlist: FAIL, the netlist has no port sim_proc_clk, sim_req_valid, sim_req, sim_req_ready, sim_rsp_valid, sim_rsp (synthesize with FF_SIM_HOST, for example with --synth)
```

`sh flow/netlist_sim.sh --synth DIR` synthesizes `rtl/` with `-D SYNTHESIS -D FF_SIM_HOST`
and puts `keep` on the 15 nets that `tb/top/probes.svh` reads, because synthesis drops or
renames three of them otherwise (`tx_slot_pos`, `part_ready`, `score_valid`). The script
then writes the netlist as Verilog under the name `ff_top_netlist` and wraps it in a shell
with the RTL's port list, which gives the probes their RTL types and checks their widths
against the netlist. The netlist that ran here was first made with the same yosys commands
typed by hand. `--synth` was then run on its own and wrote a byte-identical JSON in 1,364 s,
after which that run was stopped in the Verilator build. The two extra features cost little:

| Cell | `flow/synth.sh` | With `FF_SIM_HOST` and the probes kept |
|---|---|---|
| LUT4 | 73,004 | 73,619 |
| TRELLIS_FF | 76,851 | 77,167 |
| CCU2C | 14,612 | 14,730 |
| PFUMX | 7,868 | 7,990 |
| DP16KD, MULT18X18D, TRELLIS_DPR16X4 | 164, 148, 2,091 | 164, 148, 2,091 |

## Cell models

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | yosys `common_sim.vh` and `ccu2c_sim.vh`, the files that `cells_sim.v` includes |
| DP16KD (164) | `tb/sim/ecp5/dp16kd.v`, new |
| MULT18X18D (148) | `tb/sim/ecp5/mult18x18d.v`, new |
| ECLKBRIDGECS (1) | `tb/sim/ecp5/eclkbridgecs.v`, new |
| EHXPLLL, CLKDIVF, ECLKSYNCB, IDDRX2F, IDDRX1F, ODDRX1F | the existing models in `tb/sim/ecp5/`, as in the RTL runs |

`cells_sim.v` itself cannot be used, because it declares DP16KD as a blackbox. The netlist
uses the block RAM in three modes: 36-bit simple dual port (write on A, read on B), 18-bit
true dual port with byte enables and read-before-write, and a 9-bit ROM
(`dispatch.u_walk.fit_rom`). Every output register is off, and every multiplier is
combinational with no cascade. The new models stop the simulation with `$fatal` on any
other mode. synth_ecp5 places no I/O buffer cells, so no TRELLIS_IO model is needed.

Before the netlist run, the new models were compared with yosys's own mapping of small
memories and multiplies of each of these kinds plus a LUT RAM: the behavioral module and
its synth_ecp5 netlist ran side by side on random stimulus for 19,999 cycles with no
difference. Four faults planted in copies of the models (9-bit read halves swapped, 18-bit
byte enables forced on, operand A taken unsigned, write-through in place of
read-before-write) were each caught with 7,468 to 19,999 differences. A fault on the 9-bit
write path was not caught, because no 9-bit memory is written in that check or in the
image. That check bench is not part of the repository.

## Build time

| Step | Time |
|---|---|
| Netlist to Verilog and shell | about 30 s, 123 MB of Verilog |
| Verilation | 950 s, 7.7 GB, 441 MB of C++ in 338 files and a 45 MB root header |
| Precompiled headers | 10.6 min |
| C++ compile and link, 8 jobs, `-O0` | 2.7 min |
| Case `average` | 293 s for 297 µs of simulated time |

Verilator's own report of the build:

```
- Verilator: Walltime 1821.529 s (elab=53.608, cvt=896.587, bld=803.540); cpu 1055.924 s on 8 threads; allocated 7722.305 MB
```

The build takes about 30 minutes on a machine with a load of 12 to 17 on 15 cores. Two
earlier builds did not finish. Verilator takes the first `-j` it is given, which is the
`-j 2` of `tb/top/run.sh`, so it grouped the fast-path code into two files of about 230 MB
each and ran two compile jobs. With `--output-groups 0` and `--build-jobs 8` every file
compiled apart, but at the default `-Os` each took about four minutes, which puts the
build near two hours. The script therefore passes all three settings, the last as
`-MAKEFLAGS OPT_FAST=-O0`. A make finished by hand with `-O0` in the second build's folder
gave a binary that also passed the case, in 272 s.

## Not checked

Only the `average` case ran on the netlist. The run is zero-delay, so it says nothing about
timing, and the RTL's internal deadline assertions are not in the netlist.
