#!/bin/bash
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d /tmp/reset_xcheck_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
status=0

# Each case drops the first clear of a register behind a valid port, which is its reset,
# from a copy of the RTL. The check must then fail.
run_case() {
  local name=$1 file=$2 expression=$3
  local copy=$scratch/$name
  mkdir -p "$copy"
  cp -r "$repo/rtl" "$repo/design.json" "$copy/"
  sed -i "$expression" "$copy/$file"
  if cmp -s "$repo/$file" "$copy/$file"; then
    echo "BAD CASE $name: the mutation changed nothing"
    status=1
    return
  fi
  if python3 "$repo/scripts/reset_xcheck.py" --design "$copy/design.json" --work "$copy/work"; then
    echo "BAD CASE $name: the check passed"
    status=1
  else
    echo "BAD CASE $name: failed as expected"
  fi
}

# CASES
run_case cfg_out_valid rtl/dpd_packet.sv "0,/^ *out_valid_register *<= *1'b0;/{/^ *out_valid_register *<= *1'b0;/d}"
run_case drv_valid rtl/dpd_drive.sv "0,/^ *entry_valid\\[i\\] *<= *1'b0;/{/^ *entry_valid\\[i\\] *<= *1'b0;/d}"

exit $status
