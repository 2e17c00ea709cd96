#!/bin/bash
# The closing func timing of the ECO stage must fail on a database whose
# worst setup path at SS is slowed: every cell on it is swapped to its RVT
# twin (same footprint and pins, so the parasitics still fit).
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$repo/build/final/seymouria_dpd.odb}
spef=${2:-$repo/build/views/seymouria_dpd.spef}
sdc=$repo/constraints/func.sdc
scratch=$(mktemp -d /tmp/eco_check_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

for input in "$database" "$spef"; do
  if [ ! -f "$input" ]; then
    echo "missing input $input"
    exit 1
  fi
done

cat > "$scratch/slow.tcl" <<EOF
source $repo/flow/kit.tcl
read_db $database
foreach lib [concat [kit_libs SS {LVT RVT SLVT}] \$macro_libs] {
  read_liberty \$lib
}
source \$platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set db [ord::get_db]
set swapped 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  foreach pin [[\$path_end path] pins] {
    set iterm [sta::sta_to_db_pin \$pin]
    if {\$iterm eq "NULL" || \$iterm eq "" || ![\$iterm isOutputSignal]} continue
    set inst [\$iterm getInst]
    set name [[\$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|SL)\$} \$name {_ASAP7_75t_R} twin] && [\$db findMaster \$twin] ne "NULL"} {
      \$inst swapMaster [\$db findMaster \$twin]
      incr swapped
    }
  }
}
puts "SWAPPED \$swapped"
if {\$swapped == 0} {
  exit 1
}
write_db $scratch/slow.odb
EOF
if ! openroad -no_init -exit "$scratch/slow.tcl" > "$scratch/slow.log" 2>&1; then
  echo "BAD CASE slow_path: the edit failed"
  grep -E '^(SWAPPED|Error)' "$scratch/slow.log"
  exit 1
fi
grep '^SWAPPED' "$scratch/slow.log"

if DB=$scratch/slow.odb SPEF=$spef SDC=$sdc openroad -no_init -exit "$repo/flow/eco_check.tcl" > "$scratch/check.log" 2>&1; then
  echo "BAD CASE slow_path: the ECO check passed (expected a failure)"
  cat "$scratch/check.log"
  exit 1
fi
if ! grep -q '^FAIL ss func setup' "$scratch/check.log"; then
  echo "BAD CASE slow_path: the ECO check failed without the setup line"
  cat "$scratch/check.log"
  exit 1
fi
grep -E '^(ECO CHECK|FAIL)' "$scratch/check.log"
echo "BAD CASE slow_path: failed as expected"
