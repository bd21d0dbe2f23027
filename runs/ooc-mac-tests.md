# Host MAC unit tests and planted faults

The unit testbench of the host MAC passes all 14 cases on the final RTL.

```
$ BUILD=OUT sh tb/unit/mac/run.sh
request: PASS 5 frames, 134 bus transfers, counts bad_crc=0 dropped=0 run=4 repeat=0 session=0 sequence=0 busy=0 malformed=0
busy: PASS 4 frames, 128 bus transfers, counts bad_crc=0 dropped=0 run=1 repeat=1 session=0 sequence=0 busy=2 malformed=0
proc_reset: PASS 5 frames, 22 bus transfers, counts bad_crc=0 dropped=0 run=3 repeat=1 session=0 sequence=0 busy=0 malformed=0
mac_reset: PASS 7 frames, 3 bus transfers, counts bad_crc=0 dropped=1 run=3 repeat=0 session=1 sequence=0 busy=0 malformed=0
...
14 passed, 0 failed
```

In the `request` case the response to the request of 128 entries starts 4,109 `mac_tx`
cycles after the previous response ended (`frame 3: 1086 bytes after a gap of 4109`).
The host's request takes 1,087 cycles on the line, so the MAC answers about 3,020 cycles
(24.2 µs) after the request's last byte, or 189 ns per entry. For this request the
responder keeps `bus_req_ready` low for 3 processing cycles per entry (33 ns), so an
entry takes about 155 ns with a register block that takes requests at once. The
testbench's receive clock runs 0.0125% fast against `mac_tx_clk`.

The same 14 cases also pass in a four-state run with Icarus, in which the testbench
checks that no RGMII, register bus or count output is unknown after its reset.

```
$ MAC_SIM=icarus BUILD=OUT sh tb/unit/mac/run.sh
build: host_mac testbench with Icarus
...
14 passed, 0 failed
```

## Planted faults

`tb/unit/mac/planted.py` copies `rtl/`, plants one fault, and runs the unit tests on
the copy. All 19 faults that change the behaviour are caught, on the final RTL and
testbench, and the one equivalent fault is listed as such.

```
$ python3 tb/unit/mac/planted.py --work OUT --only ...   (two halves side by side)
10 caught, 0 missed
short-gap: not caught, listed as equivalent, 14 passed, 0 failed
9 caught, 0 missed
```

| Fault | Check that caught it | Failing cases | First message |
|---|---|---|---|
| IPv4 header checksum without the TTL and protocol word | response bytes | 13 of 14 | `frame 0: differs ... first difference at byte 32` |
| FCS not inverted | FCS of every sent frame | 14 | `frame 0: bad FCS` |
| padding to 40 bytes instead of 60 | minimum length | 14 | `short frame`, and ARP replies run on without end |
| gap state skipped | inter-frame gap | busy, short_preamble | `frame 2: gap of 11 bytes` |
| gap of 2 instead of 12 bytes | none, equivalent | none | the start of the next frame adds 11 cycles, so the gap is still 13 bytes |
| repeat runs again | response bytes, register bus log | 5 | `frame 3: differs (expected 1086 bytes, got 72 ...)` |
| repeat not counted | counters | 5 | `counter repeat: expected 1, got 0` |
| busy buffer ignored | response count | busy | `frame 2: differs (expected 72 bytes, got 1086 ...)` |
| rest of a request runs after a processing reset | register bus log | proc_reset | `register bus: expected 22 transfers, got 71` |
| open with the current tag always answered | response bytes | late_open, open_reuse | `frame 2: differs ...` |
| any higher number runs | response bytes | late_duplicate, errors | `frame 4: differs ...` |
| CRC not checked | response count | bad_crc | `frame 2: differs (expected 0 bytes, got 72 ...)` |
| IPv4 header checksum not checked | response bytes | bad_ip_checksum | `frame 1: differs ...` |
| UDP port not checked | response count, counters | wrong_port | `counter dropped: expected 8, got 7` |
| bus request dropped before it is taken | bus protocol check in the testbench | request | `ERROR bus request changed before it was taken` |
| PHY released one cycle late | PHY reset check in the testbench | 14 | `ERROR PHY released after 17 cycles` |
| TX_CTL low on the falling edge | RGMII check in the testbench | 14 | `ERROR TX_CTL differs between the two edges` |
| no acknowledge after the bridge's reset | response timeout | proc_reset | `ERROR timed out waiting for response 3` |
| engine source does not build | build | 14 | `(no simulator, see ... build.log)` |
| `phy_release` without a reset value (Icarus run) | unknown outputs, PHY reset check | 14 | `ERROR unknown RGMII or PHY output 100000x0` |

The bus protocol check first passed with this fault, because the responder answered
every request in its first cycle, so the fault had no effect. The responder then got a
setting that keeps `bus_req_ready` low for a few cycles, the `request` case uses it for
its 128 entries, and the fault is caught.

The comparison script was also fed bad testbench output by hand: an extra unparsed line
(`unparsed line: garbage line`), an output without its end marker (`testbench did not
finish`) and a missing counter (`counter repeat missing`). Each gives `FAIL` and exit 1.

## Other checks

The RTL of the MAC is clean under `verilator --lint-only -Wall` with the project's
flags and elaborates with `read_slang`, alone and inside `ff_top`. `make lint` as a whole
fails on warnings in `rtl/fit/fit_engine.sv`.

`tb/unit/top/run.sh` builds `tb_top_resets` from `rtl/top/*.sv` with empty units, so it
no longer finds the MAC's own modules. With `rtl/mac/*.sv`, `tb/sim/ecp5/iddrx1f.v`,
`tb/sim/ecp5/oddrx1f.v` and `tb/sim/ecp5/iddrx2f.v` (which `ff_top` already needed for
its anchor cell) added to that build, it passes with 33 passed, 0 failed. Its check that
the PHY is held in reset after the resets passes only because the 10 ms release delay
has not run out in that test.

The top-level testbench builds with the MAC in place (`tb/top/run.sh average`, 67
files). Its case `average` fails on the slot timing (`E(s) - t_trailer(s) = -1.000
transmit cycles, outside 0.0..3.0`), which does not involve the MAC, whose RGMII receive
pins are idle in that testbench.

Not run: the other top-level cases and synthesis of the whole image.
