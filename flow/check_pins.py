#!/usr/bin/env python3
# Pin plan check against the package database

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Port groups: (pattern on the port name, allowed banks, IO type)
GROUPS = [
    (r"clk_dist", {7}, "LVDS"),
    (r"osc_clk", {1}, "LVCMOS25"),
    (r"rx_clk\[0\]|rx_data\[([0-5])\]", {7}, "LVDS"),
    (r"rx_clk\[1\]|rx_data\[([6-9]|1[01])\]", {6}, "LVDS"),
    (r"rx_clk\[2\]|rx_data\[(1[2-7])\]", {2}, "LVDS"),
    (r"rx_clk\[3\]|rx_data\[(1[89]|2[0-3])\]", {3}, "LVDS"),
    (r"tx_clk\[0\]|tx_data\[[0-4]\]", {6}, "LVDS"),
    (r"tx_clk\[1\]|tx_data\[[5-9]\]", {3}, "LVDS"),
    (r"rgmii_\w+(\[\d+\])?|mdc|mdio|phy_reset_n", {0, 1}, "LVCMOS25"),
    (r"sram_\w+(\[\d+\])?", {0, 1}, "LVCMOS25"),
    (r"rx_anchor", {2}, "LVCMOS25"),
    (r"rst_n|led\[\d+\]|board_id\[\d+\]", {4}, "LVCMOS33"),
]

# Clock inputs and the dedicated pin function each must sit on
CLOCK_PINS = {
    "clk_dist": ("ULC_GPLL0T_IN", 40.0),
    "osc_clk": ("URC_GPLL1T_IN", 125.0),
    "rx_clk[0]": ("PCLKT7_1", 240.0),
    "rx_clk[1]": ("PCLKT6_1", 240.0),
    "rx_clk[2]": ("PCLKT2_1", 240.0),
    "rx_clk[3]": ("PCLKT3_1", 240.0),
    "rgmii_rxc": ("PCLKT1_0", 125.0),
}

# Complement of the edge clock anchor ball F30, kept unconnected
RESERVED = {"E30"}

# Pairs used per LVDS bank in the pin plan
PAIRS_PER_BANK = {7: 8, 6: 13, 2: 7, 3: 13}

IO_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}

FROZEN_FIELDS = ["port", "ball", "bank", "io_type", "vccio", "clock_function"]

BOARD_TERMINATION_FIELDS = ["port", "ball"]


class PinError(Exception):
    pass


def load_package(iodb_path):
    data = json.loads(Path(iodb_path).read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PinError(f"package {PACKAGE} missing from {iodb_path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    by_site = {}
    max_col = 0
    for ball, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PinError(f"ball {ball} has no pio metadata")
        m = meta[key]
        balls[ball] = {
            "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
            "bank": m["bank"], "function": m.get("function", ""),
        }
        by_site[key] = ball
        max_col = max(max_col, loc["col"])
    return balls, by_site, max_col


def parse_lpf(path):
    locate, iotype, freq, bank_vccio, attributes = {}, {}, {}, {}, {}
    errors = []
    text = Path(path).read_text()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if m:
            if m.group(1) in locate:
                errors.append(f"{where}: port {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if m:
            attrs = dict(a.split("=", 1) for a in m.group(2).split())
            attributes.setdefault(m.group(1), {}).update(attrs)
            if "IO_TYPE" not in attrs:
                errors.append(f"{where}: IOBUF without IO_TYPE")
            else:
                iotype[m.group(1)] = attrs["IO_TYPE"]
            continue
        m = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if m:
            freq[m.group(1)] = float(m.group(2))
            continue
        m = re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s+V\s*;", line)
        if m:
            bank = int(m.group(1))
            if bank in bank_vccio:
                errors.append(f"{where}: bank {bank} VCCIO given twice")
            bank_vccio[bank] = float(m.group(2))
            continue
        if re.fullmatch(r"SYSCONFIG\s+.*;", line):
            continue
        errors.append(f"{where}: unparsed line: {raw.strip()}")
    return locate, iotype, freq, bank_vccio, attributes, errors


def termination_sites(iodb_path):
    """Sites (row, column, PIO) whose configuration tile has the 100 ohm input termination."""
    device = Path(iodb_path).parent
    tiledata = device.parent / "tiledata"
    grid = json.loads((device / "tilegrid.json").read_text())
    types_at = {}
    for name, tile in grid.items():
        m = re.search(r"R(\d+)C(\d+)", name.split(":")[0])
        if not m:
            raise PinError(f"tile name {name} has no location")
        types_at.setdefault((int(m.group(1)), int(m.group(2))), set()).add(tile["type"])

    settings = {}

    def has_setting(tile_type, pio):
        if tile_type not in settings:
            text = (tiledata / tile_type / "bits.db").read_text()
            found = set()
            for block in re.findall(r"^\.config_enum PIO([A-D])\.DIFFRESISTOR \S+\n((?:.+\n)*)", text, flags=re.M):
                if any(line.split()[0] == "100" for line in block[1].splitlines()):
                    found.add(block[0])
            settings[tile_type] = found
        return pio in settings[tile_type]

    def supported(row, col, pio, side):
        # Look where nextpnr writes the setting, one row below the PIO on the left and right sides
        where = (row + 1, col) if side else (row, col + (pio == "B"))
        return any(has_setting(t, pio) for t in types_at.get(where, ()))

    return supported


def read_board_termination(path):
    lines = [l for l in Path(path).read_text().splitlines() if l.strip() and not l.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != BOARD_TERMINATION_FIELDS:
        raise PinError(f"{path}: header {reader.fieldnames}, expected {BOARD_TERMINATION_FIELDS}")
    board = {}
    for row in reader:
        if row["port"] in board:
            raise PinError(f"{path}: port {row['port']} listed twice")
        board[row["port"]] = row["ball"]
    return board


def parse_top_ports(path):
    """Expand the top-level ports to bits, skipping simulation-only ports."""
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"`ifdef\s+FF_SIM_HOST.*?`endif", "", text, flags=re.S)
    m = re.search(r"module\s+ff_top\b[^(]*\((.*?)\);", text, flags=re.S)
    if not m:
        raise PinError(f"no ff_top port list in {path}")
    ports = {}
    for decl in m.group(1).split(","):
        decl = decl.strip()
        if not decl:
            continue
        d = re.fullmatch(
            r"(input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", decl)
        if not d:
            raise PinError(f"unparsed port declaration in {path}: {decl}")
        direction, msb, lsb, name = d.groups()
        if msb is None:
            ports[name] = direction
        else:
            for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{i}]"] = direction
    if not ports:
        raise PinError(f"no ports parsed from {path}")
    return ports


def group_of(port):
    for pattern, banks, io in GROUPS:
        if re.fullmatch(pattern, port):
            return banks, io
    return None


def build_table(locate, iotype, balls, bank_vccio):
    rows = []
    for port in sorted(locate, key=port_key):
        ball = locate[port]
        info = balls.get(ball, {})
        bank = info.get("bank", "")
        rows.append({
            "port": port,
            "ball": ball,
            "bank": str(bank),
            "io_type": iotype.get(port, ""),
            "vccio": f"{bank_vccio[bank]:.1f}" if bank in bank_vccio else "",
            "clock_function": info.get("function", ""),
        })
    return rows


def port_key(port):
    m = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (m.group(1), int(m.group(2))) if m else (port, -1)


def check(lpf, iodb, top, board_path):
    failures = []
    fail = failures.append

    print(f"reading package {PACKAGE} from {iodb}")
    balls, by_site, max_col = load_package(iodb)
    print(f"  {len(balls)} bonded balls")

    print(f"reading constraints {lpf}")
    locate, iotype, freq, bank_vccio, attributes, errors = parse_lpf(lpf)
    failures.extend(errors)
    print(f"  {len(locate)} located ports, {len(bank_vccio)} bank voltages")

    print(f"reading top-level ports {top}")
    ports = parse_top_ports(top)
    print(f"  {len(ports)} port bits")

    print("checking port list")
    for port in sorted(ports, key=port_key):
        if port not in locate:
            fail(f"port {port} has no LOCATE")
        if port not in iotype:
            fail(f"port {port} has no IO_TYPE")
    for port in sorted(set(locate) | set(iotype) | set(freq), key=port_key):
        if port not in ports:
            fail(f"constraint on {port}, which is not a top-level port")

    print("checking balls, banks and IO types")
    used = {}
    bank_needs = {}
    lvds_pairs = {}
    for port in sorted(locate, key=port_key):
        ball = locate[port]
        if ball not in balls:
            fail(f"{port}: ball {ball} is not bonded in {PACKAGE}")
            continue
        info = balls[ball]
        group = group_of(port)
        if group is None:
            fail(f"{port}: no port group for this name")
            continue
        allowed, io_expected = group
        io = iotype.get(port)
        if info["bank"] not in allowed:
            fail(f"{port}: ball {ball} is in bank {info['bank']}, "
                 f"group needs bank {sorted(allowed)}")
        if io is not None and io != io_expected:
            fail(f"{port}: IO_TYPE {io}, group needs {io_expected}")
        if io not in IO_VCCIO:
            fail(f"{port}: unknown IO_TYPE {io}")
        else:
            bank_needs.setdefault(info["bank"], {}).setdefault(IO_VCCIO[io], []).append(port)

        claimed = [ball]
        if io == "LVDS":
            if info["pio"] != "A":
                fail(f"{port}: LVDS on ball {ball}, pio {info['pio']} (must be A)")
            if info["col"] not in (0, max_col):
                fail(f"{port}: LVDS on ball {ball}, not on the left or right side")
            partner = by_site.get((info["row"], info["col"], "B"))
            if partner is None:
                fail(f"{port}: LVDS on ball {ball}, B partner not bonded")
            else:
                claimed.append(partner)
            lvds_pairs.setdefault(info["bank"], []).append(port)
        for b in claimed:
            if b in RESERVED:
                fail(f"{port}: ball {b} is reserved for the link 3 edge clock anchor")
            if b in used:
                fail(f"{port}: ball {b} already used by {used[b]}")
            else:
                used[b] = port

    print("checking clock pins")
    for port, (function, mhz) in CLOCK_PINS.items():
        if port not in locate or locate[port] not in balls:
            fail(f"{port}: clock port not located on a bonded ball")
            continue
        got = balls[locate[port]]["function"]
        if got != function:
            fail(f"{port}: on {locate[port]} ({got or 'no function'}), must be on {function}")
        if freq.get(port) != mhz:
            fail(f"{port}: FREQUENCY {freq.get(port)} MHz, expected {mhz}")
    for port in freq:
        if port not in CLOCK_PINS:
            fail(f"{port}: FREQUENCY on a port that is not a clock input")

    print("checking bank voltages")
    for bank in sorted(bank_needs):
        needs = bank_needs[bank]
        if len(needs) > 1:
            summary = ", ".join(f"{v} V ({needs[v][0]})" for v in sorted(needs))
            fail(f"bank {bank}: mixed VCCIO {summary}")
        if bank not in bank_vccio:
            fail(f"bank {bank}: used but has no BANK VCCIO line")
            continue
        for volts, members in needs.items():
            if volts != bank_vccio[bank]:
                fail(f"bank {bank}: VCCIO {bank_vccio[bank]} V, "
                     f"{members[0]} needs {volts} V")

    print("checking LVDS pair use")
    for bank, expected in sorted(PAIRS_PER_BANK.items()):
        got = len(lvds_pairs.get(bank, []))
        print(f"  bank {bank}: {got} pairs")
        if got != expected:
            fail(f"bank {bank}: {got} LVDS pairs used, pin plan has {expected}")

    print(f"checking LVDS input termination against {board_path}")
    board = read_board_termination(board_path)
    supported = termination_sites(iodb)
    on_die, on_board = [], []
    for port in sorted(locate, key=port_key):
        ball = locate[port]
        value = attributes.get(port, {}).get("DIFFRESISTOR")
        lvds_input = iotype.get(port) == "LVDS" and ports.get(port) == "input"
        if not lvds_input:
            if value is not None:
                fail(f"{port}: DIFFRESISTOR on a port that is not an LVDS input")
            if port in board:
                fail(f"{port}: listed for board termination but not an LVDS input")
            continue
        if ball not in balls:
            continue
        if value is not None and value != "100":
            fail(f"{port}: DIFFRESISTOR={value}, only 100 terminates the input")
        info = balls[ball]
        if value == "100":
            on_die.append(port)
            if not supported(info["row"], info["col"], info["pio"], info["col"] in (0, max_col)):
                fail(f"{port}: DIFFRESISTOR=100 on ball {ball} (bank {info['bank']}), "
                     f"whose PIO has no input termination")
        if port in board:
            on_board.append(port)
            if board[port] != ball:
                fail(f"{port}: board termination listed at ball {board[port]}, port is on {ball}")
        if value == "100" and port in board:
            fail(f"{port}: terminated both on the die and on the board")
        elif value != "100" and port not in board:
            fail(f"{port}: LVDS input without termination, needs DIFFRESISTOR=100 "
                 f"or a row in {board_path}")
    for port in sorted(set(board) - set(locate), key=port_key):
        fail(f"{port}: listed for board termination but not located")
    print(f"  {len(on_die)} LVDS inputs terminated on the die, {len(on_board)} on the board")

    return failures, build_table(locate, iotype, balls, bank_vccio)


def compare_frozen(rows, frozen_path):
    failures = []
    print(f"comparing with {frozen_path}")
    lines = [l for l in Path(frozen_path).read_text().splitlines() if not l.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != FROZEN_FIELDS:
        return [f"{frozen_path}: header {reader.fieldnames}, expected {FROZEN_FIELDS}"]
    frozen = {r["port"]: r for r in reader}
    current = {r["port"]: r for r in rows}
    if not frozen:
        failures.append(f"{frozen_path}: no rows")
    for port in sorted(set(frozen) | set(current), key=port_key):
        if port not in current:
            failures.append(f"{port}: frozen but no longer constrained")
        elif port not in frozen:
            failures.append(f"{port}: constrained but not in the frozen list")
        else:
            for field in FROZEN_FIELDS[1:]:
                if frozen[port][field] != current[port][field]:
                    failures.append(f"{port}: {field} changed from "
                                    f"{frozen[port][field]} to {current[port][field]}")
    print(f"  {len(frozen)} frozen ports compared")
    return failures


def write_frozen(rows, path):
    with open(path, "w", newline="") as f:
        f.write("# Generated by flow/check_pins.py --write-frozen from constraints/ff_top.lpf\n")
        writer = csv.DictWriter(f, fieldnames=FROZEN_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {len(rows)} ports to {path}")


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the package database")
    parser.add_argument("--lpf", default=str(ROOT / "constraints/ff_top.lpf"))
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--top", default=str(ROOT / "rtl/top/ff_top.sv"))
    parser.add_argument("--board-termination", default=str(ROOT / "constraints/lvds_board_termination.csv"),
                        help="LVDS inputs terminated by a resistor on the board")
    frozen = str(ROOT / "constraints/pins_frozen.csv")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--freeze", nargs="?", const=frozen, metavar="CSV",
                      help="also fail on any difference from the frozen pin list")
    mode.add_argument("--write-frozen", nargs="?", const=frozen, metavar="CSV",
                      help="write the frozen pin list after a clean check")
    args = parser.parse_args()

    try:
        failures, rows = check(args.lpf, args.iodb, args.top, args.board_termination)
        if args.freeze:
            failures += compare_frozen(rows, args.freeze)
    except (OSError, ValueError, KeyError, PinError) as error:
        print(f"FAIL: check could not run: {error}")
        return 2

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print(f"pin check failed: {len(failures)} problems")
        return 1
    if args.write_frozen:
        write_frozen(rows, args.write_frozen)
    print(f"pin check passed: {len(rows)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
