#!/bin/sh
# Out-of-context timing of one unit
set -u
top=$1
freq=$2
out=$3
seeds=$4
shift 4
mkdir -p "$out"

sh flow/synth.sh "$top" "$out" "$@" || exit 1
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/$top.json" --placer static --seed "$seed" --freq "$freq" \
    --report "$out/report-$seed.json" -l "$out/pnr-$seed.log" > /dev/null 2>&1 &
done
wait
python3 flow/report.py --ooc "$out"/report-*.json
