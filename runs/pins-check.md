# Pin check against the package database

Run `pins-check`: `flow/check_pins.py` on `constraints/ff_top.lpf`, the Trellis
package database of the LFE5U-85F in CABGA756 and the port list of
`rtl/top/ff_top.sv`, then the same with `--freeze` against
`constraints/pins_frozen.csv`, and the planted faults of `tb/unit/top/pin_cases.py`.

## Committed plan

```
checking LVDS pair use
  bank 2: 7 pairs
  bank 3: 13 pairs
  bank 6: 13 pairs
  bank 7: 8 pairs
pin check passed: 138 ports
  138 frozen ports compared
pin check passed: 138 ports
```

## Wrong pin

`rx_data[8]` (input link 1, lane 2) moved from P2 to L2, a ball of bank 7 that
carries lane 3 of link 0:

```
FAIL: rx_data[8]: ball L2 is in bank 7, group needs bank [6]
FAIL: rx_data[8]: ball L2 already used by rx_data[3]
FAIL: rx_data[8]: ball L3 already used by rx_data[3]
FAIL: bank 6: 12 LVDS pairs used, pin plan has 13
FAIL: bank 7: 9 LVDS pairs used, pin plan has 8
pin check failed: 5 problems
```

Exit code 1. A clock moved to a legal-looking ball fails both on its pin
function and on the frozen list (`rx_clk[3]` from P28 to R27):

```
FAIL: rx_clk[3]: on R27 (GR_PCLK3_0), must be on PCLKT3_1
FAIL: rx_clk[3]: ball changed from P28 to R27
FAIL: rx_clk[3]: clock_function changed from PCLKT3_1 to GR_PCLK3_0
```

## Planted faults

`tb/unit/top/pin_cases.py` plants each fault in a copy of the constraints or
of the top level and expects exit code 1 with the named message. All 17 are
rejected, the committed plan passes, a legal move of `led[7]` is rejected by
the freeze, and a missing package database gives exit code 2.

| Fault | Message |
|---|---|
| input lane in another bank | `rx_data[0]: ball R6 is in bank 6` |
| ball not bonded | `ball A1 is not bonded` |
| lane on the reserved ball F30 | `ball F30 is reserved` |
| LVDS on a B ball | `pio B (must be A)` |
| clock off its pin | `must be on PCLKT7_1` |
| PLL input off its pin | `must be on ULC_GPLL0T_IN` |
| two ports on one ball | `ball AM28 already used` |
| B ball of a pair taken | `ball E1 already used by rx_data[0]` |
| 2.5 V port in the 3.3 V bank | `bank 4: mixed VCCIO` |
| BANK line wrong | `bank 2: VCCIO 3.3 V` |
| BANK line missing | `bank 1: used but has no BANK VCCIO` |
| port without a ball | `port sram_a[20] has no LOCATE` |
| port without an I/O type | `port mdc has no IO_TYPE` |
| constraint on no port | `constraint on spare, which is not a top-level port` |
| unparsed line | `unparsed line` |
| clock frequency wrong | `rx_clk[2]: FREQUENCY 120.0 MHz` |
| port added to the top level | `port spare has no LOCATE` |

## The check's own faults

Three faults were planted in copies of `flow/check_pins.py` (run
`top-planted-bugs`, see `runs/top-unit-tests.md`): the bank test removed, the B
ball not claimed, and the VCCIO comparison removed. `tb/unit/top/run.sh`
failed on each, with `wrong bank`, `LVDS partner taken` and `mixed bank
voltage` respectively.

## Not checked

The check knows the pin functions and banks of the database only. It does not
check the edge clock and CLKDIVF limits of the packer, which the place and
route run covers (`runs/pins-first-pnr.md`), nor the board's routing.
