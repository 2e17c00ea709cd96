#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
EXTRA_CYCLES = 32
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]
INPUT_VALUES = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "cap_rst_n": 1}


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


# CHAIN FILE
def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+) ([01])", line)
        flop = re.fullmatch(r"(\d+) (\d+) (rise|fall) (QN|Q) (\S+)", line)
        if header:
            if int(header.group(1)) != len(chains):
                fail(f"{path}:{number}: chain {header.group(1)} out of order")
            chains.append({"index": len(chains), "in": header.group(2), "out": header.group(3),
                           "length": int(header.group(4)), "parity": int(header.group(5)), "flops": []})
        elif flop:
            if not chains or int(flop.group(1)) != chains[-1]["index"]:
                fail(f"{path}:{number}: flop outside its chain")
            if int(flop.group(2)) != len(chains[-1]["flops"]):
                fail(f"{path}:{number}: position out of order")
            chains[-1]["flops"].append({"edge": flop.group(3), "output": flop.group(4), "name": flop.group(5)})
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']}: header says {chain['length']} flops, {len(chain['flops'])} listed")
        inversions = sum(1 for flop in chain["flops"] if flop["output"] == "QN")
        if inversions % 2 != chain["parity"]:
            fail(f"chain {chain['index']}: parity {chain['parity']} disagrees with its flops")
        edges = [flop["edge"] for flop in chain["flops"]]
        if "rise" in edges and "fall" in edges[edges.index("rise"):]:
            fail(f"chain {chain['index']}: a falling-edge flop follows a rising-edge one")
    return chains


# NETLIST
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        fail(f"{path}: no module")
    top, body = module.group(1), module.group(3)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
            ports[declaration.group(5)] = (declaration.group(1), width)
            continue
        if re.match(r"(wire|assign|reg|supply0|supply1)\b", statement):
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if instance is None:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        name = instance.group(2)[1:] if instance.group(2).startswith("\\") else instance.group(2)
        instances[name] = (instance.group(1), instance.group(3).strip() != "")
    return top, ports, instances


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS
# Yosys turns each Liberty function into a plain model with non-blocking flops.
# The kit's own Verilog covers the RVT cells only, and its flops are UDPs,
# which can race a clock tree in a zero-delay simulation. Liberty has no
# function for the clock gate, so its model comes from tb/models.
def write_models(masters, work):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} SS Liberty file in {lib_dir}, found {len(found)}")
            libraries.append(found[0])
    cells = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", script + f" write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not model the cells: {result.stderr.strip()[:400]}")
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text(), re.M))

    sources = [cells]
    gate_model = (REPO / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv").read_text()
    extra = []
    for master in sorted(masters):
        model = REPO / "tb" / "models" / f"{master}.sv"
        if master in defined:
            continue
        if model.is_file():
            sources.append(model)
        elif master.startswith("ICG"):
            extra.append(gate_model.replace("ICGx1_ASAP7_75t_R", master))
        elif not masters[master]:
            extra.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no simulation model for {master}")
    if extra:
        models = work / "extra_models.sv"
        models.write_text("\n".join(extra))
        sources.append(models)
    return sources


# EXPECTED TIMING
# Times are in tenths of a scan_clk period from the rising edge of cycle 0.
# scan_in changes at 6, just after the falling edge, and scan_out is sampled
# at 4 of each cycle. A chain that starts with its falling-edge flops then
# shows its first bit after exactly its length.
def capture_times(chain):
    times = []
    moment = 6
    for flop in chain["flops"]:
        if flop["edge"] == "rise":
            moment = (moment // 10 + 1) * 10
        else:
            moment = ((moment - 5) // 10 + 1) * 10 + 5
        times.append(moment)
    return times


def sample_index(moment):
    return (moment - 4) // 10 + 1


def write_bench(work, top, ports, chains, cycles, state_from):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == "scan_in":
            lines.append(f"  reg {vector}{name};")
        elif direction == "input":
            lines.append(f"  reg {vector}{name} = {INPUT_VALUES.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    scan_width = ports["scan_in"][1]
    lines += ["", f"  reg [{scan_width - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]

    flops = [flop for chain in chains for flop in chain["flops"]]
    lines.append(f"  wire [{len(flops) - 1}:0] state;")
    for index, flop in enumerate(flops):
        lines.append(f"  assign state[{index}] = dut.{verilog_name(flop['name'])}.{flop['output']};")

    half = PERIOD_NS // 2
    lines += [
        "",
        "  always begin",
        f"    #{half} scan_clk = 1'b1;",
        f"    #{half} scan_clk = 1'b0;",
        "  end",
        "",
        "  initial begin",
        '    $readmemh("stimulus.hex", stimulus);',
        f"    #{half + PERIOD_NS * 4 // 10};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        '      $display("OUT %0d %b", cycle, scan_out);',
        f'      if (cycle >= {state_from}) $display("STATE %0d %b", cycle, state);',
        f"      #{PERIOD_NS * 2 // 10} scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS * 8 // 10};",
        "    end",
        f'    $display("OUT %0d %b", {cycles}, scan_out);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--work", type=Path, default=REPO / "build" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work = args.work.resolve()
    started = time.time()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} not found")
    args.work.mkdir(parents=True, exist_ok=True)

    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    print(version.splitlines()[0] if version else "iverilog gave no version")

    chains = read_chains(args.chains)
    top, ports, instances = read_netlist(args.netlist)
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "test_mode"):
        if port not in ports:
            fail(f"{top} has no port {port}")
    for chain in chains:
        for end, direction in ((chain["in"], "input"), (chain["out"], "output")):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", end)
            if match is None or ports.get(match.group(1), ("", 0))[0] != direction \
                    or int(match.group(2)) >= ports[match.group(1)][1]:
                fail(f"chain {chain['index']}: {end} is not an {direction} of {top}")
    expected_ports = [f"scan_in[{chain['index']}]" for chain in chains]
    if [chain["in"] for chain in chains] != expected_ports:
        fail("chain i must run from scan_in[i] to scan_out[i]")
    missing = [flop["name"] for chain in chains for flop in chain["flops"] if flop["name"] not in instances]
    if missing:
        fail(f"{len(missing)} chain flops are not in the netlist, first {missing[0]}")
    listed = {flop["name"] for chain in chains for flop in chain["flops"]}
    unlisted = [name for name, (master, _) in instances.items()
                if re.match(r"SDF[HL]", master) and name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")

    # STIMULUS
    delays = []
    for chain in chains:
        delays.append(sample_index(capture_times(chain)[-1]))
    cycles = max(delays) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    with open(args.work / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            word = 0
            for chain, pattern in zip(chains, patterns):
                word |= pattern[cycle] << int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
            stimulus.write(f"{word:x}\n")

    # BUILD AND RUN
    masters = {}
    for master, connected in instances.values():
        masters[master] = masters.get(master, False) or connected
    sources = write_models(masters, args.work)
    # Every flop is compared with the record in each of the last cycles, which
    # catches two neighbours listed in the wrong order unless the pattern
    # happens to hide it in all of them.
    state_from = cycles - EXTRA_CYCLES
    bench = write_bench(args.work, top, ports, chains, cycles, state_from)
    image = args.work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench), str(args.netlist)]
    command += [str(path) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    (args.work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"iverilog exit {result.returncode}")
    compiled = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout, cwd=args.work)
    except subprocess.TimeoutExpired:
        fail("vvp timed out")
    (args.work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}")

    # OBSERVATIONS
    outputs = {}
    states = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("OUT", "STATE"):
            record = outputs if fields[0] == "OUT" else states
            record[int(fields[1])] = fields[2][::-1]
    if len(outputs) != cycles + 1 or len(states) != cycles - state_from:
        fail("the simulation printed no complete record")

    # CHECKS
    failures = 0
    position = 0
    for chain, pattern, delay in zip(chains, patterns, delays):
        bit = int(re.search(r"\[(\d+)\]", chain["out"]).group(1))
        problems = []
        if delay != chain["length"]:
            problems.append(f"shift delay {delay} differs from length {chain['length']}")
        for cycle in range(cycles + 1):
            seen = outputs[cycle][bit]
            if cycle < delay:
                wanted = "x"
            else:
                wanted = str(pattern[cycle - delay] ^ chain["parity"])
            if seen != wanted:
                problems.append(f"scan_out at cycle {cycle} is {seen}, expected {wanted}")
                break
        inversions = 0
        for flop, moment in zip(chain["flops"], capture_times(chain)):
            inversions += flop["output"] == "QN"
            for cycle, state in sorted(states.items()):
                last_bit = -(-(cycle * 10 + 4 - moment) // 10) - 1
                wanted = "x" if last_bit < 0 else str(pattern[last_bit] ^ (inversions % 2))
                seen = state[position]
                if seen != wanted:
                    if len(problems) < 4:
                        problems.append(f"{flop['name']} holds {seen} at cycle {cycle}, expected {wanted}")
                    break
            position += 1
        if problems:
            failures += 1
            print(f"FAIL chain {chain['index']:2d} length {chain['length']}: " + "; ".join(problems))
        else:
            print(f"PASS chain {chain['index']:2d} length {chain['length']} parity {chain['parity']}")

    print(f"compile {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s, "
          f"{cycles} shift cycles")
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print(f"SCAN SHIFT PASS {len(chains)} chains, {position} flops")


if __name__ == "__main__":
    main()
