#!/bin/sh
# Track sorter and output link unit tests
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-${FF_BUILD:-$root/build}/unit/tx}
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "$1: FAIL"
  failed=$((failed + 1))
}

if python3 "$here/ref_tx.py"; then
  passed=$((passed + 1))
else
  fail "reference self check"
fi

echo "build: track_sorter testbench"
verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_track_sorter -Mdir "$build/obj-sorter" -o sim \
  "$rtl/pkg/ff_pkg.sv" "$rtl/tx/track_sorter.sv" "$here/tb_track_sorter.sv" \
  > "$build/build-sorter.log" 2>&1 || rm -f "$build/obj-sorter/sim"

for case in random ties overflow extremes stale reset; do
  dir="$build/sorter-$case"
  if [ ! -x "$build/obj-sorter/sim" ]; then
    fail "sorter $case (no simulator, see $build/build-sorter.log)"
    continue
  fi
  if ! python3 "$here/gen_sorter.py" --case "$case" --seed 3 --out "$dir"; then
    fail "sorter $case (vector generation)"
    continue
  fi
  "$build/obj-sorter/sim" +dir="$dir" > "$dir/sim.log" 2>&1
  if grep -q "^PASS" "$dir/sim.log" && ! grep -q "ERROR" "$dir/sim.log"; then
    echo "sorter $case: $(grep '^PASS' "$dir/sim.log")"
    passed=$((passed + 1))
  else
    fail "sorter $case"
    grep -m5 -E "ERROR|FAIL|rror" "$dir/sim.log"
  fi
done

echo "build: tx_link testbench"
verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_tx_link -Mdir "$build/obj-tx" -o sim \
  "$rtl/pkg/ff_pkg.sv" "$rtl/common/sync_level.sv" "$root/tb/sim/ecp5/oddrx1f.v" \
  "$rtl/tx/tx_frame.sv" "$rtl/tx/tx_link.sv" "$here/tb_tx_link.sv" \
  > "$build/build-tx.log" 2>&1 || rm -f "$build/obj-tx/sim"

dir="$build/tx"
if [ ! -x "$build/obj-tx/sim" ]; then
  fail "tx_link frames (no simulator, see $build/build-tx.log)"
elif ! python3 "$here/gen_tx.py" --seed 5 --out "$dir"; then
  fail "tx_link frames (vector generation)"
else
  "$build/obj-tx/sim" +dir="$dir" > "$dir/sim.log" 2>&1
  if grep -q "^PASS" "$dir/sim.log" && ! grep -q "ERROR" "$dir/sim.log"; then
    echo "tx_link frames: $(grep '^PASS' "$dir/sim.log")"
    passed=$((passed + 1))
  else
    fail "tx_link frames"
    grep -m5 -E "ERROR|FAIL|rror" "$dir/sim.log"
  fi
fi

echo "build: sorter and transmitter chain testbench"
verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_chain -Mdir "$build/obj-chain" -o sim \
  "$rtl/pkg/ff_pkg.sv" "$rtl/common/sync_level.sv" "$root/tb/sim/ecp5/oddrx1f.v" \
  "$rtl/tx/track_sorter.sv" "$rtl/tx/tx_frame.sv" "$rtl/tx/tx_link.sv" "$here/tb_chain.sv" \
  > "$build/build-chain.log" 2>&1 || rm -f "$build/obj-chain/sim"

for case in random overflow stale extremes; do
  dir="$build/chain-$case"
  if [ ! -x "$build/obj-chain/sim" ]; then
    fail "chain $case (no simulator, see $build/build-chain.log)"
    continue
  fi
  if ! python3 "$here/gen_chain.py" --case "$case" --seed 9 --out "$dir" > "$dir.gen.log" 2>&1; then
    fail "chain $case (vector generation)"
    continue
  fi
  "$build/obj-chain/sim" +dir="$dir" > "$dir/sim.log" 2>&1
  if grep -q "^PASS" "$dir/sim.log" && ! grep -q "ERROR" "$dir/sim.log"; then
    echo "chain $case: $(grep '^PASS' "$dir/sim.log")"
    passed=$((passed + 1))
  else
    fail "chain $case"
    grep -m5 -E "ERROR|FAIL|rror" "$dir/sim.log"
  fi
done

if python3 "$here/cross_models.py" > "$build/cross_models.log" 2>&1; then
  tail -1 "$build/cross_models.log"
  passed=$((passed + 1))
else
  head -3 "$build/cross_models.log"
  tail -1 "$build/cross_models.log"
  fail "cross check with the bit-exact model"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
