#!/bin/sh
# SRAM controller unit tests
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
build=${SRAM_BUILD:-${FF_BUILD:-$root/build}/unit/sram}
rtl=${SRAM_RTL:-rtl/sram}
mkdir -p "$build"
log=$build/results.txt
: > "$log"

sources="rtl/pkg/ff_pkg.sv rtl/common/*.sv $rtl/*.sv tb/sim/ecp5/oddrx1f.v \
  tb/unit/sram/board_delay.sv tb/unit/sram/sram_model.sv tb/unit/sram/tb_sram_ctrl.sv"

# Keep one verdict per case line and fail a run that ends without its summary
collect() {
  name=$1
  sim_log=$2
  rc=$3
  grep -E '^- [a-z0-9_]+: ' "$sim_log" | head -40
  grep '^PASS\|^FAIL' "$sim_log" | sed "s/^\(PASS\|FAIL\) /\1 $name: /" | tee -a "$log"
  if [ "$rc" -ne 0 ] || ! grep -q '^sram: [0-9]* passed, [0-9]* failed' "$sim_log"; then
    echo "FAIL $name: simulation ended without its summary (exit $rc)" | tee -a "$log"
  fi
}

sims=${SRAM_SIMS:-verilator icarus}

# Build and run in Verilator
if echo "$sims" | grep -q verilator; then
  echo "sram: verilator build from $rtl"
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 \
       --top-module tb_sram_ctrl -Mdir "$build/obj" $sources > "$build/build.log" 2>&1; then
    echo "sram: verilator run ${SRAM_ARGS:-}"
    timeout "${SRAM_TIMEOUT:-3600}" "$build/obj/Vtb_sram_ctrl" ${SRAM_ARGS:-} > "$build/sim.log" 2>&1
    collect verilator "$build/sim.log" $?
  else
    grep -i 'error' "$build/build.log" | head -20
    echo "FAIL verilator build" | tee -a "$log"
  fi
fi

# Run the short set four-state in Icarus
if echo "$sims" | grep -q icarus; then
  echo "sram: icarus build"
  if iverilog -g2012 -o "$build/icarus" $sources > "$build/icarus-build.log" 2>&1; then
    echo "sram: icarus run (short set)"
    timeout "${SRAM_TIMEOUT:-3600}" vvp -n "$build/icarus" +short +ppm_events=4 \
      > "$build/icarus.log" 2>&1
    collect icarus "$build/icarus.log" $?
  else
    grep -i 'error' "$build/icarus-build.log" | head -20
    echo "FAIL icarus build" | tee -a "$log"
  fi
fi

passed=$(grep -c '^PASS' "$log")
failed=$(grep -c '^FAIL' "$log")
[ "$passed" -gt 0 ] || failed=$((failed + 1))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
