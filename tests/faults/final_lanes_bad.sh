#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-$repo/build/final/seymouria_dpd.odb}
scratch=$(mktemp -d /tmp/final_lanes_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

if [ ! -f "$database" ]; then
  echo "no routed database at $database"
  exit 1
fi

# Each case inserts a chain of cells of one master between the lane gate of
# cap_lane1_data[4] and its net, in memory, and runs the lane walk of the
# final stage on the result. A count of zero inserts nothing.
walk() {
  local name=$1 master=$2 count=$3
  cat > "$scratch/$name.tcl" <<EOF
source $repo/flow/kit.tcl
source $repo/flow/lane_walk.tcl
read_db $database
foreach lib [kit_libs SS {LVT RVT SLVT}] {
  read_liberty \$lib
}
set block [ord::get_db_block]

# LANE GATE
set net [[\$block findBTerm {cap_lane1_data[4]}] getNet]
set gate NULL
while {\$gate eq "NULL"} {
  set next NULL
  foreach iterm [\$net getITerms] {
    if {![\$iterm isInputSignal]} continue
    if {[string match AND3* [[[\$iterm getInst] getMaster] getName]]} {
      set gate [\$iterm getInst]
    } else {
      set next [lane_output_net [\$iterm getInst]]
    }
  }
  if {\$next eq "NULL"} break
  set net \$next
}
if {\$gate eq "NULL"} {
  error "no lane gate behind cap_lane1_data\[4\]"
}

# INSERTED CHAIN
set driver [\$gate findITerm Y]
set net [\$driver getNet]
set master [[ord::get_db] findMaster $master]
set from \$net
if {$count > 0} {
  \$driver disconnect
  set from [odb::dbNet_create \$block lane_fault_net0]
  \$driver connect \$from
}
for {set index 1} {\$index <= $count} {incr index} {
  set inst [odb::dbInst_create \$block \$master lane_fault_cell\$index]
  [\$inst findITerm A] connect \$from
  set to [expr {\$index == $count ? \$net : [odb::dbNet_create \$block lane_fault_net\$index]}]
  [\$inst findITerm Y] connect \$to
  set from \$to
}

lassign [lane_walk \$block] ahead behind
puts "LANE WALK \$ahead \$behind"
EOF
  openroad -no_init -exit "$scratch/$name.tcl" > "$scratch/$name.log" 2>&1
}

# Prints the swap counts ahead of and behind the gates, or nothing.
counts() {
  sed -n 's/^LANE WALK \([0-9]*\) \([0-9]*\)$/\1 \2/p' "$1"
}

# CLEAN DATABASE
if ! walk clean INVx2_ASAP7_75t_R 0; then
  echo "BAD CASE clean: the walk failed on the unmodified database"
  grep -m 5 '^FAIL\|^Error' "$scratch/clean.log"
  exit 1
fi
read -r clean_ahead clean_behind <<< "$(counts "$scratch/clean.log")"
if [ -z "${clean_behind:-}" ]; then
  echo "BAD CASE clean: no swap count in the log"
  exit 1
fi
echo "BAD CASE clean: the walk passed, $clean_behind swaps behind the gates and $clean_ahead ahead"

# DELAY CELL
# An RVT hold delay cell behind the gate must be walked through and swapped.
if ! walk delay_cell HB4xp67_ASAP7_75t_R 1; then
  echo "BAD CASE delay_cell: the walk failed on a delay cell"
  grep -m 5 '^FAIL\|^Error' "$scratch/delay_cell.log"
  status=1
else
  read -r ahead behind <<< "$(counts "$scratch/delay_cell.log")"
  if [ "${behind:-}" != "$((clean_behind + 1))" ]; then
    echo "BAD CASE delay_cell: ${behind:-no} swaps behind the gates, not $((clean_behind + 1))"
    status=1
  else
    echo "BAD CASE delay_cell: passed as expected, $behind swaps behind the gates"
  fi
fi

# INVERTER PAIR
# Two inverters keep the logic but are not buffers, so the walk must stop.
expected='^FAIL lane walk: cap_lane1_data\[4\] ends at lane_fault_cell1/A (INVx2_ASAP7_75t_R)'
if walk inverter_pair INVx2_ASAP7_75t_R 2; then
  echo "BAD CASE inverter_pair: the walk passed"
  status=1
elif ! grep -q "$expected" "$scratch/inverter_pair.log"; then
  echo "BAD CASE inverter_pair: failed without the expected line '$expected'"
  grep -m 5 '^FAIL\|^Error' "$scratch/inverter_pair.log"
  status=1
else
  echo "BAD CASE inverter_pair: failed as expected"
  grep -m 1 "$expected" "$scratch/inverter_pair.log"
fi

exit $status
