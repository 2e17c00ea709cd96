#!/bin/bash
# The timing model check must fail on a model with one arc shifted, on a
# model with one arc removed, and on an early model with one clock-to-output
# arc shifted.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$repo/build/views}
database=${2:-$repo/build/final/seymouria_dpd.odb}
scratch=$(mktemp -d /tmp/timing_model_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

for input in "$views/seymouria_dpd_ss.lib" "$views/seymouria_dpd_ss_early.lib" "$views/seymouria_dpd.spef" "$database"; do
  if [ ! -f "$input" ]; then
    echo "missing input $input"
    exit 1
  fi
done

# Each case edits one SS library (the late one unless named) of a copy of
# the views folder, whose other views are links. Only SS is timed, to keep
# the cases short.
run_case() {
  local name=$1 expected=$2 edit=$3 library=${4:-seymouria_dpd_ss.lib}
  local copy=$scratch/$name
  mkdir -p "$copy"
  for view in seymouria_dpd.v seymouria_dpd.spef seymouria_dpd.func_model.sdc seymouria_dpd_ss.lib seymouria_dpd_ss_early.lib; do
    if [ "$view" != "$library" ]; then
      ln -s "$(readlink -f "$views/$view")" "$copy/$view"
    fi
  done
  if ! python3 - "$views/$library" "$copy/$library" > "$copy/edit.log" 2>&1 <<PYTHON
import re, sys
text = open(sys.argv[1]).read()
edited = $edit
if edited == text:
    sys.exit("the edit changed nothing")
open(sys.argv[2], "w").write(edited)
PYTHON
  then
    echo "BAD CASE $name: the edit failed"
    cat "$copy/edit.log"
    status=1
    return
  fi
  if VIEWS=$copy DB=$database CORNERS=ss openroad -no_init -exit "$repo/scripts/check_timing_model.tcl" > "$copy/check.log" 2>&1; then
    echo "BAD CASE $name: the check passed"
    status=1
  elif grep "^FAIL" "$copy/check.log" | grep -q -- "$expected"; then
    echo "BAD CASE $name: failed as expected"
    grep "^FAIL" "$copy/check.log" | grep -m 1 -- "$expected" | cut -c1-300
  else
    echo "BAD CASE $name: failed without the expected item '$expected'"
    grep "^FAIL" "$copy/check.log" | head -3 | cut -c1-300
    status=1
  fi
}

# CASES
# A hold table of one lane bit 20 ps higher on the falling edge, in the late
# library (which the pair does not time for hold) and in the early one
run_case hold_shifted "pin cap_lane1_data\[3\], hold_falling" \
  're.sub(r"(pin\(\"cap_lane1_data\[3\]\"\)(?:(?!pin\().)*?timing_type : hold_falling;\s*rise_constraint\(scalar\) \{\s*values\(\")([-0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 20:.5f}", text, count=1, flags=re.S)'
run_case hold_shifted_early "cap_lane1_data\[3\] rise cap_clkv" \
  're.sub(r"(pin\(\"cap_lane1_data\[3\]\"\)(?:(?!pin\().)*?timing_type : hold_falling;\s*rise_constraint\(scalar\) \{\s*values\(\")([-0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 20:.5f}", text, count=1, flags=re.S)' \
  seymouria_dpd_ss_early.lib
# The setup arc of one lane valid on the falling edge removed
run_case setup_removed "cap_lane2_valid rise setup cap_clkv (model)" \
  're.sub(r"(pin\(\"cap_lane2_valid\"\)(?:(?!pin\().)*?)timing\(\) \{\s*related_pin : \"cap_clk\";\s*timing_type : setup_falling;.*?\n      \}\n", r"\1", text, count=1, flags=re.S)'
# The early fall arc of drv_first 30 ps later
run_case early_shifted "drv_first fall core_clk^" \
  're.sub(r"(pin\(\"drv_first\"\)(?:(?!pin\().)*?timing_type : rising_edge;(?:(?!pin\().)*?cell_fall\(\w+\) \{\s*index_1\(\"[^\"]*\"\);\s*values\(\")([^\"]+)", lambda m: m.group(1) + ",".join(f"{float(v) + 30:.5f}" for v in m.group(2).split(",")), text, count=1, flags=re.S)' \
  seymouria_dpd_ss_early.lib

exit $status
