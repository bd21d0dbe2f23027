#!/bin/sh
# Planted faults that the scan unit tests must catch
#   tb/unit/scan/plant.sh
# Each fault is applied to a copy of rtl/scan (or of SCAN_RTL), and the unit tests must fail on it.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${SCAN_RTL:-$root/rtl/scan}
build=${FF_BUILD:-$root/build}/unit/scan-plant
mkdir -p "$build"
caught=0
missed=0

plant() {
  name=$1
  file=$2
  expression=$3
  copy="$build/$name/rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    echo "scan plant: $name did not change $file, the fault is not planted"
    missed=$((missed + 1))
    return
  fi
  FF_BUILD="$build/$name" SCAN_RTL="$copy" sh "$root/tb/unit/scan/run.sh" > "$build/$name.log" 2>&1
  summary=$(tail -1 "$build/$name.log")
  if grep -q "build failed\|vector generation failed" "$build/$name.log"; then
    echo "scan plant: $name did not build, see $build/$name.log"
    missed=$((missed + 1))
    return
  fi
  case "$summary" in
    *" passed, 0 failed") ;;
    *" passed, "*" failed")
      echo "scan plant: $name caught ($summary)"
      caught=$((caught + 1))
      return ;;
  esac
  echo "scan plant: $name MISSED ($summary), see $build/$name.log"
  missed=$((missed + 1))
}

echo "scan plant: faults applied to copies under $build"
# later stub wins a tie in |s_rphi|
plant tie scan_datapath.sv "s/|| diff\[30\];/|| diff[30] || diff == 31'd0;/"
# later seed wins a tie in class
plant class scan_datapath.sv "s/seed_cls > result_cls/seed_cls >= result_cls/"
# window table read without the module type
plant mtype scan_datapath.sv "s/{mtype_1, op1.seed_type/{1'b0, op1.seed_type/"
# first seed's test count taken before the last inner stub is counted
plant counts scan_engine.sv "s/counts_ready <= stub_load \&\& stub_last;/counts_ready <= read_load \&\& read_last;/"
# the first seed of type 12 gets the test count of type 01
plant tests scan_engine.sv "s/return number < 6'(ab) ?/return number <= 6'(ab) ?/"
# the first passing seed of a part is run twice
plant mask scan_engine.sv "s/else if (walk_drop_first || seed_switch)/else if (seed_switch)/"
# every outer stub read one cycle early, in the cycle of the test before it
plant early_read scan_engine.sv "s/bank_index  <= outer_start;/bank_index  <= outer_start - 7'd1;/"
# a kept stub named by the index of the test after it
plant index scan_datapath.sv "s/best_index\[layer\] <= stub3_4;/best_index[layer] <= stub3_3;/"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
