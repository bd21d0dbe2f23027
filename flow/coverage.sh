#!/bin/sh
# Line coverage of the RTL
#   sh flow/coverage.sh [OUTDIR [MINIMUM]]
# FF_COVERAGE_UNITS=0 leaves out the unit testbenches.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

out=${1:-${FF_BUILD:-build}/coverage}
minimum=${2:-90}
if ! echo "$minimum" | grep -Eq '^[0-9]+([.][0-9]+)?$'; then
  echo "coverage: minimum '$minimum' is not a number"
  exit 2
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
data="$out/data"
rm -rf "$data"
mkdir -p "$data/top" "$data/unit"
failed=0

echo "coverage: line coverage of rtl/ into $out, minimum $minimum%"

# Build the top-level testbench with line coverage and run the first case
cases=$(sed -n 's/^CI_CASES="\(.*\)"$/\1/p' tb/top/run.sh)
[ -n "$cases" ] || { echo "coverage: no CI case list in tb/top/run.sh"; exit 1; }
first=${cases%% *}
rest=${cases#"$first"}
export FF_BUILD="$out" FF_VERILATOR_FLAGS="--coverage-line"
echo "coverage: top level, case $first builds the testbench"
if ! FF_TB_ARGS="+quiet +verilator+coverage+file+$data/top/$first.dat" \
    sh tb/top/run.sh "$first" > "$out/top-$first.log" 2>&1; then
  echo "coverage: case $first FAILED, log in $out/top-$first.log"
  tail -3 "$out/top-$first.log"
  failed=1
else
  echo "coverage: case $first $(grep "^case $first: pass" "$out/top-$first.log" | sed 's/^case [^:]*: //')"
fi

# Run the other cases four at a time
running=0
for name in $rest; do
  ( FF_TB_ARGS="+quiet +verilator+coverage+file+$data/top/$name.dat" \
      sh tb/top/run.sh "$name" > "$out/top-$name.log" 2>&1; echo $? > "$out/top-$name.rc" ) &
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait
    running=0
  fi
done
wait
for name in $rest; do
  if [ "$(cat "$out/top-$name.rc" 2>/dev/null)" = 0 ]; then
    echo "coverage: case $name $(grep "^case $name: pass" "$out/top-$name.log" | sed 's/^case [^:]*: //')"
  else
    echo "coverage: case $name FAILED, log in $out/top-$name.log"
    failed=1
  fi
done
unset FF_VERILATOR_FLAGS

# Run the unit testbenches with coverage. They call verilator themselves, so
# a wrapper earlier in PATH adds the flag and renames every binary it builds
# behind a script that gives each run a data file of its own.
if [ "${FF_COVERAGE_UNITS:-1}" != 0 ]; then
  real=$(command -v verilator) || { echo "coverage: verilator not found"; exit 1; }
  mkdir -p "$out/shim"
  cat > "$out/shim/verilator" <<EOF
#!/bin/sh
mdir=obj_dir
binary=
top=
previous=
for arg in "\$@"; do
  case "\$previous" in
    -Mdir|--Mdir) mdir=\$arg ;;
    -o) binary=\$arg ;;
    --top-module|--top) top=\$arg ;;
  esac
  previous=\$arg
done
"$real" --coverage-line "\$@" || exit \$?
case " \$* " in *" --binary "*|*" --exe "*) ;; *) exit 0 ;; esac
case "\$binary" in /*) ;; '') binary=\$mdir/V\$top ;; *) binary=\$mdir/\$binary ;; esac
[ -x "\$binary" ] || exit 0
mv "\$binary" "\$binary.covered"
printf '#!/bin/sh\nexec "%s" +verilator+coverage+file+"\$(mktemp %s/unit-XXXXXX.dat)" "\$@"\n' \\
  "\$binary.covered" "$data/unit" > "\$binary"
chmod +x "\$binary"
EOF
  chmod +x "$out/shim/verilator"
  echo "coverage: unit testbenches"
  PATH="$out/shim:$PATH" sh flow/run_units.sh > "$out/units.log" 2>&1
  status=$?
  grep -E "^unit: .* (pass|KNOWN MISS|FAIL|UNEXPECTED)" "$out/units.log" | sed 's/^/coverage: /'
  if [ "$status" -ne 0 ]; then
    echo "coverage: unit testbenches FAILED, log in $out/units.log"
    failed=1
  fi
fi

# Merge the data and write it as lcov records
for group in top unit; do
  count=$(ls "$data/$group" 2>/dev/null | grep -c '\.dat$')
  echo "coverage: $count data files from the $group benches"
  if [ "$group" = top ] && [ "$count" -ne "$(echo $cases | wc -w)" ]; then
    echo "coverage: FAIL, $(echo $cases | wc -w) top-level cases but $count data files"
    failed=1
  elif [ "$group" = unit ] && [ "$count" -eq 0 ] && [ "${FF_COVERAGE_UNITS:-1}" != 0 ]; then
    echo "coverage: FAIL, the unit benches wrote no data"
    failed=1
  fi
  [ "$count" -gt 0 ] || continue
  if ! verilator_coverage --write "$out/$group.dat" "$data/$group"/*.dat > "$out/merge-$group.log" 2>&1 ||
     ! verilator_coverage --write-info "$out/$group.info" "$out/$group.dat" >> "$out/merge-$group.log" 2>&1; then
    echo "coverage: merging the $group data FAILED, log in $out/merge-$group.log"
    exit 1
  fi
done
[ -f "$out/top.info" ] || { echo "coverage: no top-level coverage data"; exit 1; }
infos="$out/top.info"
[ -f "$out/unit.info" ] && infos="$infos $out/unit.info"

# Count the covered lines of every RTL file and check the total
# shellcheck disable=SC2086
python3 - "$root" "$minimum" "$out/report.txt" $infos <<'EOF'
import glob, re, sys

root = sys.argv[1] + "/"
minimum = float(sys.argv[2])
report = sys.argv[3]
groups = []
for path in sys.argv[4:]:
    lines = {}
    current = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                name = text[3:]
                current = lines.setdefault(name[len(root):] if name.startswith(root) else name, {})
            elif text.startswith("DA:"):
                match = re.fullmatch(r"DA:(\d+),(\d+)(,.*)?", text)
                if not match or current is None:
                    sys.exit(f"coverage: {path} line {number} does not parse: {text}")
                line, hits = int(match.group(1)), int(match.group(2))
                current[line] = max(current.get(line, 0), hits)
            elif text and not re.match(r"(TN:|BRDA:|BRF:|BRH:|LF:|LH:|FN|end_of_record)", text):
                sys.exit(f"coverage: {path} line {number} does not parse: {text}")
    groups.append(lines)
if not groups or not any(name.startswith("rtl/") for name in groups[0]):
    sys.exit("coverage: the top-level data names no file under rtl/")

rows = []
totals = [0, 0, 0]
for name in sorted(glob.glob("rtl/*/*.sv")):
    points = set()
    for lines in groups:
        points |= set(lines.get(name, {}))
    top = {line for line, hits in groups[0].get(name, {}).items() if hits > 0}
    every = set(top)
    for lines in groups[1:]:
        every |= {line for line, hits in lines.get(name, {}).items() if hits > 0}
    totals[0] += len(points)
    totals[1] += len(top)
    totals[2] += len(every)
    rows.append((name, len(points), len(top), len(every)))

def share(part, whole):
    return 100.0 * part / whole if whole else 0.0

with open(report, "w") as out:
    def emit(text):
        print(text)
        out.write(text + "\n")
    emit(f"{'file':40s} {'lines':>6s} {'top':>6s} {'top %':>6s} {'all':>6s} {'all %':>6s}")
    for name, points, top, every in rows:
        if points == 0:
            emit(f"{name:40s} {0:6d}      -      -      -      -   no line points")
        else:
            emit(f"{name:40s} {points:6d} {top:6d} {share(top, points):6.1f} {every:6d} {share(every, points):6.1f}")
    emit(f"{'total rtl/':40s} {totals[0]:6d} {totals[1]:6d} {share(totals[1], totals[0]):6.1f} "
         f"{totals[2]:6d} {share(totals[2], totals[0]):6.1f}")
total = share(totals[2], totals[0])
units = f"with the unit benches {total:.2f}%" if len(groups) > 1 else "unit benches not run"
print(f"coverage: top-level cases {share(totals[1], totals[0]):.2f}%, {units}, minimum {minimum:g}%")
sys.exit(0 if totals[0] > 0 and total >= minimum else 3)
EOF
status=$?
if [ "$status" -ne 0 ] && [ "$status" -ne 3 ]; then
  echo "coverage: FAIL, the report could not be made"
  exit 1
elif [ "$failed" -ne 0 ]; then
  echo "coverage: FAIL, a bench failed"
  exit 1
elif [ "$status" -eq 3 ]; then
  echo "coverage: FAIL, the total is below $minimum%"
  exit 3
fi
echo "coverage: pass, report in $out/report.txt"
