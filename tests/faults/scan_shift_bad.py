#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent


def instance_pattern(name):
    return re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)


def scan_input(text, name):
    match = instance_pattern(name).search(text)
    if match is None:
        sys.exit(f"{name} not found in the netlist")
    return match.group(2)


def set_scan_input(text, name, net):
    return instance_pattern(name).sub(lambda match: match.group(1) + net + match.group(3), text, count=1)


def chain_flops(chain_text, chain):
    return [line.split()[4] for line in chain_text.splitlines()
            if line.split()[:1] == [str(chain)]]


def main():
    parser = argparse.ArgumentParser(description="Bad inputs that the scan shift simulation must reject.")
    parser.add_argument("netlist", type=Path, nargs="?", default=REPO / "build" / "stitch" / "seymouria_dpd.v")
    parser.add_argument("chains", type=Path, nargs="?", default=REPO / "build" / "cts" / "scan_chains.txt")
    args = parser.parse_args()
    netlist = args.netlist.read_text()
    chain_text = args.chains.read_text()
    first = chain_flops(chain_text, 0)
    second = chain_flops(chain_text, 1)
    if len(first) < 6 or len(second) < 4:
        sys.exit("chains 0 and 1 are too short for these cases")

    # CASES
    cases = {}
    swapped = set_scan_input(netlist, first[2], scan_input(netlist, first[5]))
    cases["swapped_scan_inputs"] = (set_scan_input(swapped, first[5], scan_input(netlist, first[2])), chain_text)
    cases["cut_scan_input"] = (set_scan_input(netlist, second[len(second) // 2], "1'b0"), chain_text)
    misordered = chain_text.replace(f" {first[3]}\n", " @\n").replace(f" {first[4]}\n", f" {first[3]}\n")
    cases["misordered_record"] = (netlist, misordered.replace(" @\n", f" {first[4]}\n"))

    status = 0
    with tempfile.TemporaryDirectory(prefix="scan_shift_bad.") as scratch:
        for name, (bad_netlist, bad_chains) in cases.items():
            folder = Path(scratch) / name
            folder.mkdir()
            (folder / "netlist.v").write_text(bad_netlist)
            (folder / "scan_chains.txt").write_text(bad_chains)
            if bad_netlist == netlist and bad_chains == chain_text:
                print(f"BAD CASE {name}: the edit changed nothing")
                status = 1
                continue
            result = subprocess.run([sys.executable, str(REPO / "scripts" / "scan_shift.py"),
                                     str(folder / "netlist.v"), str(folder / "scan_chains.txt"),
                                     "--work", str(folder / "work")], capture_output=True, text=True)
            print("\n".join(line for line in result.stdout.splitlines() if "FAIL" in line))
            if result.returncode == 0:
                print(f"BAD CASE {name}: the check passed")
                status = 1
            else:
                print(f"BAD CASE {name}: failed as expected")
    sys.exit(status)


if __name__ == "__main__":
    main()
