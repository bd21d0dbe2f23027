# Conversion unit test

Command: `sh tb/unit/convert/run.sh` (Verilator 5.046, seed 1).

The vector generator fills all 512 geometry entries, with corner values of
`r_mod` (2048, 2049, 4095, 4096, 8191, 8192, 12000, 16350 to 16352, 16382,
16383), six radii below the legal range, corner values of `phi_mod` and
`z_mod`, and random entries. It sends every entry with the corner values of
`local_x` (-4096, -4095, -2048, -1, 0, 1, 2047, 4094, 4095), corner values of
`local_z` and `bend`, random stubs up to 20,000, and non-stub items in
between. The expected outputs come from `tb/unit/convert/conv_ref.py`, and
every stub is also converted with `models/ff/bitexact/convert.py`.

```
PASS model cross-check: 20000 stubs, 0 differ from models.ff.bitexact.convert
PASS accuracy sweep
worst |r error|:   0.6377 LSB at r_mod=16248 local_x=3507 (r=16271, exact 16271.6377)
worst |phi error|: 1.3157 LSB at r_mod=2064 local_x=1284 (angle=5057, exact 5055.6843)
convert tb: 23998 matched, 0 mismatched, 0 late, 0 unexpected, 9 dropped in reset
PASS no output from items presented in reset
PASS reset drops items in flight
PASS item in the first cycle after reset
PASS outputs match the reference
PASS outputs at exactly the fixed latency
PASS icarus four-state run
8 passed, 0 failed
```

The sweep in this test takes every eighth `r_mod`. The exhaustive sweep is
in `runs/ooc-convert-sweep.md`.

## Four-state run

The script also runs the testbench in Icarus on a second vector set of 4,000
stubs. Its first run failed on every stub, with the angle unknown:

```
  item 0: got 80ada5XxxxXdd7, expected 80ada5f5848dd7
convert tb: 4006 matched, 19992 mismatched, 0 late, 0 unexpected, 9 dropped in reset
```

Icarus evaluates the arctangent function call in the port connection of the
angle adders as unknown. The angle is now a local parameter of each
iteration, which all three tools take, and the run passes. Verilator and the
synthesized netlist were not affected.

## Planted fault

In a copy of `stub_convert.sv` the direction of an iteration was made
negative for `y = 0` instead of positive. With `CONVERT_RTL` pointing at the
copy, the script exited with status 1:

```
convert tb: 23734 matched, 264 mismatched, 0 late, 0 unexpected, 9 dropped in reset
FAIL outputs match the reference
FAIL icarus four-state run
6 passed, 2 failed
```

## Netlist

The same testbench was run on the netlist of `synth_ecp5 -nobram`, with the
yosys cell models (`cells_sim_ecp5.v`), so the hand-placed carry cells of
`convert_add_sub` are simulated as synthesized. The geometry table is in LUT
RAM in that netlist, because the DP16KD of the yosys simulation library has
no behaviour.

```
convert tb: 23998 matched, 0 mismatched, 0 late, 0 unexpected, 9 dropped in reset
convert tb: 0 checks failed
```

## Not covered

The netlist run is not part of `run.sh`, because its Verilator build takes
more than two minutes. The block RAM form of the table was not simulated as
a netlist. Table writes and reads of one entry in the same cycle are not
tested, because the specification leaves their order open.
