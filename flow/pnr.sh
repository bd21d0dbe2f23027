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
  --placed-svg "$out/placed.svg" --sdf "$out/ff_top.sdf" \
  -l "$out/pnr.log" > "$out/pnr.stdout" 2>&1
rc=$?
echo "$rc $(( $(date +%s) - start ))" > "$out/pnr.rc"
echo "pnr: seed $seed finished with exit code $rc after $(( $(date +%s) - start )) s"

# Render the placement for the run record
if [ -s "$out/placed.svg" ]; then
  rsvg-convert -w 900 -b white "$out/placed.svg" -o "$out/placed.png" || echo "pnr: no placement picture"
fi

# Check hold and the clock-domain crossings of the routed design
if [ -s "$out/ff_top.sdf" ] && [ -s "$out/report.json" ]; then
  python3 flow/hold_check.py "$out/ff_top.sdf" --compare "$out/report.json" --out "$out/hold.txt" || rc=1
  python3 flow/crossings.py "$out/report.json" --out "$out/crossings.txt" || rc=1
else
  echo "pnr: no routed design, hold and crossings not checked"
  rc=1
fi

# Pack the bitstream only from a routed design
if [ "$rc" -eq 0 ]; then
  ecppack --compress "$out/ff_top.config" "$out/ff_top.bit" || rc=$?
fi
exit "$rc"
