#!/usr/bin/env python3
# Planted pin faults that the pin check must reject

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "flow/check_pins.py"
LPF = (ROOT / "constraints/ff_top.lpf").read_text()
TOP = (ROOT / "rtl/top/ff_top.sv").read_text()
FROZEN = ROOT / "constraints/pins_frozen.csv"


def relocate(port, ball):
    return lambda lpf: re.sub(rf'(LOCATE COMP "{re.escape(port)}" SITE )"[^"]+"', rf'\1"{ball}"', lpf)


def retype(port, io):
    return lambda lpf: re.sub(rf'(IOBUF PORT "{re.escape(port)}" IO_TYPE=)\S+;', rf'\g<1>{io};', lpf)


def drop(pattern):
    return lambda lpf: "\n".join(l for l in lpf.splitlines() if not re.search(pattern, l)) + "\n"


# name, change to the constraints, change to the top level, expected message
CASES = [
    ("wrong bank", relocate("rx_data[0]", "R6"), None, "rx_data[0]: ball R6 is in bank 6"),
    ("ball not bonded", relocate("led[3]", "A1"), None, "ball A1 is not bonded"),
    ("reserved ball", relocate("rx_data[13]", "E30"), None, "ball E30 is reserved"),
    ("LVDS on a B ball", relocate("rx_data[3]", "L3"), None, "pio B (must be A)"),
    ("clock off its pin", relocate("rx_clk[0]", "N3"), None, "must be on PCLKT7_1"),
    ("PLL input off its pin", relocate("clk_dist", "D4"), None, "must be on ULC_GPLL0T_IN"),
    ("two ports on one ball", relocate("led[0]", "AM28"), None, "ball AM28 already used"),
    ("LVDS partner taken", relocate("rx_data[1]", "E1"), None, "ball E1 already used by rx_data[0]"),
    ("mixed bank voltage", retype("led[1]", "LVCMOS25"), None, "bank 4: mixed VCCIO"),
    ("bank voltage line wrong", lambda l: l.replace("BANK 2 VCCIO 2.5 V;", "BANK 2 VCCIO 3.3 V;"),
     None, "bank 2: VCCIO 3.3 V"),
    ("bank voltage line missing", drop(r"^BANK 1 VCCIO"), None, "bank 1: used but has no BANK VCCIO"),
    ("port without a ball", drop(r'"sram_a\[20\]" SITE'), None, "port sram_a[20] has no LOCATE"),
    ("port without an IO type", drop(r'IOBUF PORT "mdc"'), None, "port mdc has no IO_TYPE"),
    ("constraint on no port", lambda l: l + 'LOCATE COMP "spare" SITE "AG29";\n', None,
     "constraint on spare, which is not a top-level port"),
    ("unparsed line", lambda l: l + "LOCATE COMP rst_n SITE AM28\n", None, "unparsed line"),
    ("clock frequency wrong", lambda l: l.replace('FREQUENCY PORT "rx_clk[2]" 240 MHZ;',
                                                  'FREQUENCY PORT "rx_clk[2]" 120 MHZ;'),
     None, "rx_clk[2]: FREQUENCY 120.0 MHz"),
    ("port added to the top", None,
     lambda t: t.replace("  input  wire [3:0]  board_id\n", "  input  wire [3:0]  board_id,\n  output wire        spare\n"),
     "port spare has no LOCATE"),
]


def run(args):
    result = subprocess.run([sys.executable, str(CHECK)] + args, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as tmp:
        tmp = Path(tmp)

        # Check the committed plan first
        code, out = run(["--freeze", str(FROZEN)])
        if code == 0:
            print("pins: committed plan accepted")
            passed += 1
        else:
            print("pins: FAIL committed plan rejected\n" + out)
            failed += 1

        for name, lpf_change, top_change, expected in CASES:
            lpf = tmp / "case.lpf"
            top = tmp / "ff_top.sv"
            lpf.write_text(lpf_change(LPF) if lpf_change else LPF)
            top.write_text(top_change(TOP) if top_change else TOP)
            code, out = run(["--lpf", str(lpf), "--top", str(top)])
            if code == 1 and expected in out:
                print(f"pins: {name}: rejected as expected")
                passed += 1
            else:
                print(f"pins: FAIL {name}: exit {code}, expected '{expected}'\n{out}")
                failed += 1

        # A legal move that the freeze must still reject
        lpf = tmp / "moved.lpf"
        lpf.write_text(relocate("led[7]", "AG29")(LPF))
        code, out = run(["--lpf", str(lpf), "--freeze", str(FROZEN)])
        if code == 1 and "led[7]: ball changed from AK31 to AG29" in out:
            print("pins: legal move against the frozen list: rejected as expected")
            passed += 1
        else:
            print(f"pins: FAIL legal move against the frozen list: exit {code}\n{out}")
            failed += 1

        # A check that cannot run must fail
        code, out = run(["--iodb", str(tmp / "missing.json")])
        if code == 2:
            print("pins: missing package database: failed as expected")
            passed += 1
        else:
            print(f"pins: FAIL missing package database: exit {code}\n{out}")
            failed += 1

    print(f"pins: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
