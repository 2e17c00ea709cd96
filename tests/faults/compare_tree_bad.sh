#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$repo/build/cts/seymouria_dpd.odb}
scratch=$(mktemp -d /tmp/compare_tree_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

if [ ! -f "$database" ]; then
  echo "no clock tree database at $database"
  exit 1
fi

# The comparison of a database with itself must pass, or the cases below
# prove nothing.
if DB_A=$database DB_B=$database openroad -no_init -exit "$repo/scripts/compare_tree.tcl" > "$scratch/same.log" 2>&1; then
  echo "SAME DATABASE: passed as expected"
else
  echo "SAME DATABASE: the check failed"
  grep -m 3 '^COMPARE TREE' "$scratch/same.log"
  status=1
fi

# Each case edits a copy of the database with odb commands. The comparison
# with the original must then fail.
run_case() {
  local name=$1 edit=$2
  local copy=$scratch/$name.odb
  cat > "$scratch/$name.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
proc first_clock_buffer {block} {
  foreach inst [\$block getInsts] {
    if {[string match clkbuf_* [\$inst getName]]} {
      return \$inst
    }
  }
  error "no clock buffer"
}
$edit
write_db $copy
EOF
  if ! openroad -no_init -exit "$scratch/$name.tcl" > "$scratch/$name.log" 2>&1 || [ ! -f "$copy" ]; then
    echo "BAD CASE $name: the edit failed"
    tail -5 "$scratch/$name.log"
    status=1
    return
  fi
  if DB_A=$database DB_B=$copy openroad -no_init -exit "$repo/scripts/compare_tree.tcl" > "$scratch/$name.report" 2>&1; then
    echo "BAD CASE $name: the check passed"
    status=1
  else
    echo "BAD CASE $name: failed as expected"
    grep -m 3 '^DIFF\|^COMPARE TREE' "$scratch/$name.report"
  fi
}

# CASES
run_case clock_buffer_resized '
set buffer [first_clock_buffer $block]
$buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]'
run_case clock_buffer_moved '
set buffer [first_clock_buffer $block]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 540}] $y'
run_case register_on_other_leaf '
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $iterm
      break
    }
  }
  if {[llength $leaves] == 2} break
}
set moved [lindex $leaves 0]
set other_net [[lindex $leaves 1] getNet]
$moved disconnect
$moved connect $other_net'

if DB_A=$database DB_B=$scratch/missing.odb openroad -no_init -exit "$repo/scripts/compare_tree.tcl" > "$scratch/missing.report" 2>&1; then
  echo "BAD CASE missing_database: the check passed"
  status=1
else
  echo "BAD CASE missing_database: failed as expected"
  grep -m 1 '^COMPARE TREE' "$scratch/missing.report"
fi

exit $status
