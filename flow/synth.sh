#!/bin/sh
# Synthesis for the LFE5U-85F
set -eu
top=$1
out=$2
shift 2
mkdir -p "$out"

echo "synth: $top from $# files into $out"
yosys -q -l "$out/synth.log" \
  -p "read_verilog -lib +/lattice/cells_bb_ecp5.v" \
  -p "read_slang -D SYNTHESIS --top $top $*" \
  -p "synth_ecp5 -top $top -json $out/$top.json" \
  -p "tee -q -o $out/stat.txt stat"
grep -A40 "Number of cells" "$out/stat.txt" | head -40
