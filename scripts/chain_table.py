#!/usr/bin/env python3
"""RST table of the scan chains for the integration notes."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: chain_table.py CHAIN_FILE RUN", file=sys.stderr)
        return 1
    path, run = Path(sys.argv[1]), sys.argv[2]
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains[int(fields[1])] = {"length": int(fields[4]), "parity": fields[5], "flops": []}
        elif len(fields) == 5:
            chains[int(fields[0])]["flops"].append((int(fields[1]), re.sub(r"\$_.*$", "", fields[4])))
        elif fields:
            print(f"unparsed line: {line}", file=sys.stderr)
            return 1
    print(f".. list-table:: Scan chains, {run}")
    print("   :header-rows: 1")
    print()
    for title in ("chain", "flops", "scan_out inverted", "head flop (after scan_in)", "tail flop (before scan_out)"):
        print(f"   {'*' if title == 'chain' else ' '} - {title}")
    for index in sorted(chains):
        chain = chains[index]
        flops = [name for _, name in sorted(chain["flops"])]
        if len(flops) != chain["length"]:
            print(f"chain {index} lists {len(flops)} flops, not {chain['length']}", file=sys.stderr)
            return 1
        print(f"   * - {index}")
        print(f"     - {chain['length']}")
        print(f"     - {'yes' if chain['parity'] == '1' else 'no'}")
        print(f"     - ``{flops[0]}``")
        print(f"     - ``{flops[-1]}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
