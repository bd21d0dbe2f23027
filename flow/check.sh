#!/bin/sh
# Run one check and hold its verdict against the known-failure list
set -u
name=$1
shift
[ "${1:-}" = "--" ] && shift
list=tests/cases/known_failures.txt
[ -f "$list" ] || { echo "check: $list missing"; exit 1; }

echo "check $name: $*"
"$@"
rc=$?
reason=$(awk -v n="$name" '$1 == n { $1 = ""; sub(/^ /, ""); print; exit }' "$list")

# A listed miss may name the exit code it must fail with, as exit=N before the reason
want=$(echo "$reason" | sed -n 's/^exit=\([0-9]*\) .*/\1/p')
if [ -n "$want" ] && [ "$rc" -ne 0 ] && [ "$rc" -ne "$want" ]; then
  echo "check $name: FAIL (exit $rc, the listed miss expects exit $want)"
  exit "$rc"
fi

if [ "$rc" -eq 0 ] && [ -n "$reason" ]; then
  echo "check $name: UNEXPECTED PASS, remove it from $list"
  exit 1
elif [ "$rc" -ne 0 ] && [ -n "$reason" ]; then
  echo "check $name: KNOWN MISS (exit $rc): $reason"
  exit 0
elif [ "$rc" -ne 0 ]; then
  echo "check $name: FAIL (exit $rc)"
  exit "$rc"
fi
echo "check $name: pass"
