#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PORTS = ["cfg_in_ready", "cfg_out_valid", "drv_valid", "drv_first", "drv_last",
         "scan_out", "cfg_out_data", "drv_data"]

# Icarus reports part selects in always_comb as unsupported but still
# compiles them, sensitive to the whole vector. That costs only speed, so this
# one message is accepted and every other "sorry" fails the check.
ACCEPTED_SORRY = re.compile(r"constant selects in always_\* processes are not (fully|currently) supported")


def fail(message):
    print(f"RESET XCHECK FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL in Icarus.")
    parser.add_argument("--design", type=Path, default=REPO / "design.json")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "reset_xcheck")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # TOOLS AND FILES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not args.design.is_file():
        fail(f"{args.design} not found")
    design = json.loads(args.design.read_text())
    root = args.design.resolve().parent
    sources = [REPO / "tests" / "reset_xcheck_tb.sv"]
    sources += [root / name for name in design["files"]]
    sources += sorted((REPO / "tb" / "models").glob("*.sv"))
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")

    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    print(version.splitlines()[0] if version else "iverilog gave no version")

    # COMPILE
    args.work.mkdir(parents=True, exist_ok=True)
    image = args.work / "reset_xcheck.vvp"
    compile_log = args.work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb"] + [str(path) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    compile_log.write_text(result.stdout + result.stderr)
    other_sorry = [line for line in (result.stdout + result.stderr).splitlines()
                   if "sorry:" in line and not ACCEPTED_SORRY.search(line)]
    if result.returncode != 0 or not image.is_file():
        print(result.stdout + result.stderr)
        fail(f"iverilog exit {result.returncode}")
    if other_sorry:
        print("\n".join(other_sorry))
        fail("unsupported construct")

    # SIMULATE
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        fail("vvp timed out")
    output = result.stdout + result.stderr
    (args.work / "run.log").write_text(output)
    print(output, end="")
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}")

    # VERDICT
    verdicts = {}
    for line in output.splitlines():
        match = re.match(r"^(PASS|FAIL) (\S+)\s", line)
        if match:
            verdicts[match.group(2)] = match.group(1)
    missing = [port for port in PORTS if port not in verdicts]
    if missing:
        fail(f"no verdict for {' '.join(missing)}")
    failed = [port for port in PORTS if verdicts[port] != "PASS"]
    if failed:
        fail(f"unknown after reset: {' '.join(failed)}")
    print("RESET XCHECK PASS")


if __name__ == "__main__":
    main()
