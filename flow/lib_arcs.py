"""Late and early Liberty models from the model that write_timing_model wrote.

Usage: lib_arcs.py RAW_LIB FLAT MODEL LATE_LIB EARLY_LIB EARLY_NAME

RAW_LIB is the model as written. FLAT and MODEL hold the clock-to-output
arrivals and port slews of the flat block and of RAW_LIB in a wrapper, timed
with the same constraints (lines 'arrival PORT CLOCK EDGE TO MIN_MAX PS' and
'slew PORT TO MIN_MAX PS', as flow/views.tcl writes them). Each table of a
clock-to-output arc is moved by the difference between the flat block and the
model at that load: the late library by the latest arrival and slew, the
early library by the earliest. An output transition that the flat block never
makes is taken out of both. Any arc of one side that the other lacks stops
the script.
"""

import re
import sys

TABLE = re.compile(r'(?P<head>(?P<kind>cell_rise|cell_fall|rise_transition|fall_transition)'
                   r'\((?P<template>[^)]*)\) \{\n(?P<body>(?:.*\n)*?)\s*\}\n)')
VALUES = re.compile(r'values\("([^"]*)"\)')


def read_points(path):
    arrivals = {}
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == 'arrival' and len(fields) == 7:
                    _, port, clock, edge, to, min_max, value = fields
                    arrivals[(port.strip('{}'), clock, edge, to, min_max)] = float(value)
                elif fields[0] == 'slew' and len(fields) == 5:
                    _, port, to, min_max, value = fields
                    slews[(port.strip('{}'), to, min_max)] = float(value)
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f'{path}:{number}: unread line: {line.strip()}')
    if not arrivals:
        sys.exit(f'{path}: no arrivals')
    return arrivals, slews


def move_values(text, offset, floor=None):
    def shift(match):
        numbers = []
        for item in match.group(1).split(','):
            value = float(item) + offset
            if floor is not None:
                value = max(value, floor)
            numbers.append(f'{value:.5f}')
        return 'values("' + ','.join(numbers) + '")'
    moved, count = VALUES.subn(shift, text)
    if count != 1:
        raise ValueError(f'a table with {count} value lines')
    return moved


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    raw_path, flat_path, model_path, late_path, early_path, early_name = sys.argv[1:]
    text = open(raw_path).read()
    flat, flat_slews = read_points(flat_path)
    model, model_slews = read_points(model_path)

    pins = list(re.finditer(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', text, flags=re.S | re.M))
    if not pins:
        sys.exit(f'{raw_path}: no pins')
    late_parts = []
    early_parts = []
    position = 0
    arcs = set()
    moved = {'late': [], 'early': []}
    removed = []
    for pin in pins:
        port = pin.group(1)
        late_parts.append(text[position:pin.start()])
        early_parts.append(text[position:pin.start()])
        position = pin.end()
        block = pin.group(0)
        groups = list(re.finditer(r'^      timing\(\) \{\n.*?^      \}\n', block, flags=re.S | re.M))
        # write_timing_model writes a pin's timing groups in an order that
        # changes from run to run, so they are written sorted by clock,
        # type and text.
        for before, after in zip(groups, groups[1:]):
            if block[before.end():after.start()].strip():
                sys.exit(f'{raw_path}: pin {port} has text between its timing groups')
        sorted_groups = []
        for group in groups:
            body = group.group(0)
            kind = re.search(r'timing_type : (\w+);', body).group(1)
            related = re.search(r'related_pin : "([^"]+)";', body)
            related = related.group(1) if related else ''
            sorted_groups.append(((related, kind, body), body, kind, related))
        sorted_groups.sort(key=lambda item: item[0])
        head = block[:groups[0].start()] if groups else block
        tail = block[groups[-1].end():] if groups else ''
        late_block = [head]
        early_block = [head]
        for _, body, kind, clock in sorted_groups:
            if kind not in ('rising_edge', 'falling_edge'):
                late_block.append(body)
                early_block.append(body)
                continue
            edge = 'rise' if kind == 'rising_edge' else 'fall'
            arcs.add((port, clock, edge))
            sides = {'late': [], 'early': []}
            last = 0
            for table in TABLE.finditer(body):
                for side in sides:
                    sides[side].append(body[last:table.start()])
                last = table.end()
                name = table.group('kind')
                to = 'rise' if 'rise' in name else 'fall'
                points = {mm: flat.get((port, clock, edge, to, mm)) for mm in ('min', 'max')}
                if points['min'] is None and points['max'] is None:
                    if name.startswith('cell_'):
                        removed.append(f'{port} {to} from {clock} {edge}')
                    continue
                references = {mm: model.get((port, clock, edge, to, mm)) for mm in ('min', 'max')}
                for mm in ('min', 'max'):
                    if points[mm] is None:
                        other = 'max' if mm == 'min' else 'min'
                        if name.startswith('cell_'):
                            print(f'NOTE {port} {to} from {clock} {edge}: no {mm} path in the flat block; '
                                  f'its {other} path stands for it on both sides')
                        points[mm] = points[other]
                        references[mm] = references[other]
                for side, mm in (('late', 'max'), ('early', 'min')):
                    if name.startswith('cell_'):
                        if references[mm] is None:
                            sys.exit(f'{port} {to} from {clock} {edge}: the written model has no {mm} arrival')
                        offset = points[mm] - references[mm]
                        moved[side].append((abs(offset), offset, f'{port} {to} {clock} {edge}'))
                        sides[side].append(move_values(table.group(0), offset))
                    else:
                        key = (port, to, mm)
                        if key not in flat_slews or key not in model_slews:
                            sys.exit(f'{port} {to}: no {mm} slew on one side')
                        offset = flat_slews[key] - model_slews[key]
                        sides[side].append(move_values(table.group(0), offset, floor=1.0))
            for side in sides:
                sides[side].append(body[last:])
            if not any(TABLE.search(part) for part in sides['late']):
                sys.exit(f'{port} from {clock} {edge}: the flat block has no path for this arc')
            late_block.append(''.join(sides['late']))
            early_block.append(''.join(sides['early']))
        late_block.append(tail)
        early_block.append(tail)
        late_parts.append(''.join(late_block))
        early_parts.append(''.join(early_block))
    late_parts.append(text[position:])
    early_parts.append(text[position:])

    for key in flat:
        port, clock, edge = key[:3]
        if (port, clock, edge) not in arcs:
            sys.exit(f'{port} from {clock} {edge}: a flat path without an arc in the model')

    late = ''.join(late_parts)
    early = ''.join(early_parts)
    early, count = re.subn(r'^library \(\S+\) \{', f'library ({early_name}) {{', early, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{raw_path}: no library line')
    with open(late_path, 'w') as handle:
        handle.write(late)
    with open(early_path, 'w') as handle:
        handle.write(early)
    for side in ('late', 'early'):
        items = sorted(moved[side], reverse=True)
        worst = items[0] if items else (0.0, 0.0, 'none')
        print(f'lib_arcs: {side}: {len(items)} clock-to-output tables moved, '
              f'largest {worst[1]:+.1f} ps ({worst[2]})')
    for item in removed:
        print(f'lib_arcs: no flat path, transition taken out: {item}')


if __name__ == '__main__':
    main()
