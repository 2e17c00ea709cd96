#!/bin/bash
# The placement target check must fail on a database whose cells are all
# swapped to SLVT, and on an outline record with another starting utilization.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$repo/build/final/seymouria_dpd.odb}
outline=${2:-$repo/build/floorplan/outline.txt}
scratch=$(mktemp -d /tmp/targets_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

for input in "$database" "$outline"; do
  if [ ! -f "$input" ]; then
    echo "missing input $input"
    exit 1
  fi
done

cat > "$scratch/slvt.tcl" <<EOF
read_db $database
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]\$} \$name {_ASAP7_75t_SL} swapped] && [\$db findMaster \$swapped] ne "NULL"} {
    \$inst swapMaster [\$db findMaster \$swapped]
  }
}
write_db $scratch/slvt.odb
EOF
if ! openroad -no_init -exit "$scratch/slvt.tcl" > "$scratch/slvt.log" 2>&1; then
  echo "BAD CASE all_slvt: the edit failed"
  tail -5 "$scratch/slvt.log"
  exit 1
fi
sed 's/^start_util_pct .*/start_util_pct 60.0/' "$outline" > "$scratch/outline.txt"

check() {
  local name=$1 db=$2 record=$3 expected=$4
  if DB=$db OUTLINE=$record openroad -no_init -exit "$repo/scripts/targets.tcl" > "$scratch/$name.log" 2>&1; then
    echo "BAD CASE $name: the check passed"
    status=1
  elif grep -q "^FAIL $expected" "$scratch/$name.log"; then
    echo "BAD CASE $name: failed as expected"
    grep -m 1 "^FAIL" "$scratch/$name.log"
  else
    echo "BAD CASE $name: failed without the expected line '$expected'"
    tail -5 "$scratch/$name.log"
    status=1
  fi
}

check all_slvt "$scratch/slvt.odb" "$outline" "SLVT share"
check start_util "$database" "$scratch/outline.txt" "starting utilization"
exit $status
