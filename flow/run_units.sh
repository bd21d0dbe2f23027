#!/bin/sh
# Run every unit testbench side by side
set -u
build=${FF_BUILD:-build}
mkdir -p "$build/unit-logs"
units=$(ls tb/unit/*/run.sh 2>/dev/null | sed 's|tb/unit/\(.*\)/run.sh|\1|')
[ -n "$units" ] || { echo "unit: no unit testbench found"; exit 1; }

# Start every unit, at most four at a time
jobs=0
for unit in $units; do
  echo "unit: $unit started"
  ( sh "tb/unit/$unit/run.sh" > "$build/unit-logs/$unit.log" 2>&1; echo $? > "$build/unit-logs/$unit.rc" ) &
  jobs=$((jobs + 1))
  if [ "$jobs" -ge "${UNIT_JOBS:-4}" ]; then
    wait
    jobs=0
  fi
done
wait

# Report each unit's closing line and verdict, held against the known-failure list
list=tests/cases/known_failures.txt
passed=0
failed=0
for unit in $units; do
  rc=$(cat "$build/unit-logs/$unit.rc" 2>/dev/null || echo missing)
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$build/unit-logs/$unit.log" | tail -1)
  known=$(awk -v n="unit-$unit" '$1 == n { print $2; exit }' "$list" 2>/dev/null)
  if [ "$rc" = "0" ] && [ -n "$line" ] && [ -z "$known" ]; then
    passed=$((passed + 1))
    echo "unit: $unit pass ($line)"
  elif [ "$rc" = "0" ] && [ -n "$line" ]; then
    failed=$((failed + 1))
    echo "unit: $unit UNEXPECTED PASS ($line), remove unit-$unit from $list"
  elif [ -n "$known" ] && [ -n "$line" ]; then
    # The listed cases (cases=a,b) must be exactly the ones that failed
    got=$(grep -E "^FAIL " "$build/unit-logs/$unit.log" | sed 's/^FAIL \([^: ]*\).*/\1/' | sort -u | paste -sd, -)
    want=$(echo "$known" | sed 's/^cases=//' | tr ',' '\n' | sort -u | paste -sd, -)
    if [ "$got" = "$want" ]; then
      passed=$((passed + 1))
      echo "unit: $unit KNOWN MISS in $got ($line)"
    else
      failed=$((failed + 1))
      echo "unit: $unit FAIL in ${got:-?}, listed miss is $want ($line)"
    fi
  else
    failed=$((failed + 1))
    echo "unit: $unit FAIL (exit $rc, ${line:-no closing line}), log $build/unit-logs/$unit.log"
    tail -5 "$build/unit-logs/$unit.log" | sed 's/^/    /'
  fi
done
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
