#!/usr/bin/env python3
"""Output transitions of the flat block from the views stage's arrival file."""
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: port_slew.py VIEWS/model_work/flat_CORNER.txt")
        return 1
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"FAIL {path} is missing")
        return 1
    worst = {"scan_out": (0.0, ""), "functional": (0.0, "")}
    count = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "slew":
            continue
        if len(fields) != 5:
            print(f"FAIL unparsed line: {line}")
            return 1
        _, port, edge, _, value = fields
        port = port.strip("{}")
        group = "scan_out" if port.startswith("scan_out") else "functional"
        count += 1
        if float(value) > worst[group][0]:
            worst[group] = (float(value), f"{port} {edge}")
    if count == 0 or not worst["scan_out"][1] or not worst["functional"][1]:
        print(f"FAIL {path} holds no output slews of both groups")
        return 1
    for group, (value, where) in worst.items():
        print(f"PORT SLEW {group} worst {value:.1f} ps at {where}")
    if worst["scan_out"][0] > worst["functional"][0]:
        print("FAIL scan_out transition over the worst functional output")
        return 1
    print("PORT SLEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
