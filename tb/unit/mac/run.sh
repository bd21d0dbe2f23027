#!/bin/sh
# Host MAC unit tests
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-${FF_BUILD:-$root/build}/unit/mac}
mkdir -p "$build"
passed=0
failed=0

fail() {
  echo "$1: FAIL"
  failed=$((failed + 1))
}

sources="$rtl/pkg/ff_pkg.sv $rtl/mac/mac_pkg.sv $rtl/common/sync_level.sv
  $rtl/common/reset_sync.sv $rtl/common/pulse_cross.sv $rtl/common/count_cross.sv
  $rtl/common/async_fifo.sv $rtl/mac/mac_ram.sv $rtl/mac/mac_rgmii_rx.sv
  $rtl/mac/mac_rx_parse.sv $rtl/mac/mac_bus_bridge.sv $rtl/mac/mac_engine.sv
  $rtl/mac/mac_tx_frame.sv $rtl/mac/mac_rgmii_tx.sv $rtl/top/host_mac.sv
  $root/tb/sim/ecp5/iddrx1f.v $root/tb/sim/ecp5/oddrx1f.v $here/tb_host_mac.sv"

# Build with Verilator, or with Icarus for a four-state run (MAC_SIM=icarus)
mkdir -p "$build/obj"
rm -f "$build/obj/sim"
if [ "${MAC_SIM:-verilator}" = icarus ]; then
  echo "build: host_mac testbench with Icarus"
  if iverilog -g2012 -s tb_host_mac -o "$build/obj/sim.vvp" $sources > "$build/build.log" 2>&1; then
    printf '#!/bin/sh\nexec vvp "%s" "$@"\n' "$build/obj/sim.vvp" > "$build/obj/sim"
    chmod +x "$build/obj/sim"
  fi
else
  echo "build: host_mac testbench with Verilator"
  verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_host_mac -Mdir "$build/obj" -o sim $sources \
    > "$build/build.log" 2>&1 || rm -f "$build/obj/sim"
fi

cases=$(python3 "$here/host_cases.py" list) || cases=""
[ -n "$cases" ] || fail "case list"

for case in $cases; do
  dir="$build/$case"
  if [ ! -x "$build/obj/sim" ]; then
    fail "$case (no simulator, see $build/build.log)"
    continue
  fi
  rm -rf "$dir"
  if ! python3 "$here/host_cases.py" gen --case "$case" --seed 11 --out "$dir"; then
    fail "$case (stimulus)"
    continue
  fi
  timeout 600 "$build/obj/sim" +dir="$dir" > "$dir/sim.log" 2>&1
  if python3 "$here/host_cases.py" check --out "$dir" > "$dir/check.log" 2>&1 \
     && grep -q "^PASS" "$dir/check.log"; then
    echo "$case: $(grep '^PASS' "$dir/check.log")"
    passed=$((passed + 1))
  else
    fail "$case"
    head -8 "$dir/check.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
