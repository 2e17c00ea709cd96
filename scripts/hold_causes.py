import csv
import math
import os
import re
import subprocess
import sys

CORES = "8-11"
STAGES = ["cts", "shift_hold", "groute", "eco_func", "eco_shift"]
MODES = {"cts": "func", "shift_hold": "shift", "groute": "func", "eco_func": "func", "eco_shift": "shift"}
MARGINS = {"cts": 10, "shift_hold": 5, "groute": 20, "eco_func": 12, "eco_shift": 12}
# Endpoints are read from one search per corner down to 200 ps of hold slack.
ENDPOINT_BOUND = 200.0
CLASSES = [
    "scan hop under one leaf",
    "scan hop between leaves",
    "scan hop between trees",
    "functional in shift mode",
    "macro input",
    "port input",
    "capture lane",
    "other functional",
]


def plain(name):
    return name.replace("\\", "")


def read_rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split(",") for line in handle if line.strip()]


def instance(pin):
    return pin.rsplit("/", 1)[0]


def load_structure(folder):
    buffers = {}
    for row in read_rows(os.path.join(folder, "structure.csv")):
        name, master, driver = row[0], row[1], row[2]
        loads = []
        for item in row[3].split():
            pin, _, cell = item.rpartition(":")
            loads.append((pin, cell))
        buffers[name] = {"master": master, "driver": driver, "loads": loads}
    return buffers


def stage_of(folder):
    stage = {}
    for name in STAGES:
        for row in read_rows(os.path.join(folder, "names_%s.csv" % name)):
            stage.setdefault(row[0], name)
    return stage


def endpoint_cell(pin, cell):
    return pin.startswith("port:") or re.match(r"(SDF|DFF|fakeram)", cell) is not None


def write_pins(folder):
    buffers = load_structure(folder)
    stage = stage_of(folder)
    for name in STAGES:
        pins = sorted({pin for buffer, data in buffers.items() if stage[buffer] == name
                       for pin, cell in data["loads"] if not endpoint_cell(pin, cell)})
        with open(os.path.join(folder, "pins_%s.txt" % name), "w") as handle:
            handle.write("\n".join(pins) + "\n")
        print("%s: %d load pins" % (name, len(pins)))


def load_registers(folder):
    registers = {}
    for name, master, tree, leaf, parent in read_rows(os.path.join(folder, "registers.csv")):
        registers[plain(name)] = {"master": master, "tree": tree, "leaf": leaf, "parent": parent}
    return registers


def load_through(folder, name):
    results = {}
    for corner in ("ss", "ff"):
        for pin, slack, start in read_rows(os.path.join(folder, "stage", "endpoints_%s_%s.csv" % (name, corner))):
            results.setdefault(pin, {})[corner] = (float(slack), start, pin)
        for row in read_rows(os.path.join(folder, "stage", "through_%s_%s.csv" % (name, corner))):
            pin, slack, start, end = row
            entry = results.setdefault(plain(pin), {})
            if slack in ("missing", "unconstrained"):
                continue
            entry[corner] = (float(slack), start, end)
    return results


def hop_class(launch, capture, registers):
    if launch not in registers or capture not in registers:
        return None
    if registers[launch]["leaf"] == registers[capture]["leaf"]:
        return "scan hop under one leaf"
    if registers[launch]["tree"] == registers[capture]["tree"]:
        return "scan hop between leaves"
    return "scan hop between trees"


def path_class(stage, driver, start, end, registers):
    end_pin = end.rsplit("/", 1)[-1] if "/" in end else None
    if end_pin in ("SI",):
        if "/" not in start:
            return "port input"
        launch = instance(plain(driver)) if plain(driver).endswith(("/QN", "/Q")) else instance(start)
        return hop_class(launch, instance(end), registers)
    if start.startswith("cap_lane"):
        return "capture lane"
    if "/" not in start:
        return "port input"
    if end_pin is None:
        return None
    if MODES[stage] == "shift":
        return "functional in shift mode"
    if registers.get(instance(end), {}).get("master", "").startswith("fakeram"):
        return "macro input"
    return "other functional"


def classify(folder):
    buffers = load_structure(folder)
    stage = stage_of(folder)
    registers = load_registers(folder)
    through = {name: load_through(folder, name) for name in STAGES}
    rows = []
    failures = []
    for buffer, data in sorted(buffers.items()):
        name = stage[buffer]
        margin = MARGINS[name]
        best = None
        for pin, cell in data["loads"]:
            if pin.startswith("port:"):
                entry = {"ss": (ENDPOINT_BOUND, data["driver"], pin[5:]), "ff": (ENDPOINT_BOUND, data["driver"], pin[5:])}
            elif endpoint_cell(pin, cell):
                entry = dict(through[name].get(plain(pin), {}))
                for corner in ("ss", "ff"):
                    entry.setdefault(corner, (ENDPOINT_BOUND, plain(data["driver"]), plain(pin)))
            else:
                entry = through[name].get(plain(pin), {})
            if not entry:
                continue
            worst = min(value[0] for value in entry.values())
            if best is None or worst < best[0]:
                best = (worst, pin, entry)
        if best is None:
            failures.append("%s: no timed load in the %s input" % (buffer, name))
            continue
        _, pin, entry = best
        asking = [corner for corner in ("ss", "ff") if corner in entry and entry[corner][0] < margin]
        if not asking:
            asking = [corner for corner in ("ss", "ff") if corner in entry]
        corner = min(asking, key=lambda corner: entry[corner][0])
        slack, start, end = entry[corner]
        kind = path_class(name, data["driver"], start, end, registers)
        if kind is None:
            failures.append("%s: no class for %s -> %s" % (buffer, start, end))
            continue
        rows.append({
            "buffer": buffer, "master": data["master"], "stage": name, "mode": MODES[name],
            "margin": margin, "corner": corner,
            "slack_ss": "%.2f" % entry["ss"][0] if "ss" in entry else "",
            "slack_ff": "%.2f" % entry["ff"][0] if "ff" in entry else "",
            "below_margin": int(slack < margin), "class": kind,
            "startpoint": start, "endpoint": end, "load": plain(pin),
        })
    with open(os.path.join(folder, "hold_causes.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()) if rows else ["buffer"])
        writer.writeheader()
        writer.writerows(rows)
    write_table(folder, rows)
    for line in failures[:20]:
        print("UNCLASSIFIED", line)
    print("%d buffers classified, %d unclassified" % (len(rows), len(failures)))
    if failures or len(rows) != len(buffers):
        sys.exit(1)


def write_table(folder, rows):
    header = ["Class"] + STAGES + ["Total", "SS", "FF", "Mode"]
    table = [header,
             ["(stage mode)"] + [MODES[name] for name in STAGES] + ["", "", "", ""],
             ["(margin, ps)"] + [str(MARGINS[name]) for name in STAGES] + ["", "", "", ""]]
    for kind in CLASSES + sorted({row["class"] for row in rows} - set(CLASSES)) + ["Total"]:
        members = [row for row in rows if kind in (row["class"], "Total")]
        counts = [sum(1 for row in members if row["stage"] == name) for name in STAGES]
        corners = [sum(1 for row in members if row["corner"] == corner) for corner in ("ss", "ff")]
        modes = "" if kind == "Total" else " and ".join(sorted({row["mode"] for row in members}))
        table.append([kind] + [str(count) for count in counts + [len(members)] + corners] + [modes])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for index, row in enumerate(table):
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            text.append(rule)
    text.append(rule)
    with open(os.path.join(folder, "hold_causes.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def load_endpoints(path):
    return {plain(row[0]): (float(row[1]), row[2]) for row in read_rows(path)}


def correlate(folder, estimate="est", routed="spef", bound="40", modes="func,shift"):
    bound = float(bound)
    lines = ["mode,corner,group,endpoints,missing_estimate,p1,p10,median,p90,p99,max"]
    for mode in modes.split(","):
        for corner in ("ss", "ff"):
            estimated_path = os.path.join(folder, "endpoints_%s_%s_%s.csv" % (estimate, mode, corner))
            routed_path = os.path.join(folder, "endpoints_%s_%s_%s.csv" % (routed, mode, corner))
            if not (os.path.exists(estimated_path) and os.path.exists(routed_path)):
                print("MISSING %s or %s" % (estimated_path, routed_path))
                sys.exit(1)
            estimated = load_endpoints(estimated_path)
            routed_slack = load_endpoints(routed_path)
            for group in ("scan input", "other"):
                differences = []
                missing = 0
                for pin, (slack, _) in routed_slack.items():
                    if slack >= bound or (pin.endswith("/SI") != (group == "scan input")):
                        continue
                    if pin not in estimated:
                        missing += 1
                        continue
                    differences.append(estimated[pin][0] - slack)
                figures = [percentile(differences, fraction) for fraction in (0.01, 0.10, 0.50, 0.90, 0.99)]
                figures.append(max(differences) if differences else float("nan"))
                lines.append("%s,%s,%s,%d,%d,%s" % (mode, corner, group, len(differences), missing,
                                                    ",".join("%.1f" % value for value in figures)))
    with open(os.path.join(folder, "correlation_%s.csv" % estimate), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def removed_slack(folder):
    slack = {}
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            path = os.path.join(folder, "removed", "endpoints_removed_%s_%s.csv" % (mode, corner))
            for pin, value, start in read_rows(path):
                slack[(mode, corner, plain(pin))] = (float(value), start)
    return slack


def spread(values):
    return "%.1f / %.1f / %.1f" % (percentile(values, 0.1), percentile(values, 0.5), percentile(values, 0.9))


def deficits(folder, samples_per_class="3"):
    with open(os.path.join(folder, "hold_causes.csv")) as handle:
        rows = list(csv.DictReader(handle))
    slack = removed_slack(folder)
    endpoints = {}
    for row in rows:
        key = (row["class"], row["stage"], row["corner"], row["endpoint"])
        endpoints.setdefault(key, []).append(row["buffer"])
    lines = ["class,stage,corner,buffers,endpoints,not_below_200,deficit_p10,deficit_median,deficit_p90"]
    by_class = {}
    for (kind, stage, corner, endpoint), names in endpoints.items():
        value = slack.get((MODES[stage], corner, endpoint))
        record = by_class.setdefault((kind, stage, corner), {"buffers": 0, "deficits": [], "high": 0, "ends": []})
        record["buffers"] += len(names)
        if value is None:
            record["high"] += 1
            continue
        record["deficits"].append(MARGINS[stage] - value[0])
        record["ends"].append((MARGINS[stage] - value[0], endpoint))
    for (kind, stage, corner), record in sorted(by_class.items(), key=lambda item: -item[1]["buffers"]):
        values = record["deficits"]
        lines.append("%s,%s,%s,%d,%d,%d,%s" % (kind, stage, corner, record["buffers"], len(values) + record["high"],
                                                record["high"], spread(values).replace(" / ", ",")))
    with open(os.path.join(folder, "deficits.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Samples at the median deficit of the three largest classes.
    totals = {}
    for row in rows:
        totals[row["class"]] = totals.get(row["class"], 0) + 1
    largest = sorted(totals, key=lambda kind: -totals[kind])[:3]
    samples = {"func": [], "shift": []}
    for kind in largest:
        groups = [(key, record) for key, record in by_class.items() if key[0] == kind and record["ends"]]
        key, record = max(groups, key=lambda item: item[1]["buffers"])
        ends = sorted(record["ends"])
        middle = len(ends) // 2
        for deficit, endpoint in ends[max(0, middle - 1):middle - 1 + int(samples_per_class)]:
            samples[MODES[key[1]]].append("%s,%s,%s" % (kind.replace(" ", "_"), key[2], endpoint))
    for mode, entries in samples.items():
        with open(os.path.join(folder, "samples_%s.txt" % mode), "w") as handle:
            handle.write("\n".join(entries) + "\n")
    print("largest classes:", largest)


def parts(folder, *logs):
    # Parts of each sampled hold path, read from report_checks -format full_clock_expanded.
    lines = ["class,corner,endpoint,launch_clock,data_delay,capture_clock,crpr,uncertainty,library_hold,derate,slack"]
    for log in logs:
        with open(log) as handle:
            text = handle.read()
        for block in text.split("SAMPLE ")[1:]:
            header, _, report = block.partition("\n")
            kind, corner, endpoint = header.split(" ", 2)
            rows = []
            for line in report.splitlines():
                rows.append((line, line.split()))
            values = {}
            section = "launch"
            launch_clock = capture_clock = arrival = None
            for line, fields in rows:
                if "data arrival time" in line:
                    if arrival is None:
                        arrival = float(fields[0])
                    section = "capture"
                    continue
                if "clock reconvergence pessimism" in line:
                    values["crpr"] = float(fields[0])
                elif "clock uncertainty" in line:
                    values["uncertainty"] = float(fields[0])
                elif "library hold time" in line:
                    values["library_hold"] = float(fields[0])
                elif line.strip().startswith("slack") or line.strip().endswith("slack (VIOLATED)") or line.strip().endswith("slack (MET)"):
                    values["slack"] = float(fields[0])
                elif re.search(r"/(CLK|clk) \((SDF|DFF|fakeram)", line):
                    time = _time_of(fields)
                    if section == "launch":
                        launch_clock = time
                    else:
                        capture_clock = time
            if None in (launch_clock, capture_clock, arrival) or len(values) < 4:
                print("UNPARSED sample %s %s" % (kind, endpoint))
                sys.exit(1)
            data = arrival - launch_clock
            derate = (arrival - arrival / 0.95) - (capture_clock - capture_clock / 1.05)
            lines.append("%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" % (
                kind.replace("_", " "), corner, endpoint, launch_clock, data, capture_clock, values["crpr"],
                values["uncertainty"], values["library_hold"], derate, values["slack"]))
    with open(os.path.join(folder, "parts.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def _time_of(fields):
    numbers = []
    for field in fields:
        try:
            numbers.append(float(field))
        except ValueError:
            break
    return numbers[-1] if numbers else None


def predict(folder, buf_ss, buf_ff, delay_ss, delay_ff, scan_margin, other_margin):
    # Cells needed per endpoint of the final database without its hold
    # buffers, ceil(deficit / cell delay) at the worse mode and corner.
    delays = {"BUFx2": {"ss": float(buf_ss), "ff": float(buf_ff)},
              "HB4xp67": {"ss": float(delay_ss), "ff": float(delay_ff)}}
    registers = load_registers(folder)
    slack = removed_slack(folder)
    with open(os.path.join(folder, "hold_causes.csv")) as handle:
        rows = list(csv.DictReader(handle))
    actual = {}
    for row in rows:
        actual[row["class"]] = actual.get(row["class"], 0) + 1

    def cells(endpoint, margins, cell):
        options = []
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                value = slack.get((mode, corner, endpoint))
                if value is None:
                    continue
                deficit = margins[mode] - value[0]
                count = max(0, math.ceil(deficit / delays[cell][corner]))
                options.append((count, -deficit, mode, corner, value[1]))
        if not options:
            return 0, None
        count, _, mode, corner, start = max(options)
        return count, (mode, corner, start)

    endpoints = sorted({key[2] for key in slack})
    check = {}
    new = {}
    hops = {"scan hop under one leaf": [], "scan hop between leaves": [], "scan hop between trees": [],
            "neighbour leaves": []}
    for endpoint in endpoints:
        scan = endpoint.endswith("/SI")
        old_need, worst = cells(endpoint, {"func": 20, "shift": 12}, "BUFx2")
        if worst is None:
            continue
        mode, corner, start = worst
        stage = "groute" if mode == "func" else "eco_shift"
        kind = path_class(stage, start, start, endpoint, registers)
        if kind is None:
            kind = "other functional"
        check[kind] = check.get(kind, 0) + old_need
        margin = float(scan_margin) if scan else float(other_margin)
        need, _ = cells(endpoint, {"func": margin, "shift": margin}, "HB4xp67" if kind.startswith("scan hop") else "BUFx2")
        if kind.startswith("scan hop"):
            hops[kind].append(need)
            launch = instance(start)
            capture = instance(endpoint)
            if kind == "scan hop between leaves" and registers[launch]["parent"] == registers[capture]["parent"]:
                hops["neighbour leaves"].append(need)
        else:
            new[kind] = new.get(kind, 0) + need

    # New chain order: hops stay one per scan flop, a leaf change per leaf
    # and at most one tree crossing per chain.
    scan_flops = sum(1 for name, data in registers.items() if not data["master"].startswith("fakeram")
                     and data["master"].startswith("SDF"))
    leaves = len({data["leaf"] for data in registers.values() if data["master"].startswith("SDF")})
    crossings = 16
    mean = {kind: (sum(values) / len(values) if values else 0.0) for kind, values in hops.items()}
    new["scan hop under one leaf"] = round((scan_flops - leaves - crossings) * mean["scan hop under one leaf"])
    new["scan hop between leaves"] = round(leaves * mean["neighbour leaves"])
    new["scan hop between trees"] = round(crossings * mean["scan hop between trees"])
    lines = ["class,actual_1.0,method_check_1.0,predicted_new"]
    for kind in CLASSES:
        lines.append("%s,%d,%d,%d" % (kind, actual.get(kind, 0), check.get(kind, 0), new.get(kind, 0)))
    lines.append("total,%d,%d,%d" % (sum(actual.values()), sum(check.values()), sum(new.values())))
    lines.append("# scan flops %d, leaves %d, crossings %d" % (scan_flops, leaves, crossings))
    for kind, values in hops.items():
        lines.append("# %s: %d hops in 1.0, mean %.3f HB4xp67 per hop, %d need one or more" % (
            kind, len(values), mean[kind], sum(1 for value in values if value)))
    with open(os.path.join(folder, "prediction.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def openroad(out, log, **settings):
    environment = dict(os.environ)
    environment["OUT"] = out
    environment.update(settings)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_causes.tcl")
    with open(os.path.join(out, "logs", log + ".log"), "w") as handle:
        result = subprocess.run(["taskset", "-c", CORES, "openroad", "-no_init", "-exit", script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("FAILED %s (exit %d), see %s/logs/%s.log" % (log, result.returncode, out, log))
        sys.exit(1)


def cell_delays(log):
    # Derated delay of each cell at each corner, the faster edge.
    delays = {}
    master = corner = None
    with open(log) as handle:
        for line in handle:
            if line.startswith("CELL "):
                _, master, corner = line.split()
            elif line.startswith("Delay = ") and master:
                key = (master.split("_")[0], corner)
                delays[key] = min(delays.get(key, 1e9), float(line.split()[2]) * 0.95)
    if len(delays) != 4:
        print("cell delays not read from %s" % log)
        sys.exit(1)
    return delays


def p99_margin(folder, estimate, group):
    with open(os.path.join(folder, "correlation_%s.csv" % estimate)) as handle:
        values = [float(row["p99"]) for row in csv.DictReader(handle)
                  if row["group"] == group and row["corner"] == "ff" and row["p99"] != "nan"]
    return math.ceil(max(values))


def run(out):
    build = os.environ["BUILD10"]
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    final = os.path.join(build, "final", "seymouria_dpd.odb")
    databases = {"cts": "cts/seymouria_dpd", "shift_hold": "shift_hold/seymouria_dpd",
                 "groute": "groute/seymouria_dpd", "droute": "droute/seymouria_dpd",
                 "eco_func": "eco/func", "eco_shift": "eco/seymouria_dpd", "final": "final/seymouria_dpd"}
    for tag, database in databases.items():
        openroad(out, "names_" + tag, STEP="names", TAG=tag, DB=os.path.join(build, database + ".odb"))
    openroad(out, "structure", STEP="structure", DB=final)
    write_pins(out)

    # Stage inputs
    previous = set()
    for name in ("cts", "shift_hold", "groute"):
        names = {row[0] for row in read_rows(os.path.join(out, "names_%s.csv" % name))}
        with open(os.path.join(out, "remove_%s.txt" % name), "w") as handle:
            handle.write("\n".join(sorted(names - previous)) + "\n")
        previous = names
        openroad(out, "stage_" + name, STEP="stage", TAG=name, MODE=MODES[name],
                 DB=os.path.join(build, name, "seymouria_dpd.odb"),
                 REMOVE=os.path.join(out, "remove_%s.txt" % name), PINS=os.path.join(out, "pins_%s.txt" % name),
                 OUT=os.path.join(out, "stage"))
    for name, database, spef in (("eco_func", "droute/seymouria_dpd", "func_before.spef"),
                                 ("eco_shift", "eco/func", "shift_before.spef")):
        openroad(out, "stage_" + name, STEP="stage", TAG=name, MODE=MODES[name],
                 DB=os.path.join(build, database + ".odb"), SPEF=os.path.join(build, "eco", spef), CORNER="both",
                 PINS=os.path.join(out, "pins_%s.txt" % name), OUT=os.path.join(out, "stage"))
    classify_result = subprocess.run([sys.executable, os.path.abspath(__file__), "classify", out])
    if classify_result.returncode != 0:
        sys.exit(1)

    # Final database without its hold buffers
    for mode in ("func", "shift"):
        openroad(out, "removed_" + mode, STEP="removed", TAG="removed_" + mode, MODE=mode, DB=final,
                 OUT=os.path.join(out, "removed"))
    deficits(out)
    logs = []
    for mode in ("func", "shift"):
        samples = os.path.join(out, "samples_%s.txt" % mode)
        if os.path.getsize(samples) > 1:
            openroad(out, "samples_" + mode, STEP="removed", TAG="samples_" + mode, MODE=mode, DB=final,
                     SAMPLES=samples, OUT=os.path.join(out, "samples"))
            logs.append(os.path.join(out, "logs", "samples_%s.log" % mode))
    parts(out, *logs)

    # Correlation
    corr = os.path.join(out, "corr")
    for mode in ("func", "shift"):
        openroad(out, "est_" + mode, STEP="endpoints", TAG="est_" + mode, MODE=mode, DB=final, OUT=corr)
        for corner in ("ss", "ff"):
            openroad(out, "spef_%s_%s" % (mode, corner), STEP="endpoints", TAG="spef_" + mode, MODE=mode,
                     CORNER=corner, SPEF=os.path.join(build, "views", "seymouria_dpd.spef"), DB=final, OUT=corr)
    for mode in ("func", "shift"):
        openroad(out, "gr_" + mode, STEP="endpoints", TAG="gr_" + mode, MODE=mode, GLOBAL_ROUTE="1", DB=final, OUT=corr)
    correlate(corr, "est", "spef", "40")
    correlate(corr, "gr", "spef", "40")

    # Prediction
    openroad(out, "cell", STEP="cell", TAG="cell", MODE="shift", CELL_TEST=os.environ.get("CELL_TEST", "hold19051"),
             DB=final, OUT=os.path.join(out, "cell"))
    delays = cell_delays(os.path.join(out, "logs", "cell.log"))
    cells = [delays[("BUFx2", "ss")], delays[("BUFx2", "ff")], delays[("HB4xp67", "ss")], delays[("HB4xp67", "ff")]]
    for estimate in ("est", "gr"):
        margins = [p99_margin(corr, estimate, "scan input"), p99_margin(corr, estimate, "other")]
        print("prediction with %s margins %s, cell delays %s" % (estimate, margins, ["%.1f" % value for value in cells]))
        predict(out, *cells, *margins)
        os.replace(os.path.join(out, "prediction.csv"), os.path.join(out, "prediction_%s.csv" % estimate))


if __name__ == "__main__":
    {"pins": write_pins, "classify": classify,
     "correlate": correlate, "deficits": deficits,
     "parts": parts,
     "predict": predict,
     "run": run}[sys.argv[1]](*sys.argv[2:])
