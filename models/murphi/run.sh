#!/bin/sh
# Model checks of the host protocol
set -u
out=${1:-build/murphi}
mkdir -p "$out"
command -v rumur > /dev/null || { echo "murphi: rumur not installed (apt package rumur)"; exit 1; }
here=$(dirname "$0")
failed=0
passed=0

# Run one variant and compare the verdict with the expected one
check() {
  model=$1 variant=$2 expect=$3
  name="$model-v$variant"
  sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$here/$model.m" > "$out/$name.m"
  rumur --deadlock-detection off --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1 &&
    gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 || {
      echo "murphi: $name does not build"; failed=$((failed + 1)); return; }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  if [ $rc -eq 124 ]; then
    verdict=timeout
  elif grep -q "No error found" "$out/$name.log"; then
    verdict=pass
  elif grep -qE "failed|deadlock" "$out/$name.log"; then
    verdict=error
  else
    verdict=unknown
  fi
  states=$(grep -oE "[0-9]+ states" "$out/$name.log" | tail -1)
  what=$(grep -E "failed|violated|deadlock" "$out/$name.log" | head -1 | sed "s/^[[:space:]]*//")
  if [ "$verdict" = "$expect" ]; then
    passed=$((passed + 1)); echo "murphi: $name $verdict as expected ($states) $what"
  else
    failed=$((failed + 1)); echo "murphi: $name gave $verdict, expected $expect ($states) $what"
  fi
}

check host_messages 0 pass
check host_messages 1 error
check host_messages 2 error
check host_messages 3 error
check host_pipeline 0 pass
check host_pipeline 1 error
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
