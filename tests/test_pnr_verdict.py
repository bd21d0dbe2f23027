# Place-and-route verdict over seeds

import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
VERDICT = ROOT / "flow/pnr_verdict.py"
SEEDS = ["7", "11", "23", "42"]

GOOD_CLOCKS = {"$glbnet$clk_proc": (126.4, 120.0), "$glbnet$clk_tx": (131.0, 120.0)}
HOLD_PASS = ["hold: 41234 endpoints checked", "hold: finished in 12.0 s", "hold: PASS"]
HOLD_FAIL = ["hold: 41234 endpoints checked", "hold: finished in 12.0 s",
             "hold: FAIL: 3 endpoints with negative hold slack"]
CROSSINGS_MET = ["  proc       -> tx           3.10 ns  bound  4.00  met  a -> b",
                 "crossings: 6 domain pairs with routed paths, 0 problems"]
CROSSINGS_EXCEEDED = ["  proc       -> tx           4.50 ns  bound  4.00  EXCEEDED  a -> b",
                      "crossings: 6 domain pairs with routed paths, 1 problems",
                      "  crossing proc -> tx: 4.50 ns above its bound of 4.00 ns"]


def write_seed(folder, status=0, clocks=GOOD_CLOCKS, hold=HOLD_PASS, crossings=CROSSINGS_MET,
               bitstream=True, leave_out=()):
    """Files of one seed in the order pnr.sh writes them, and the status the Makefile records."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    report = {"fmax": {name: {"achieved": got, "constraint": want} for name, (got, want) in clocks.items()},
              "utilization": {}, "critical_paths": []}
    files = {"report.json": json.dumps(report), "hold.txt": "\n".join(hold) + "\n",
             "crossings.txt": "\n".join(crossings) + "\n"}
    if bitstream:
        files["ff_top.bit"] = "packed\n"
    files["pnr.exit"] = f"{status}\n"
    for name, text in files.items():
        if name not in leave_out:
            (folder / name).write_text(text)
    return folder


def verdict(build, *seeds, committed="7"):
    result = subprocess.run([sys.executable, str(VERDICT), "--build", str(build), "--committed", committed,
                             *seeds], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


def all_good(build):
    for seed in SEEDS:
        write_seed(build / f"pnr-{seed}")


def test_four_good_seeds_pass(tmp_path):
    all_good(tmp_path)
    code, out = verdict(tmp_path, *SEEDS)
    assert code == 0
    assert "pnr verdict: PASS, 4 of 4 seeds pass" in out
    for seed in SEEDS:
        assert f"seed {seed:>4s}  PASS" in out


# name, seed files as pnr.sh would leave them after that failure
COMMITTED_FAULTS = [
    ("hold failure", dict(status=1, hold=HOLD_FAIL, bitstream=False)),
    ("hold failure with a clean status", dict(hold=HOLD_FAIL)),
    ("crossing bound exceeded", dict(status=1, crossings=CROSSINGS_EXCEEDED, bitstream=False)),
    ("crossing failure with a clean status", dict(crossings=CROSSINGS_EXCEEDED)),
    ("no bitstream", dict(bitstream=False)),
    ("packing failed", dict(status=1, bitstream=False)),
    ("status only", dict(status=1)),
    ("setup missed", dict(clocks={"$glbnet$clk_proc": (118.2, 120.0), "$glbnet$clk_tx": (131.0, 120.0)})),
    ("no clock in the report", dict(clocks={})),
    ("hold report truncated", dict(hold=HOLD_PASS[:2])),
    ("crossing report truncated", dict(crossings=CROSSINGS_MET[:1])),
    ("no routed report", dict(leave_out=("report.json",))),
    ("no hold report", dict(leave_out=("hold.txt",))),
    ("no crossing report", dict(leave_out=("crossings.txt",))),
    ("no exit status", dict(leave_out=("pnr.exit",))),
]


@pytest.mark.parametrize("name,fault", COMMITTED_FAULTS, ids=[f[0] for f in COMMITTED_FAULTS])
def test_committed_seed_fault_fails(tmp_path, name, fault):
    all_good(tmp_path)
    write_seed(tmp_path / "pnr-7", **fault)
    code, out = verdict(tmp_path, *SEEDS)
    assert code == 1, name
    assert "seed    7  FAIL" in out
    assert "committed seed 7 fails" in out
    assert "3 of 4 seeds pass" in out


def test_stale_bitstream_fails(tmp_path):
    all_good(tmp_path)
    routed = tmp_path / "pnr-7" / "report.json"
    earlier = time.time() - 3600
    os.utime(tmp_path / "pnr-7" / "ff_top.bit", (earlier, earlier))
    os.utime(routed, None)
    code, out = verdict(tmp_path, *SEEDS)
    assert code == 1
    assert "ff_top.bit is older than report.json" in out


def test_one_other_seed_is_enough(tmp_path):
    all_good(tmp_path)
    write_seed(tmp_path / "pnr-11", status=1, hold=HOLD_FAIL, bitstream=False)
    write_seed(tmp_path / "pnr-42", leave_out=("report.json",))
    code, out = verdict(tmp_path, *SEEDS)
    assert code == 0
    assert "2 of 4 seeds pass" in out
    assert "seed   11  FAIL" in out and "seed   42  FAIL" in out


def test_no_other_seed_passing_fails(tmp_path):
    all_good(tmp_path)
    for seed in SEEDS[1:]:
        write_seed(tmp_path / f"pnr-{seed}", status=1, hold=HOLD_FAIL, bitstream=False)
    code, out = verdict(tmp_path, *SEEDS)
    assert code == 1
    assert "no seed besides the committed one passes" in out


def test_committed_seed_failing_alone_fails(tmp_path):
    all_good(tmp_path)
    write_seed(tmp_path / "pnr-7", status=1, crossings=CROSSINGS_EXCEEDED, bitstream=False)
    code, out = verdict(tmp_path, *SEEDS)
    assert code == 1
    assert "committed seed 7 fails" in out


def test_too_few_seeds_fail(tmp_path):
    all_good(tmp_path)
    code, out = verdict(tmp_path, "7", "11", "23")
    assert code == 1
    assert "2 seeds besides the committed one" in out
    code, out = verdict(tmp_path, "11", "23", "42", committed="5")
    assert code == 1
    assert "committed seed 5 is not among the seeds" in out


def test_committed_seed_alone(tmp_path):
    write_seed(tmp_path / "pnr-7")
    assert verdict(tmp_path)[0] == 0
    write_seed(tmp_path / "pnr-7", status=1, hold=HOLD_FAIL, bitstream=False)
    assert verdict(tmp_path)[0] == 1


# Run the Makefile targets with stand-ins for synthesis and for pnr.sh
FAKE_SYNTH = """mkdir -p "$2" && echo '{"modules": {}}' > "$2/ff_top.json"
"""
FAKE_PNR = """plan=$(dirname "$0")/../plan/$3
mkdir -p "$2"
for name in report.json hold.txt crossings.txt ff_top.bit; do
  if [ -f "$plan/$name" ]; then cp "$plan/$name" "$2/"; fi
done
exit "$(cat "$plan/pnr.exit")"
"""


def make_checkout(tmp_path):
    work = tmp_path / "checkout"
    (work / "flow").mkdir(parents=True)
    shutil.copytree(ROOT / "constraints", work / "constraints")
    shutil.copy(ROOT / "Makefile", work)
    for name in ("cached.py", "report.py", "pnr_verdict.py", "hold_check.py", "crossings.py"):
        shutil.copy(ROOT / "flow" / name, work / "flow")
    (work / "rtl/pkg").mkdir(parents=True)
    (work / "rtl/pkg/ff_pkg.sv").write_text("package ff_pkg;\nendpackage\n")
    (work / "flow/synth.sh").write_text(FAKE_SYNTH)
    (work / "flow/pnr.sh").write_text(FAKE_PNR)
    return work


def run_make(work, target):
    result = subprocess.run(["make", "--no-print-directory", f"BUILD={work / 'build'}",
                             f"PYTHON={sys.executable}", target],
                            cwd=work, capture_output=True, text=True, timeout=300)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout


@pytest.mark.parametrize("target,seeds", [("pnr-seeds", SEEDS), ("pnr", ["7"])], ids=["pnr-seeds", "pnr"])
def test_make_target_keeps_the_exit_status(tmp_path, target, seeds):
    work = make_checkout(tmp_path)
    for seed in seeds:
        write_seed(work / "plan" / seed)

    # Fail hold on the committed seed, as pnr.sh reports it
    write_seed(work / "plan" / "7", status=1, hold=HOLD_FAIL, bitstream=False)
    code, out = run_make(work, target)
    assert code != 0
    assert "committed seed 7 fails" in out
    assert (work / "build/pnr-7/pnr.exit").read_text().strip() == "1"

    # Pass every check on a fresh build
    shutil.rmtree(work / "build")
    write_seed(work / "plan" / "7")
    code, out = run_make(work, target)
    assert code == 0
    assert "pnr verdict: PASS" in out
