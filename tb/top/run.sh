#!/bin/sh
# Top-level testbench runner

set -u
cd "$(dirname "$0")/../.."

BUILD=${FF_BUILD:-build}
SIM=${FF_SIM:-verilator}
TIMEOUT=${FF_CASE_TIMEOUT:-900}
WORK="$BUILD/tb-top"
mkdir -p "$WORK"

# Run one case and leave its verdict beside its log
run_case() {
  name=$1
  rm -f "$WORK/$name.verdict"
  start=$(date +%s)
  vectors="$WORK/vectors/$name"
  log="$WORK/$name.log"

  # Write the vectors when the case or the models are newer
  if [ "${FF_TB_DUT:-rtl}" = mock ]; then
    [ -f "$vectors/expect.txt" ] || python3 tb/top/selftest/fake_case.py --out "$vectors" > /dev/null
  else
    if [ ! -f "tests/cases/$name.json" ]; then
      echo "case $name: FAIL, no tests/cases/$name.json"
      echo fail > "$WORK/$name.verdict"
      return
    fi
    if [ ! -f "$vectors/expect.txt" ] || [ "tests/cases/$name.json" -nt "$vectors/expect.txt" ] || \
       [ -n "$(find models -name '*.py' -newer "$vectors/expect.txt" 2>/dev/null | head -1)" ]; then
      echo "case $name: writing vectors"
      rm -rf "$vectors"
      if ! python3 -m models.ff.vectors --case "tests/cases/$name.json" --out "$vectors" > "$log" 2>&1; then
        tail -5 "$log"
        echo "case $name: FAIL, the vector writer failed"
        echo fail > "$WORK/$name.verdict"
        return
      fi
    fi
  fi

  # Run the case
  rm -f "$log.rc"
  if [ "$SIM" = icarus ]; then
    { timeout "$TIMEOUT" vvp -n "$BIN.vvp" +case="$name" +vectors="$vectors" +dump="$vectors" ${FF_TB_ARGS:-} 2>&1; \
      echo $? > "$log.rc"; } > "$log"
  else
    { timeout "$TIMEOUT" "$BIN.obj/tb_top" +case="$name" +vectors="$vectors" +dump="$vectors" +parts="$vectors/got_parts.txt" +graded="$vectors/got_graded.txt" ${FF_TB_ARGS:-} 2>&1; \
      echo $? > "$log.rc"; } > "$log"
  fi
  rc=$(cat "$log.rc" 2>/dev/null || echo 1)
  seconds=$(( $(date +%s) - start ))

  # Print the case's log in one piece, because the cases run side by side
  cat "$log"
  if [ "$rc" = 0 ] && grep -q "^RESULT $name pass\$" "$log"; then
    echo "case $name: pass in ${seconds} s"
    echo pass > "$WORK/$name.verdict"
  else
    [ "$rc" = 124 ] && echo "case $name: timed out after $TIMEOUT s"
    echo "case $name: FAIL (exit $rc) in ${seconds} s, log in $log"
    echo fail > "$WORK/$name.verdict"
  fi
}

# Run a single case when called from the pool below
if [ -n "${FF_RUN_ONE:-}" ]; then
  BIN=$FF_RUN_BIN
  run_case "$FF_RUN_ONE"
  exit 0
fi

CI_CASES="average alternation heavy split imbalance crc_error clock_stop proc_reset drift align_wrap stop_restart wrong_event align_bad_crc drop_count link_reset proc_relock write_reset playback_end playback_start"
CASES=${*:-$CI_CASES}

# Collect the sources, the stand-in top level only on request
TB="tb/top/link_tx.sv tb/top/out_rx.sv tb/top/out_checker.sv tb/top/host_bus.sv tb/top/tb_top.sv tb/unit/sram/board_delay.sv tb/unit/sram/sram_model.sv tb/top/sram_board.sv"
if [ "${FF_TB_DUT:-rtl}" = mock ]; then
  DESIGN="rtl/pkg/ff_pkg.sv tb/top/selftest/mock_top.sv"
  DEFINES="+define+FF_TB_MOCK"
else
  # Packages go first, because a module can import one from another folder
  PACKAGES=$(grep -l '^package ' rtl/*/*.sv | grep -v '^rtl/pkg/ff_pkg.sv$' | sort)
  MODULES=$(grep -L '^package ' rtl/*/*.sv | sort)
  DESIGN="rtl/pkg/ff_pkg.sv $PACKAGES $MODULES $(ls tb/sim/ecp5/*.v 2>/dev/null)"

  # Swap named units for their committed versions, to test the rest while one is being rebuilt
  for file in ${FF_TB_STUBS:-}; do
    mkdir -p "$WORK/stubs/$(dirname "$file")"
    git show "HEAD:$file" > "$WORK/stubs/$file" || exit 1
    DESIGN=$(echo "$DESIGN" | sed "s#$file#$WORK/stubs/$file#")
    echo "build: $file replaced by its committed version"
  done
fi
DESIGN=${FF_TB_DESIGN:-$DESIGN}
SOURCES="tb/top/tb_pkg.sv $DESIGN $TB"
DEFINES=${DEFINES:-}
for file in $SOURCES tb/top/registers.svh tb/top/probes.svh tb/top/playback.svh; do
  if [ ! -f "$file" ]; then
    echo "build: missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build once per source state
STAMP=$( (echo "$SIM ${FF_TB_DUT:-rtl} ${FF_TB_STUBS:-} ${FF_VERILATOR_FLAGS:-}"; cat $SOURCES tb/top/registers.svh tb/top/probes.svh tb/top/playback.svh) | sha256sum | cut -c1-16)
BIN="$WORK/$SIM-${FF_TB_DUT:-rtl}${FF_TB_STUBS:+-stubs}"
if [ ! -f "$BIN.stamp" ] || [ "$(cat "$BIN.stamp")" != "$STAMP" ]; then
  echo "build: $SIM, $(echo $SOURCES | wc -w) files"
  rm -f "$BIN.stamp"
  if [ "$SIM" = icarus ]; then
    iverilog -g2012 -DFF_SIM_HOST $(echo $DEFINES | sed 's/+define+/-D/g') -Itb/top -Itb/sim/ecp5 -s tb_top -o "$BIN.vvp" $SOURCES \
      > "$BIN.log" 2>&1
  else
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN ${FF_VERILATOR_FLAGS:-} \
      +define+FF_SIM_HOST $DEFINES -Itb/top -Itb/sim/ecp5 --top-module tb_top -Mdir "$BIN.obj" \
      -o tb_top $SOURCES > "$BIN.log" 2>&1
  fi
  if [ $? -ne 0 ]; then
    grep -E '%Error|error' "$BIN.log" | head -20
    echo "build: failed, log in $BIN.log"
    echo "0 passed, $(echo $CASES | wc -w) failed"
    exit 1
  fi
  echo "$STAMP" > "$BIN.stamp"
else
  echo "build: up to date"
fi

# Run the cases side by side, each in a process of its own
for name in $CASES; do rm -f "$WORK/$name.verdict"; done
printf '%s\n' $CASES | FF_RUN_BIN="$BIN" xargs -P "${FF_CASE_JOBS:-4}" -I{} env FF_RUN_ONE={} sh tb/top/run.sh

# Count the verdicts, a missing one as a failure, each held against the known-failure list
list=tests/cases/known_failures.txt
passed=0
failed=0
missed=0
for name in $CASES; do
  verdict=$(cat "$WORK/$name.verdict" 2>/dev/null || echo missing)
  known=$(awk -v n="case-$name" '$1 == n { $1 = ""; sub(/^ /, ""); print; exit }' "$list" 2>/dev/null)
  if [ "$verdict" = pass ] && [ -z "$known" ]; then
    passed=$((passed + 1))
  elif [ "$verdict" = pass ]; then
    echo "case $name: UNEXPECTED PASS, remove case-$name from $list"
    failed=$((failed + 1))
  elif [ "$verdict" = fail ] && [ -n "$known" ]; then
    echo "case $name: KNOWN MISS: $known"
    missed=$((missed + 1))
  else
    [ "$verdict" = missing ] && echo "case $name: FAIL, no verdict"
    failed=$((failed + 1))
  fi
done

[ "$missed" -gt 0 ] && echo "$missed listed known misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
