#!/bin/sh
# Place and route of the whole image, one seed
set -u
json=$1
out=$2
seed=$3
mkdir -p "$out"

echo "pnr: seed $seed into $out, started $(date -u +%H:%M:%S)"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$json" --lpf constraints/ff_top.lpf \
  --placer static --seed "$seed" \
  --textcfg "$out/ff_top.config" --report "$out/report.json" \
  --placed-svg "$out/placed.svg" -l "$out/pnr.log" > "$out/pnr.stdout" 2>&1
rc=$?
echo "$rc $(( $(date +%s) - start ))" > "$out/pnr.rc"
echo "pnr: seed $seed finished with exit code $rc after $(( $(date +%s) - start )) s"

# Pack the bitstream only from a routed design
if [ "$rc" -eq 0 ]; then
  ecppack --compress "$out/ff_top.config" "$out/ff_top.bit" || rc=$?
fi
exit "$rc"
