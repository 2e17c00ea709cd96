import os
import re
import sys

try:
    import odb
except ImportError:
    print("FAIL setup: no odb module (run under openroad -python)")
    sys.exit(2)

# TARGETS
START_UTIL = 53.0        # percent of the L core area
UTIL_BELOW = 3.0         # points, for the outline step of 2.16 um
UTIL_ABOVE = 5.0         # points, for buffers and sizing added by placement
CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
MACRO_ORIENTS = ("R0", "MY")
FLUSH_UM = 0.01
LANE_BITS = 9

PIN_EDGES = [
    (r"cfg_(in|out)_\w+(\[\d+\])?", "left"),
    (r"core_rst_n", "left"),
    (r"test_mode|scan_en|scan_clk|scan_(in|out)\[\d+\]", "left"),
    (r"drv_\w+(\[\d+\])?", "top"),
    (r"core_clk", "top"),
    (r"cap_lane[0-3]_(data\[\d+\]|valid)", "notch top"),
    (r"cap_clk|cap_rst_n", "notch top"),
]

# Settings as the flow's Tcl writes them
SETTINGS = {
    "target_util": r"^\s*set\s+target_util\s+([0-9.]+)",
    "chains": r"^\s*set\s+chain_count\s+(\d+)",
    "signal_layers": r"^\s*set_routing_layers\b[^\n]*-signal\s+(\w+)-(\w+)",
}

results = []


def report(item, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")


def listing(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def read_settings(paths):
    text = ""
    for path in paths:
        with open(path) as handle:
            for line in handle:
                text += re.sub(r"(^|;)\s*#.*", r"\1", line)
    found = {}
    for key, pattern in SETTINGS.items():
        values = {match.groups() for match in re.finditer(pattern, text, re.MULTILINE)}
        if values:
            found[key] = values
    return found


def polygon_area(points):
    twice = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        twice += x0 * y1 - x1 * y0
    return abs(twice) / 2


def polygon_edges(points):
    """Horizontal and vertical edges as (axis, position, low, high)."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1 and x0 != x1:
            edges.append(("y", y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1 and y0 != y1:
            edges.append(("x", x0, min(y0, y1), max(y0, y1)))
    return edges


def overlaps(box, area):
    """Whether a box (x0, y0, x1, y1) reaches into the open area."""
    return box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_boxes(wire):
    """Segments and via points of a routed wire, as zero-width boxes."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    boxes = []
    previous = None
    layer = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            start = previous or point
            boxes.append((layer, (min(start[0], point[0]), min(start[1], point[1]), max(start[0], point[0]), max(start[1], point[1]))))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous:
            boxes.append((layer, (previous[0], previous[1], previous[0], previous[1])))
        opcode = decoder.next()
    return boxes


def is_flop(master):
    return re.match(r"(DFF|SDF)", master.getName()) is not None


def follow(net, seen):
    """Scan inputs and output ports reached from a net through buffers, inverters and lockup latches."""
    reached = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            reached.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if is_flop(inst.getMaster()):
            if pin == "SI":
                reached.append(("flop", inst))
        elif re.match(r"(BUF|INV|HB\d|DLL)", master) and pin in ("A", "D") and inst.getId() not in seen:
            seen.add(inst.getId())
            output = inst.getFirstOutput()
            if output is not None and output.getNet() is not None:
                reached += follow(output.getNet(), seen)
    return reached


def trace_chains(block):
    """{scan_in port: flops in order}, and the faults found on the way."""
    chains, faults = {}, []
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()) or bterm.getNet() is None:
            continue
        order, net, seen = [], bterm.getNet(), set()
        while True:
            reached = follow(net, set())
            steps = [item for kind, item in reached if kind == "flop"]
            ports = [item for kind, item in reached if kind == "port" and item.startswith("scan_out")]
            if len(steps) + len(ports) > 1:
                faults.append(f"{bterm.getName()} branches after {len(order)} flops")
                break
            if ports or not steps:
                if order and not ports:
                    faults.append(f"{bterm.getName()} ends after {len(order)} flops without a scan_out")
                break
            flop = steps[0]
            if flop.getId() in seen:
                faults.append(f"{bterm.getName()} loops at {flop.getName()}")
                break
            seen.add(flop.getId())
            order.append(flop)
            output = flop.findITerm("QN") or flop.findITerm("Q")
            net = output.getNet() if output else None
            if net is None:
                faults.append(f"{bterm.getName()} stops at {flop.getName()}, whose output is open")
                break
        if order:
            chains[bterm.getName()] = order
    return chains, faults


def main(arguments):
    if len(arguments) < 2:
        print("FAIL setup: usage check_floorplan.py DATABASE SETTINGS...")
        return 2

    # READ
    try:
        for path in arguments:
            if not os.path.isfile(path):
                raise FileNotFoundError(f"{path} does not exist")
        db = odb.dbDatabase.create()
        if odb.read_db(db, arguments[0]) is None or db.getChip() is None:
            raise RuntimeError("no chip in the database")
        block = db.getChip().getBlock()
        settings = read_settings(arguments[1:])
    except Exception as error:
        print(f"FAIL read: {error}")
        return 2
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    middle_x, middle_y = die[0] + width // 2, die[1] + height // 2
    notch = (middle_x, die[1], die[2], middle_y)

    # OUTLINE
    outline = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(outline) > 1 and outline[0] == outline[-1]:
        outline = outline[:-1]
    l_shaped = 2 * height == width and 4 * polygon_area(outline) == 3 * width * height and \
        all(not overlaps((x, y, x, y), notch) for x, y in outline)
    report("outline", l_shaped, f"{width / dbu:.2f} x {height / dbu:.2f} um, "
           f"{'an L without the lower-right quarter' if l_shaped else 'not an L in a 2:1 box with the lower-right quarter cut away'}")

    # UTILIZATION
    core = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    if len(core) > 1 and core[0] == core[-1]:
        core = core[:-1]
    core_area = polygon_area(core) / dbu / dbu
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") and not master.isEndCap():
            cell_area += area
    util = 100 * (cell_area + macro_area) / core_area if core_area else 0.0
    report("utilization", START_UTIL - UTIL_BELOW <= util <= START_UTIL + UTIL_ABOVE,
           f"{util:.1f}% = ({cell_area:.0f} cells + {macro_area:.0f} macros) / {core_area:.0f} um2 of L core "
           f"(allowed {START_UTIL - UTIL_BELOW:g} to {START_UTIL + UTIL_ABOVE:g}%)")
    targets = settings.get("target_util", set())
    report("utilization setting", len(targets) == 1 and abs(100 * float(next(iter(targets))[0]) - START_UTIL) < 1e-6,
           f"target_util {listing(value for value, in targets) if targets else 'not found'} (expected {START_UTIL / 100:.2f})")

    # NOTCH
    intruders = []
    for row in block.getRows():
        if overlaps(rect(row.getBBox()), notch):
            intruders.append(f"row {row.getName()}")
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(rect(inst.getBBox()), notch):
            intruders.append(f"instance {inst.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps(rect(box), notch) for box in bpin.getBoxes()):
                intruders.append(f"pin {bterm.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            if any(overlaps(rect(box), notch) for box in swire.getWires()):
                intruders.append(f"supply shape of {net.getName()}")
                break
        if any(overlaps(rect(guide.getBox()), notch) for guide in net.getGuides()):
            intruders.append(f"route guide of {net.getName()}")
        wire = net.getWire()
        if wire is not None and any(overlaps(box, notch) for _, box in wire_boxes(wire)):
            intruders.append(f"wire of {net.getName()}")
    report("notch", not intruders, f"objects in the lower-right quarter: {listing(intruders) if intruders else 'none'}")

    # PINS
    misplaced, notch_pins = [], []
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signals:
        name = bterm.getName()
        boxes = [rect(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        wanted = next((edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, name)), None)
        if wanted is None:
            misplaced.append(f"{name} has no edge in the plan")
            continue
        if not boxes:
            misplaced.append(f"{name} has no pin")
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        if box[0] == die[0]:
            edge = "left"
        elif box[3] == die[3]:
            edge = "top"
        elif box[1] == middle_y and box[0] >= middle_x:
            edge = "notch top"
        else:
            edge = "elsewhere"
        if edge != wanted:
            misplaced.append(f"{name} on {edge}, not {wanted}")
        if edge == "notch top":
            notch_pins.append(((box[0] + box[2]) / 2, name))
    report("pin edges", not misplaced, f"{len(signals)} signal ports" + (f": {listing(misplaced)}" if misplaced else " on their plan edges"))

    order = [name for _, name in sorted(notch_pins)]
    split = []
    spans = {}
    for lane in range(4):
        places = [index for index, name in enumerate(order) if name.startswith(f"cap_lane{lane}_")]
        spans[lane] = (min(places), max(places)) if places else None
        if len(places) != LANE_BITS or max(places) - min(places) != LANE_BITS - 1:
            split.append(f"lane {lane} ({len(places)} pins)")
    for name in ("cap_clk", "cap_rst_n"):
        if name not in order or None in (spans[1], spans[2]) or \
                not min(spans[1][1], spans[2][1]) < order.index(name) < max(spans[1][0], spans[2][0]):
            split.append(f"{name} not between lanes 1 and 2")
    report("capture lanes", not split, "each lane's nine pins together, cap_clk and cap_rst_n between lanes 1 and 2"
           if not split else listing(split))

    # MACROS
    edges = polygon_edges(core)
    tolerance = round(FLUSH_UM * dbu)
    faults = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = rect(inst.getBBox())
        sides = [("x", box[0], box[1], box[3]), ("x", box[2], box[1], box[3]), ("y", box[1], box[0], box[2]), ("y", box[3], box[0], box[2])]
        flush = any(axis == edge[0] and abs(position - edge[1]) <= tolerance and low < edge[3] and high > edge[2]
                    for axis, position, low, high in sides for edge in edges)
        if not inst.isPlaced():
            faults.append(f"{inst.getName()} not placed")
        if inst.getOrient() not in MACRO_ORIENTS:
            faults.append(f"{inst.getName()} in {inst.getOrient()}")
        if not flush:
            faults.append(f"{inst.getName()} not flush with a core edge")
    report("macros", bool(macros) and not faults, f"{len(macros)} macros" +
           (f": {listing(faults)}" if faults else f" in {' or '.join(MACRO_ORIENTS)}, each flush with a core edge"))

    # SCAN
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    report("scan flops", bool(flops) and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
           + (f", not {listing(plain)}" if plain else ""))
    chains_set = settings.get("chains", set())
    report("chain setting", len(chains_set) == 1 and int(next(iter(chains_set))[0]) == CHAINS,
           f"{listing(value for value, in chains_set) if chains_set else 'no chain count found'} (expected {CHAINS})")
    chains, faults = trace_chains(block)
    if chains or faults:
        covered = len({flop.getId() for order in chains.values() for flop in order})
        if covered < sum(len(order) for order in chains.values()):
            faults.append("a flop sits on two chains")
        report("chains", len(chains) == CHAINS and covered == len(flops) and not faults,
               f"{len(chains)} stitched chains over {covered} of {len(flops)} flops" + (f": {listing(faults)}" if faults else ""))
    else:
        print("NOTE chains: not stitched yet, so the chain count rests on the setting")

    # ROUTING LAYERS
    tech = db.getTech()
    layers = settings.get("signal_layers", set())
    report("routing setting", layers == {SIGNAL_LAYERS},
           f"signals on {listing('-'.join(pair) for pair in layers) if layers else 'no set_routing_layers -signal found'} "
           f"(expected {'-'.join(SIGNAL_LAYERS)})")
    lowest, highest = (tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS)
    stored = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    stored_names = [tech.findRoutingLayer(level).getName() if level > 0 else "unset" for level in stored]
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > highest:
                high.add(net.getName())
        wire = net.getWire()
        if wire is not None and any(layer is not None and layer.getRoutingLevel() > highest for layer, _ in wire_boxes(wire)):
            high.add(net.getName())
    report("routing layers", stored == (lowest, highest) and not high,
           f"database range {'-'.join(stored_names)}, {len(high)} signal nets above {SIGNAL_LAYERS[1]}" +
           (f": {listing(high)}" if high else ""))

    return 0 if all(results) else 1


sys.exit(main(sys.argv[1:]))
