#!/bin/sh
# Top-level unit tests: slot timer, register block, crossings, PLLs, resets, lights, pins
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FF_BUILD:-$root/build}/unit/top
mkdir -p "$work"
cd "$root"

passed=0
failed=0

# Build one testbench with Verilator
build_tb() {
  name=$1; shift
  echo "top: building $name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$name" --Mdir "$work/$name" -o sim "$@" > "$work/$name.build.log" 2>&1; then
    echo "top: FAIL $name does not build, see $work/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Run a built testbench under a log name, with plusargs, and count its results
run_sim() {
  name=$1; log=$2; shift 2
  echo "top: running $log"
  timeout 600 "$work/$name/sim" "$@" > "$work/$log.log" 2>&1
  rc=$?
  grep -E "^(PASS|FAIL)" "$work/$log.log"
  p=$(grep -c "^PASS" "$work/$log.log")
  f=$(grep -c "^FAIL" "$work/$log.log")
  if [ "$rc" -ne 0 ] || [ "$p" -eq 0 ] || ! grep -q " passed, " "$work/$log.log"; then
    echo "top: FAIL $log ended without its summary (exit $rc)"
    f=$((f + 1))
  fi
  passed=$((passed + p))
  failed=$((failed + f))
}

run_tb() {
  build_tb "$@" && run_sim "$1" "$1"
}

pkgs="rtl/pkg/ff_pkg.sv $(ls rtl/*/*_pkg.sv | grep -v rtl/pkg/ff_pkg.sv | tr '\n' ' ')"

run_tb tb_slot_timer rtl/pkg/ff_pkg.sv rtl/common/sync_level.sv rtl/top/slot_timer.sv \
  rtl/top/slot_copy.sv tb/unit/top/tb_slot_timer.sv
run_tb tb_reg_block rtl/pkg/ff_pkg.sv rtl/top/run_control.sv rtl/top/counter_bank.sv rtl/top/reg_block.sv \
  tb/unit/top/tb_reg_block.sv
run_tb tb_crossings rtl/common/*.sv tb/unit/top/tb_crossings.sv
run_tb tb_pll rtl/top/pll_dist.sv rtl/top/pll_osc.sv tb/sim/ecp5/ehxplll.v tb/unit/top/tb_pll.sv

# The top level with empty units made from the unit interface headers
if python3 tb/unit/top/make_stubs.py "$work/stubs"; then
  run_tb tb_top_resets -DFF_SIM_HOST $pkgs rtl/common/*.sv rtl/top/*.sv "$work"/stubs/*.sv \
    $(ls rtl/mac/*.sv | grep -v _pkg.sv) rtl/sram/*.sv tb/sim/ecp5/ehxplll.v tb/sim/ecp5/iddrx1f.v \
    rtl/rx/rx_deframe.sv tb/sim/ecp5/oddrx1f.v tb/sim/ecp5/iddrx2f.v tb/unit/top/tb_top_resets.sv
else
  echo "top: FAIL no unit stubs"
  failed=$((failed + 1))
fi

# Check the lights of the whole image with the distributed clock idle, flops starting at zero and at random
packages=$(grep -l '^package ' rtl/*/*.sv | grep -v '^rtl/pkg/ff_pkg.sv$' | sort)
modules=$(grep -L '^package ' rtl/*/*.sv | sort)
if build_tb tb_led -j 2 --x-initial unique -Wno-MULTIDRIVEN rtl/pkg/ff_pkg.sv $packages $modules \
     tb/sim/ecp5/*.v tb/unit/top/tb_led.sv; then
  run_sim tb_led tb_led_zero
  for seed in 1 2 3; do
    run_sim tb_led tb_led_random_$seed +random +verilator+rand+reset+2 +verilator+seed+$seed
  done
fi

# Planted pin faults
echo "top: running pin cases"
python3 tb/unit/top/pin_cases.py > "$work/pin_cases.log" 2>&1
rc=$?
grep -E "^pins: " "$work/pin_cases.log" | grep -v " passed, "
p=$(grep -c "rejected as expected\|failed as expected\|plan accepted" "$work/pin_cases.log")
f=$(grep -c "^pins: FAIL" "$work/pin_cases.log")
[ "$rc" -ne 0 ] && [ "$f" -eq 0 ] && f=1
passed=$((passed + p))
failed=$((failed + f))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
