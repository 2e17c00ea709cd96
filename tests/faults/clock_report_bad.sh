#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$repo/build/cts/seymouria_dpd.odb}
scratch=$(mktemp -d /tmp/clock_report_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

if [ ! -f "$database" ]; then
  echo "no clock tree database at $database"
  exit 1
fi

# Each case edits a copy of the database with one odb command. The clock
# report must then fail at the slow corner.
run_case() {
  local name=$1 edit=$2
  local copy=$scratch/$name.odb
  cat > "$scratch/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
$edit
write_db $copy
EOF
  if ! openroad -no_init -exit "$scratch/$name.tcl" > "$scratch/$name.log" 2>&1 || [ ! -f "$copy" ]; then
    echo "BAD CASE $name: the edit failed"
    tail -5 "$scratch/$name.log"
    status=1
    return
  fi
  if DB=$copy CORNER=ss openroad -no_init -exit "$repo/scripts/clock_report.tcl" > "$scratch/$name.report" 2>&1; then
    echo "BAD CASE $name: the check passed"
    status=1
  else
    echo "BAD CASE $name: failed as expected"
    grep -m 3 '^FAIL\|^ERROR' "$scratch/$name.report"
  fi
}

# CASES
run_case macro_pin_open '[[$block findInst u_twiddle_ram.macro] findITerm clk] disconnect'
run_case clock_buffer_removed '
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set removed $inst
  }
}
odb::dbInst_destroy $removed'

exit $status
