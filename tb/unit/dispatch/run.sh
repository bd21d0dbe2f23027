#!/bin/sh
# Dispatcher unit tests: build the testbench once, run every case against its vectors
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${DISPATCH_BUILD:-${FF_BUILD:-$root/build}/unit/dispatch}
mkdir -p "$build"

src=${DISPATCH_RTL:-$root/rtl/dispatch}
rtl="$root/rtl/pkg/ff_pkg.sv $src/dispatch_pkg.sv $src/dispatch_ram.sv $src/dispatch_filter.sv
     $src/dispatch_frame.sv $src/dispatch_walk.sv $src/dispatch_emit.sv $src/dispatch_store.sv
     $src/dispatch_merge.sv $src/dispatcher.sv"
all="average review alternate heavy split worst_order wrong_event wrong_back ahead cut stray_write drops not_fitted reset stress burst
     filter filter_late filter_strict filter_edge filter_search late_frame filter_burst filter_burst_search
     filter_limit"
cases=${DISPATCH_CASES:-$all}

echo "dispatch: building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_dispatch \
     -Mdir "$build/obj" -o tb_dispatch $rtl "$here/tb_dispatch.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for name in $cases; do
  echo "dispatch: case $name"
  if ! python3 "$here/gen_cases.py" "$name" "$build/$name.txt"; then
    echo "FAIL $name: vector generation"
    failed=$((failed + 1))
    continue
  fi
  "$build/obj/tb_dispatch" +verilator+error+limit+1000 +case="$name" +vectors="$build/$name.txt" \
    > "$build/$name.log" 2>&1
  grep -E "error|PASS|FAIL|walk ends" "$build/$name.log" | head -25
  if grep -q "^PASS $name" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    grep -q "^FAIL $name" "$build/$name.log" || echo "FAIL $name: no verdict"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
