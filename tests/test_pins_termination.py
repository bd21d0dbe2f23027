# LVDS input termination in the pin check

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import check_pins  # noqa: E402

CHECK = ROOT / "flow/check_pins.py"
LPF = (ROOT / "constraints/ff_top.lpf").read_text()
BOARD = (ROOT / "constraints/lvds_board_termination.csv").read_text()
IODB = Path(check_pins.DEFAULT_IODB)
LVDS_INPUT = re.compile(r'"(clk_dist|rx_clk\[\d+\]|rx_data\[\d+\])"')


def run_check(tmp_path, lpf=LPF, board=BOARD, iodb=IODB):
    (tmp_path / "case.lpf").write_text(lpf)
    (tmp_path / "board.csv").write_text(board)
    result = subprocess.run(
        [sys.executable, str(CHECK), "--lpf", str(tmp_path / "case.lpf"),
         "--board-termination", str(tmp_path / "board.csv"), "--iodb", str(iodb)],
        capture_output=True, text=True, cwd=ROOT)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def on_die(port, value):
    return lambda lpf: re.sub(rf'(IOBUF PORT "{re.escape(port)}" [^;]*?)( DIFFRESISTOR=\w+)?;',
                              rf"\1{value};", lpf)


def test_committed_plan_terminates_every_input(tmp_path):
    code, out = run_check(tmp_path)
    assert code == 0
    assert "29 LVDS inputs terminated on the die, 0 on the board" in out


# name, change to the constraints, board list, expected message
FAULTS = [
    ("input without termination", on_die("rx_data[5]", ""), BOARD,
     "rx_data[5]: LVDS input without termination"),
    ("forwarded clock without termination", on_die("rx_clk[3]", ""), BOARD,
     "rx_clk[3]: LVDS input without termination"),
    ("termination switched off", on_die("clk_dist", " DIFFRESISTOR=OFF"), BOARD,
     "clk_dist: DIFFRESISTOR=OFF, only 100 terminates"),
    ("terminated twice", None, BOARD + "rx_data[0],F2\n",
     "rx_data[0]: terminated both on the die and on the board"),
    ("board row on another ball", on_die("rx_data[0]", ""), BOARD + "rx_data[0],H2\n",
     "rx_data[0]: board termination listed at ball H2, port is on F2"),
    ("board row for an output", None, BOARD + "tx_data[0],Y4\n",
     "tx_data[0]: listed for board termination but not an LVDS input"),
    ("board row for no port", None, BOARD + "rx_data[24],K6\n",
     "rx_data[24]: listed for board termination but not located"),
    ("termination on an output", on_die("tx_clk[0]", " DIFFRESISTOR=100"), BOARD,
     "tx_clk[0]: DIFFRESISTOR on a port that is not an LVDS input"),
    ("termination on a single-ended input", on_die("rx_anchor", " DIFFRESISTOR=100"), BOARD,
     "rx_anchor: DIFFRESISTOR on a port that is not an LVDS input"),
]


@pytest.mark.parametrize("name,change,board,expected", FAULTS, ids=[f[0] for f in FAULTS])
def test_planted_fault_is_rejected(tmp_path, name, change, board, expected):
    assert change is None or change(LPF) != LPF, f"{name} changes nothing"
    code, out = run_check(tmp_path, change(LPF) if change else LPF, board)
    assert code == 1, name
    assert expected in out


def test_board_termination_replaces_the_attribute(tmp_path):
    code, out = run_check(tmp_path, on_die("rx_data[5]", "")(LPF), BOARD + "rx_data[5],K6\n")
    assert code == 0
    assert "28 LVDS inputs terminated on the die, 1 on the board" in out


def test_missing_board_list_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "--board-termination", str(tmp_path / "none.csv")],
                            capture_output=True, text=True, cwd=ROOT)
    print(result.stdout)
    assert result.returncode == 2


def test_bank_without_termination_is_rejected(tmp_path):
    # Build a database copy whose PICL1 tiles lack the setting, as on a bank that has none
    device = tmp_path / "db" / IODB.parent.name
    device.mkdir(parents=True)
    for name in ("iodb.json", "tilegrid.json"):
        (device / name).symlink_to(IODB.parent / name)
    tiledata = tmp_path / "db" / "tiledata"
    for tile in ("PICL1", "PICL1_DQS0", "PICL1_DQS3", "PICR1", "PICR1_DQS0", "PICR1_DQS3"):
        text = (IODB.parent.parent / "tiledata" / tile / "bits.db").read_text()
        if tile == "PICL1":
            text = re.sub(r"^\.config_enum PIO.\.DIFFRESISTOR .*\n(.+\n)*", "", text, flags=re.M)
        (tiledata / tile).mkdir(parents=True)
        (tiledata / tile / "bits.db").write_text(text)
    code, out = run_check(tmp_path, iodb=device / "iodb.json")
    assert code == 1
    assert "clk_dist: DIFFRESISTOR=100 on ball C5 (bank 7), whose PIO has no input termination" in out
    assert "rx_data[0]: DIFFRESISTOR=100 on ball F2 (bank 7)" in out
    assert "rx_data[1]: DIFFRESISTOR" not in out


def test_termination_sites_follow_the_database():
    balls, _, max_col = check_pins.load_package(IODB)
    supported = check_pins.termination_sites(IODB)

    def site(ball):
        info = balls[ball]
        return supported(info["row"], info["col"], info["pio"], info["col"] in (0, max_col))

    # Check the A balls of the left and right banks, their B balls and the top and bottom banks
    assert all(site(ball) for ball in ("C5", "N6", "P5", "N27", "P28", "F2", "T32"))
    assert not any(site(ball) for ball in ("D5", "N7", "A2", "A18", "AM28"))


def test_attribute_reaches_the_bitstream(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5", "ecppack", "ecpunpack"):
        assert shutil.which(tool), f"{tool} not found"

    # Place every LVDS input of the plan on its ball, driving the LEDs
    lines = [l for l in LPF.splitlines()
             if re.match(r"(SYSCONFIG|BANK) ", l)
             or (not l.startswith("FREQUENCY") and (LVDS_INPUT.search(l) or re.search(r'"led\[\d\]"', l)))]
    (tmp_path / "probe.lpf").write_text("\n".join(lines) + "\n")
    (tmp_path / "probe.v").write_text(
        "module probe (input clk_dist, input [3:0] rx_clk, input [23:0] rx_data, output [7:0] led);\n"
        "  wire [28:0] inputs = {clk_dist, rx_clk, rx_data};\n"
        "  genvar i;\n"
        "  for (i = 0; i < 8; i = i + 1) begin : lane\n"
        "    assign led[i] = ^(inputs >> (4 * i));\n"
        "  end\n"
        "endmodule\n")

    # Synthesize, place, route, pack and unpack
    steps = [
        ["yosys", "-q", "-p", "synth_ecp5 -top probe -json probe.json", "probe.v"],
        ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", "probe.json",
         "--lpf", "probe.lpf", "--textcfg", "probe.config", "--seed", "1", "-l", "pnr.log", "-q"],
        ["ecppack", "probe.config", "probe.bit"],
        ["ecpunpack", "probe.bit", "unpacked.config"],
    ]
    for step in steps:
        print("running " + " ".join(step))
        result = subprocess.run(step, cwd=tmp_path, capture_output=True, text=True, timeout=600)
        assert result.returncode == 0, result.stdout + result.stderr

    # Compare the tiles that carry the setting with the balls of the plan
    balls, _, _ = check_pins.load_package(IODB)
    locate = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', LPF))
    expected = {f"R{balls[b]['row'] + 1}C{balls[b]['col']}" for p, b in locate.items()
                if LVDS_INPUT.fullmatch(f'"{p}"')}
    found, tile = set(), None
    for line in (tmp_path / "unpacked.config").read_text().splitlines():
        if line.startswith(".tile "):
            tile = line.split()[1].split(":")[0].split("_")[-1]
        elif line.strip() == "enum: PIOA.DIFFRESISTOR 100":
            found.add(tile)
    print(f"{len(found)} tiles with the termination in the bitstream")
    assert len(expected) == 29
    assert found == expected
