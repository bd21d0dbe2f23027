#!/bin/sh
# Bus-functional model self-tests

set -u
cd "$(dirname "$0")/../../.."

BUILD=${FF_BUILD:-build}
WORK="$BUILD/tb-selftest"
mkdir -p "$WORK"
passed=0
failed=0

# Record one test result, WANT is pass or fail
check() {
  name=$1
  want=$2
  log=$3
  if grep -q "^1 passed, 0 failed\$" "$log" || grep -q "^RESULT .* pass\$" "$log"; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "selftest $name: $got as planned"
    passed=$((passed + 1))
  else
    grep FAIL "$log" | head -10
    echo "selftest $name: FAIL, got $got, planned $want"
    failed=$((failed + 1))
  fi
}

# Build one self-test bench
build() {
  top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb/top --top-module "$top" \
    -Mdir "$WORK/$top.obj" -o "$top" "$@" > "$WORK/$top.build.log" 2>&1 || {
      echo "selftest: $top does not build, log in $WORK/$top.build.log"
      failed=$((failed + 1))
      return 1
    }
}

echo "selftest: input link loopback"
if build link_loop_tb tb/top/tb_pkg.sv tb/top/link_tx.sv tb/top/selftest/link_loop_tb.sv; then
  "$WORK/link_loop_tb.obj/link_loop_tb" +build="$WORK" > "$WORK/link.log" 2>&1
  check link_loopback pass "$WORK/link.log"
  "$WORK/link_loop_tb.obj/link_loop_tb" +build="$WORK" +plant_word > "$WORK/link_word.log" 2>&1
  check link_planted_word fail "$WORK/link_word.log"
  "$WORK/link_loop_tb.obj/link_loop_tb" +build="$WORK" +plant_nostop > "$WORK/link_nostop.log" 2>&1
  check link_planted_no_stop fail "$WORK/link_nostop.log"
fi

echo "selftest: output checker loopback with planted frames"
if build out_loop_tb tb/top/tb_pkg.sv tb/top/out_rx.sv tb/top/out_checker.sv tb/top/selftest/out_loop_tb.sv; then
  "$WORK/out_loop_tb.obj/out_loop_tb" +build="$WORK" > "$WORK/out.log" 2>&1
  check out_loopback pass "$WORK/out.log"
fi

echo "selftest: testbench on the stand-in top level"
FF_BUILD="$BUILD" FF_TB_DUT=mock sh tb/top/run.sh mock > "$WORK/mock.log" 2>&1
check mock_top pass "$WORK/mock.log"
FF_BUILD="$BUILD" FF_TB_DUT=mock FF_TB_ARGS=+mock_bad_slot=7 sh tb/top/run.sh mock > "$WORK/mock_bad.log" 2>&1
check mock_top_planted_word fail "$WORK/mock_bad.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
