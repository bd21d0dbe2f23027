#!/bin/sh
# Receiver unit tests
set -u
cd "$(dirname "$0")/../../.."
build=${FF_BUILD:-build}/unit/rx
rtl=${RX_RTL_DIR:-rtl/rx}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
log=$build/results.txt
: > "$log"

# Build the testbench with the gearing models
echo "rx: verilator build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
       --top-module tb_rx_link -Mdir "$build/obj" \
       rtl/pkg/ff_pkg.sv rtl/common/*.sv "$rtl"/*.sv \
       tb/sim/ecp5/eclksyncb.v tb/sim/ecp5/clkdivf.v tb/sim/ecp5/iddrx2f.v \
       tb/unit/rx/tb_rx_link.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL verilator build" | tee -a "$log"
fi

# Run each seed with its own frames, phase, skew and wander
for seed in $seeds; do
  [ -x "$build/obj/Vtb_rx_link" ] || break
  echo "rx: seed $seed"
  frames=$build/frames-$seed
  if ! python3 tb/unit/rx/gen_frames.py --out "$frames" --seed "$seed"; then
    echo "FAIL seed $seed: frame generator" | tee -a "$log"
    continue
  fi
  "$build/obj/Vtb_rx_link" +frames="$frames" +seed="$seed" +verilator+seed+"$seed" \
    > "$build/sim-$seed.log" 2>&1
  grep -v '^PASS\|^FAIL\|^- ' "$build/sim-$seed.log"
  grep '^PASS\|^FAIL' "$build/sim-$seed.log" | sed "s/^\(PASS\|FAIL\) /\1 seed $seed: /" | tee -a "$log"
  grep -q 'checks failed' "$build/sim-$seed.log" || echo "FAIL seed $seed: simulation did not finish" | tee -a "$log"
done

# Run the first seed four-state in Icarus
echo "rx: icarus four-state run"
frames=$build/frames-icarus
if python3 tb/unit/rx/gen_frames.py --out "$frames" --seed 1 > /dev/null 2>&1 \
   && iverilog -g2012 -o "$build/icarus" rtl/pkg/ff_pkg.sv rtl/common/*.sv "$rtl"/*.sv \
        tb/sim/ecp5/eclksyncb.v tb/sim/ecp5/clkdivf.v tb/sim/ecp5/iddrx2f.v \
        tb/unit/rx/tb_rx_link.sv > "$build/icarus-build.log" 2>&1 \
   && vvp -n "$build/icarus" +frames="$frames" +seed=1 > "$build/icarus.log" 2>&1 \
   && grep -q ' 0 checks failed' "$build/icarus.log"; then
  echo "PASS icarus four-state run" | tee -a "$log"
else
  grep '^FAIL' "$build/icarus.log" 2>/dev/null | head -5
  echo "FAIL icarus four-state run" | tee -a "$log"
fi

passed=$(grep -c '^PASS' "$log")
failed=$(grep -c '^FAIL' "$log")
[ "$passed" -gt 0 ] || failed=$((failed + 1))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
