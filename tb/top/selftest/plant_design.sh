#!/bin/sh
# Planted faults for the design-level checks of the top-level testbench

set -u
cd "$(dirname "$0")/../../.."

BUILD=${FF_BUILD:-build}
WORK="$BUILD/tb-plant"
rm -rf "$WORK"
mkdir -p "$WORK"
passed=0
failed=0

# Run one case and look for the message that the planted fault must cause
expect() {
  name=$1
  message=$2
  log=$3
  if grep -q "$message" "$log"; then
    echo "plant $name: caught ($(grep -m1 "$message" "$log" | cut -c1-120))"
    passed=$((passed + 1))
  else
    echo "plant $name: NOT caught, no '$message' in $log"
    failed=$((failed + 1))
  fi
}

# Limits and timing of the testbench tightened on the real design
FF_BUILD="$BUILD" FF_TB_ARGS="+late_first_access +quiet" sh tb/top/run.sh average > "$WORK/late_access.log" 2>&1
expect late_first_access "FAIL board reset: request taken" "$WORK/late_access.log"

FF_BUILD="$BUILD" FF_TB_ARGS="+fill_margin=60 +quiet" sh tb/top/run.sh average > "$WORK/fill_margin.log" 2>&1
expect fill_margin_60 "transmit cycles before the first word" "$WORK/fill_margin.log"

FF_BUILD="$BUILD" FF_TB_ARGS="+relock_max_us=5 +quiet" sh tb/top/run.sh clock_stop > "$WORK/relock.log" 2>&1
expect relock_5us "FAIL clock stop link 1: not locked" "$WORK/relock.log"

# A flipped bit in an input frame that the scenario calls good
mkdir -p "$WORK/tree"
cp -r models tests tb rtl "$WORK/tree/"
FF_BUILD="$BUILD" sh tb/top/run.sh average > /dev/null 2>&1
vectors="$WORK/build/tb-top/vectors/average"
mkdir -p "$vectors"
cp "$BUILD/tb-top/vectors/average/"* "$vectors/"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
lines[7 * 144 + 19] = "%06x" % (int(lines[7 * 144 + 19], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$BUILD/tb-top/vectors/average/link0.hex" "$vectors/link0.hex"
touch "$vectors/expect.txt"

# Two faults in a copy of the design: table writes ignore the units' reset, and the align lag is off
sed -i 's/if (!is_held_table || !configure || units_in_reset) begin/if (!is_held_table || !configure) begin/' \
  "$WORK/tree/rtl/top/reg_block.sv"
sed -i 's/localparam int TRAILER_LAG    = RX_TRAILER_LAG + 3;/localparam int TRAILER_LAG    = RX_TRAILER_LAG + 6;/' \
  "$WORK/tree/rtl/top/ff_top.sv"
if cmp -s rtl/top/reg_block.sv "$WORK/tree/rtl/top/reg_block.sv" || cmp -s rtl/top/ff_top.sv "$WORK/tree/rtl/top/ff_top.sv"; then
  echo "plant: a design fault did not apply, the source line has changed"
  failed=$((failed + 1))
fi
FF_BUILD="$WORK/build" FF_TB_ARGS="+quiet" sh "$WORK/tree/tb/top/run.sh" average > "$WORK/crc.log" 2>&1
expect input_crc "FAIL vectors: link 0 slot 7 CRC" "$WORK/crc.log"
expect align_lag "FAIL align: link 0 trailer position" "$WORK/crc.log"

FF_BUILD="$WORK/build" FF_TB_ARGS="+quiet" sh "$WORK/tree/tb/top/run.sh" proc_reset > "$WORK/reset.log" 2>&1
expect reset_access "FAIL reset access: write decided while the units were in reset was accepted" "$WORK/reset.log"

# An output register without reset, which only the four-state run shows
mkdir -p "$WORK/tree_x"
cp -r models tests tb rtl "$WORK/tree_x/"
sed -i "/^      phy_release <= 1'b0;\$/d" "$WORK/tree_x/rtl/top/host_mac.sv"
if cmp -s rtl/top/host_mac.sv "$WORK/tree_x/rtl/top/host_mac.sv"; then
  echo "plant: the reset fault did not apply, the source line has changed"
  failed=$((failed + 1))
fi
FF_BUILD="$WORK/build_x" FF_SIM=icarus FF_TB_ARGS="+quiet +stop_at_unknown" sh "$WORK/tree_x/tb/top/run.sh" average \
  > "$WORK/unknown_pin.log" 2>&1
expect unknown_pin "FAIL pins: phy_reset_n is unknown" "$WORK/unknown_pin.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
