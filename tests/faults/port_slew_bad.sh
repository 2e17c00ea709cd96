#!/bin/bash
# The port slew check must fail when one scan_out pin has more transition
# than the worst functional output, and on a file without slew lines.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
arrivals=${1:-$repo/build/views/model_work/flat_ss.txt}
scratch=$(mktemp -d /tmp/port_slew_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

if [ ! -f "$arrivals" ]; then
  echo "missing input $arrivals"
  exit 1
fi

awk '$1 == "slew" && $2 ~ /scan_out/ && !done { $5 = "999.0000"; done = 1 } { print }' "$arrivals" > "$scratch/slow_scan_out.txt"
grep -v '^slew' "$arrivals" > "$scratch/no_slews.txt"

for name in slow_scan_out no_slews; do
  if python3 "$repo/scripts/port_slew.py" "$scratch/$name.txt" > "$scratch/$name.log" 2>&1; then
    echo "BAD CASE $name: the check passed (expected a failure)"
    status=1
  elif grep -q '^FAIL' "$scratch/$name.log"; then
    echo "BAD CASE $name: failed as expected ($(grep -m1 '^FAIL' "$scratch/$name.log"))"
  else
    echo "BAD CASE $name: failed without a FAIL line"
    status=1
  fi
done
exit $status
