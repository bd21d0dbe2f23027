#!/bin/sh
# Tree scorer unit test
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-${FF_BUILD:-$root/build}/unit/scorer}
mkdir -p "$build"

echo "build: verilator into $build"
verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_tree_scorer -Mdir "$build/obj" -o sim \
  "$rtl/pkg/ff_pkg.sv" "$rtl/scorer/tree_ram.sv" "$rtl/scorer/tree_lane.sv" \
  "$rtl/scorer/tree_scorer.sv" "$here/tb_tree_scorer.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/sim" ]; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case in random ties extreme_max extreme_min gaps reset; do
  dir="$build/$case"
  if ! python3 "$here/ref_scorer.py" --case "$case" --seed 7 --out "$dir"; then
    echo "$case: FAIL (vector generation)"
    failed=$((failed + 1))
    continue
  fi
  # Follow every table write of the reset case with a reset
  options=""
  [ "$case" = reset ] && options="+write_reset"
  "$build/obj/sim" +dir="$dir" $options > "$dir/sim.log" 2>&1
  if grep -q "^PASS" "$dir/sim.log" && ! grep -q "ERROR" "$dir/sim.log"; then
    echo "$case: $(grep '^PASS' "$dir/sim.log")"
    passed=$((passed + 1))
  else
    echo "$case: FAIL"
    grep -m5 -E "ERROR|FAIL|fatal" "$dir/sim.log"
    failed=$((failed + 1))
  fi
done

if python3 "$here/cross_models.py"; then
  passed=$((passed + 1))
else
  echo "cross check with the bit-exact model: FAIL"
  failed=$((failed + 1))
fi

# Run the cases again on the netlist, which is the only check of the hand-mapped
# compare cells, since the runs above take their behavioural form
if [ "${SCORER_NETLIST:-yes}" = yes ]; then
  sh "$here/netlist.sh" "$build/netlist" > "$build/netlist.log" 2>&1
  grep -E "^[a-z_]+: (PASS|FAIL)" "$build/netlist.log" | sed 's/^/netlist /'
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/netlist.log" | tail -1)
  if [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ]; then
    echo "netlist: $summary"
    passed=$((passed + 1))
  else
    echo "netlist: FAIL (${summary:-no summary})"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
