#!/usr/bin/env python3
"""Burst sweep of the capture unit over burst clocks, sizes and phases."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORE_PERIOD_NS = 16.0 / 17.0
DRAIN_NS = 2.0 * CORE_PERIOD_NS
# BURST CLOCKS
PERIODS_NS = [1.6, 1.25, 1.0, 0.8, 2.0 / 3.0, 0.5]
RESULT = re.compile(
    r"^RESULT fast=(\S+) pairs=(\d+) after=(\d+) offset=(\S+) avg=(\d) excess=(\S+) "
    r"outcome=(absorbed|overflow|error) pops=(\d+) pushes=(\d+) max_seen=(\d+) done=(\S+) result=(\S+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Sizes from about 3 to about 5.5 pairs of excess at each burst clock
def sizes(period):
    per_pair = 1.0 - period / DRAIN_NS
    low = int(3.0 / per_pair)
    high = int(5.5 / per_pair) + 1
    return list(range(low, high + 1))


def run_one(image, period, pairs, offset, avg, after, delays, bad):
    command = ["vvp", "-n", str(image), f"+fast={period:.6f}", f"+pairs={pairs}",
               f"+after={after}", f"+offset={offset:.6f}", f"+avg={avg}"]
    if bad:
        command += ["+drop=800"]
    if delays is not None:
        command += [f"+write_ns={delays[0]:.4f}", f"+read_ns={delays[1]:.4f}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return ("timeout", command)
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESULT")]
    if result.returncode != 0 or len(lines) != 1:
        return ("crash", command)
    match = RESULT.match(lines[0])
    if not match:
        return ("unparsed", lines[0])
    return ("ok", match)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--steps", type=int, default=96, help="phases per core_clk period")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--avg", type=int, default=2)
    parser.add_argument("--after", type=int, default=1600)
    parser.add_argument("--write-ns", type=float, help="delay into each write pointer synchronizer")
    parser.add_argument("--read-ns", type=float, help="delay into each read pointer synchronizer")
    parser.add_argument("--bad", action="store_true", help="bad input: a valid gap in every run, which must fail")
    args = parser.parse_args()
    if (args.write_ns is None) != (args.read_ns is None):
        fail("give both --write-ns and --read-ns or neither")
    # The delayed flop model stands in for the project's at every synchronizer.
    delays = None if args.write_ns is None else (args.write_ns, args.read_ns)
    model = "tb/models/DFFHQNx1_ASAP7_75t_L.sv" if delays is None else "scripts/capture_burst_dff.sv"

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    print(version.splitlines()[0] if version else "iverilog gave no version")

    work = pathlib.Path(tempfile.mkdtemp(prefix="capture_burst_"))
    image = work / "capture_burst.vvp"
    sources = [ROOT / "scripts/capture_burst_tb.sv", ROOT / "rtl/dpd_capture.sv",
               ROOT / "rtl/dpd_capture_fifo.sv", ROOT / "rtl/dpd_sync.sv",
               ROOT / model]
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "capture_burst_tb"] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr)
        fail(f"iverilog exit {result.returncode}")

    jobs = []
    for period in PERIODS_NS:
        for pairs in sizes(period):
            for step in range(args.steps):
                offset = step * CORE_PERIOD_NS / args.steps
                jobs.append((period, pairs, offset))

    table = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, image, p, n, o, args.avg, args.after, delays, args.bad): (p, n, o) for p, n, o in jobs}
        for future in concurrent.futures.as_completed(futures):
            period, pairs, offset = futures[future]
            status, detail = future.result()
            if status != "ok":
                problems.append(f"{status}: {detail}")
                continue
            outcome = detail.group(7)
            entry = table.setdefault((period, pairs), {"absorbed": 0, "overflow": 0, "error": 0,
                                                       "max_seen": 0, "excess": float(detail.group(6))})
            entry[outcome] += 1
            entry["max_seen"] = max(entry["max_seen"], int(detail.group(10)))
            if outcome == "error":
                problems.append(f"error run: {detail.group(0)}")

    expected = {(p, n) for p, n, _ in jobs}
    if set(table) != expected:
        problems.append(f"table has {len(table)} of {len(expected)} sizes")
    for key, entry in table.items():
        if entry["absorbed"] + entry["overflow"] + entry["error"] != args.steps:
            problems.append(f"size {key} has {entry['absorbed'] + entry['overflow'] + entry['error']} runs of {args.steps}")

    safe = None
    unsafe = None
    rows = []
    for (period, pairs) in sorted(table, key=lambda k: (-k[0], k[1])):
        entry = table[(period, pairs)]
        rows.append((period, pairs, entry))
        if entry["overflow"] > 0:
            unsafe = entry["excess"] if unsafe is None else min(unsafe, entry["excess"])
    # The safe figure is the largest excess below every size that overflowed,
    # since a larger burst at a slower clock may still be absorbed.
    for period, pairs, entry in rows:
        if entry["overflow"] == 0 and entry["error"] == 0 and (unsafe is None or entry["excess"] < unsafe):
            safe = entry["excess"] if safe is None else max(safe, entry["excess"])

    lines = [
        "..",
        "   Generated by scripts/capture_burst.py; do not edit.",
        "",
        "Burst sweep of the capture unit",
        "===============================",
        "",
        f"One capture at AVG_LOG2 {args.avg} of dpd_capture with its four lane FIFOs (RTL, Icarus),",
        "core_clk at 1.0625 GHz, cap_clk at 500 MHz with one burst that begins at the",
        f"first rising edge after pair {args.after} was pushed. Each size was run at",
        f"{args.steps} start phases of cap_clk, evenly spread over one core_clk period.",
        "Excess: burst pairs less the pairs that the core side drains in the same",
        "time at one pair every two core cycles. Most taken: the most entries of",
        "lane 0 that its write side counted as taken, over all phases.",
        "Synchronizer inputs: " + ("as in the RTL, sampled at the first edge after a change."
                                   if delays is None else
                                   f"delayed by {delays[0] * 1000:.0f} ps into each write pointer synchronizer and "
                                   f"{delays[1] * 1000:.0f} ps into each read pointer synchronizer "
                                   "(scripts/capture_burst_dff.sv)."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - burst clock",
        "     - pairs",
        "     - excess",
        "     - absorbed",
        "     - overflow",
        "     - most taken",
    ]
    for period, pairs, entry in rows:
        lines += [
            f"   * - {1.0 / period:.3f} GHz",
            f"     - {pairs}",
            f"     - {entry['excess']:.2f}",
            f"     - {entry['absorbed']}",
            f"     - {entry['overflow']}",
            f"     - {entry['max_seen']}",
        ]
    lines += [""]
    summary = []
    if safe is not None:
        summary.append(f"SAFE largest excess absorbed at every phase, below every size that overflowed: {safe:.2f}")
    if unsafe is not None:
        summary.append(f"UNSAFE smallest excess that overflowed at some phase: {unsafe:.2f}")
    lines += [s + "\n" for s in summary]
    pathlib.Path(args.out).write_text("\n".join(lines))
    for line in summary:
        print(line)
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems or safe is None or unsafe is None:
        fail(f"{len(problems)} problems; safe {safe}, unsafe {unsafe}")
    shutil.rmtree(work)
    print(f"PASS {len(jobs)} runs, table in {args.out}")


if __name__ == "__main__":
    main()
