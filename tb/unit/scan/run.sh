#!/bin/sh
# Scan engine unit tests
#   tb/unit/scan/run.sh [CASE...]
# SCAN_SIM=icarus runs the four-state simulator instead of Verilator.
# SCAN_RTL points at another copy of rtl/scan, for planted-fault runs, and SCAN_PKG at another
# copy of the package.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FF_BUILD:-$root/build}/unit/scan
rtl=${SCAN_RTL:-$root/rtl/scan}
pkg=${SCAN_PKG:-$root/rtl/pkg/ff_pkg.sv}
mkdir -p "$build"

sim=${SCAN_SIM:-verilator}
sources="$pkg $(ls "$rtl"/*.sv) $root/tb/unit/scan/tb_scan_engine.sv"

echo "scan unit: building testbench with $sim from $rtl"
if [ "$sim" = icarus ]; then
  build_cmd="iverilog -g2012 -s tb_scan_engine -o $build/tb_scan_engine.vvp $sources"
  run_cmd="vvp -n $build/tb_scan_engine.vvp"
else
  build_cmd="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_scan_engine
    -Mdir $build/obj -o tb_scan_engine $sources"
  run_cmd="$build/obj/tb_scan_engine"
fi
# shellcheck disable=SC2086
if ! $build_cmd > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "scan unit: build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "scan unit: writing vectors"
if ! python3 "$root/tb/unit/scan/gen_vectors.py" --out "$build/vectors" "$@"; then
  echo "scan unit: vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for folder in "$build"/vectors/*/; do
  name=$(basename "$folder")
  if [ $# -gt 0 ]; then
    case " $* " in *" $name "*) ;; *) continue ;; esac
  fi
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 600 $run_cmd +case="$folder" > "$log" 2>&1
  status=$?
  if [ -f "$folder/expect_error.txt" ]; then
    # a broken contract, which the engine's own check must report
    if [ $status -ne 124 ] && grep -qF "$(cat "$folder/expect_error.txt")" "$log" \
        && ! grep -q "^tb: PASS" "$log"; then
      passed=$((passed + 1))
      echo "scan unit: $name passed (error reported: $(cat "$folder/expect_error.txt"))"
    else
      failed=$((failed + 1))
      echo "scan unit: $name FAILED, the expected error was not reported, see $log"
    fi
    continue
  fi
  if [ $status -eq 0 ] && grep -q "^tb: PASS" "$log"; then
    passed=$((passed + 1))
    echo "scan unit: $name passed ($(grep 'parts accepted' "$log" | sed "s/.*: \\([0-9]* results checked, [0-9]* bank reads checked\\).*/\\1/"))"
  else
    failed=$((failed + 1))
    echo "scan unit: $name FAILED, see $log"
    grep "^tb: " "$log" | head -8
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
