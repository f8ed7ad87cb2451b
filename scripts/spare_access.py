#!/usr/bin/env python3
# A group's own tie net is counted apart from other nets, since a fix cuts its stubs anyway.

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_hold import entries, read_sections, shapes_of, split_entry, technology  # noqa: E402

LAYERS = ('met1', 'met2')
BUCKET = 20000


def cell_pins(cell_lef, masters):
    """li1 rectangles of the signal pins of each master, in microns, with the master's size."""
    text = open(cell_lef).read()
    pins = {}
    for master in masters:
        body = re.search(rf'^MACRO {master}\s*\n(.*?)^END {master}\s*$', text, re.S | re.M)
        if not body:
            raise SystemExit(f'spare access: {master} is not in {cell_lef}')
        size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body.group(1))
        shapes = []
        for name, pin in re.findall(r'^\s*PIN (\S+)\s*\n(.*?)^\s*END \1', body.group(1), re.S | re.M):
            if not re.search(r'USE SIGNAL', pin):
                continue
            layer = None
            for line in pin.split('\n'):
                match = re.match(r'\s*LAYER (\w+)', line)
                if match:
                    layer = match.group(1)
                match = re.match(r'\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', line)
                if match and layer == 'li1':
                    shapes.append((name, tuple(float(value) for value in match.groups())))
        pins[master] = ((float(size.group(1)), float(size.group(2))), shapes)
    return pins


def placed(box, origin, orient, size, units):
    """A master rectangle in DEF units at a placement."""
    x0, y0, x1, y1 = box
    width, height = size
    if orient == 'N':
        corners = (x0, y0, x1, y1)
    elif orient == 'FS':
        corners = (x0, height - y1, x1, height - y0)
    elif orient == 'S':
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == 'FN':
        corners = (width - x1, y0, width - x0, y1)
    else:
        raise SystemExit(f'spare access: orientation {orient} is not handled')
    return (origin[0] + round(corners[0] * units), origin[1] + round(corners[1] * units),
            origin[0] + round(corners[2] * units), origin[1] + round(corners[3] * units))


def via_shapes(tech_lef, lines, spans, units):
    """Metal rectangles of each via about its origin, by layer, in DEF units."""
    shapes = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r'^VIA (\w+) DEFAULT\s*\n(.*?)^END \1', text, re.S | re.M):
        layer = None
        rects = []
        for line in body.split('\n'):
            match = re.match(r'\s*LAYER (\w+)', line)
            if match:
                layer = match.group(1)
            match = re.match(r'\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', line)
            if match and layer in LAYERS:
                rects.append((layer, tuple(round(float(value) * units) for value in match.groups())))
        shapes[name] = rects
    if 'VIAS' in spans:
        for line in lines[spans['VIAS'][0] + 1:spans['VIAS'][1]]:
            match = re.match(r'^\s*- (\S+) .*\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\w+) \w+ (\w+) .*\+ CUTSPACING (\d+) (\d+) '
                             r'.*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*\+ ROWCOL (\d+) (\d+)', line)
            if not match:
                continue
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = match.groups()[1:]
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            rects = []
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                if layer in LAYERS:
                    rects.append((layer, (-width // 2 - int(ex), -height // 2 - int(ey), width // 2 + int(ex), height // 2 + int(ey))))
            shapes[match.group(1)] = rects
    return shapes


def overlap_area(box, others):
    """Area of a box under the union of other boxes."""
    clipped = []
    for other in others:
        x0, y0 = max(box[0], other[0]), max(box[1], other[1])
        x1, y1 = min(box[2], other[2]), min(box[3], other[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    if not clipped:
        return 0
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_room(path):
    room = {}
    for line in open(path):
        match = re.match(r'^(g\d+)\s+([\d.]+)%\s+(\S+)', line)
        if match:
            room[match.group(1)] = (float(match.group(2)), match.group(3))
    if not room:
        raise SystemExit(f'spare access: {path} holds no group')
    return room


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--cell-lef', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--tie', default='sky130_fd_sc_hd__conb_1', help='master of the tie cell of a group')
    parser.add_argument('--room', help='spare room report of the route stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--pick', type=int, default=0, help='groups to pick for trial fixes')
    parser.add_argument('--apart', type=float, default=400.0, help='least distance in um between picked groups')
    parser.add_argument('--picked', help='file for the names of the picked groups')
    args = parser.parse_args()

    lines, spans = read_sections(args.def_file)
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', '\n'.join(lines[:200]), re.M).group(1))
    components = []
    pattern = re.compile(rf'^\s*-\s+({re.escape(args.prefix)}(g\d+)_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    for line in lines[spans['COMPONENTS'][0] + 1:spans['COMPONENTS'][1]]:
        match = pattern.match(line)
        if match:
            name, group, master, x, y, orient = match.groups()
            components.append((name, group, master, (int(x), int(y)), orient))
    if not components:
        raise SystemExit(f'spare access: no spare cell in {args.def_file}')
    masters = cell_pins(args.cell_lef, sorted({item[2] for item in components}))

    groups = {}
    for name, group, master, origin, orient in components:
        size, shapes = masters[master]
        entry = groups.setdefault(group, {'pins': [], 'box': None})
        for pin, box in shapes:
            rect = placed(box, origin, orient, size, units)
            entry['pins'].append((f'{name}/{pin}', rect))
            old = entry['box']
            entry['box'] = rect if old is None else (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
    buckets = {}
    for group, entry in groups.items():
        x0, y0, x1, y1 = entry['box']
        for column in range(x0 // BUCKET, x1 // BUCKET + 1):
            for row in range(y0 // BUCKET, y1 // BUCKET + 1):
                buckets.setdefault((column, row), []).append(group)

    # wiring over the group boxes, by net
    widths, vias, rules = technology(args.tech_lef, lines, spans)
    via_metal = via_shapes(args.tech_lef, lines, spans, units)
    found = {group: {layer: [] for layer in LAYERS} for group in groups}
    tie_cells = {name: group for name, group, master, _, _ in components if master == args.tie}
    ties = {}
    for _, text in entries(lines, *spans['NETS']):
        if '+ ROUTED' not in text and '+ FIXED' not in text:
            continue
        name, connections, attributes, paths = split_entry(text)
        for connection in connections:
            cell = connection.split()[1].replace('\\', '')
            if cell in tie_cells:
                ties[tie_cells[cell]] = name
        rule_name = next((value[0] for keyword, value in attributes if keyword == 'NONDEFAULTRULE'), None)
        rule = rules.get(rule_name, {}) if rule_name else {}
        rects, via_list = shapes_of(name, paths, widths, vias, rule)
        shapes = [(layer, box) for layer, box in rects if layer in LAYERS]
        for _, x, y, via in via_list:
            if via not in via_metal:
                raise SystemExit(f'spare access: net {name}: via {via} has no known shape')
            shapes.extend((layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in via_metal[via])
        for layer, box in shapes:
            near = set()
            for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    near.update(buckets.get((column, row), ()))
            for group in near:
                x0, y0, x1, y1 = groups[group]['box']
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    found[group][layer].append((name, box))

    room = read_room(args.room) if args.room else {}
    rows = []
    for group in sorted(groups):
        pins = groups[group]['pins']
        total = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in pins)
        figures = {}
        for layer in LAYERS:
            others = [box for name, box in found[group][layer] if name != ties.get(group)]
            tie = [box for name, box in found[group][layer] if name == ties.get(group)]
            covered = sum(overlap_area(box, others) for _, box in pins)
            touched = len({pin for pin, box in pins if overlap_area(box, others) > 0})
            own = sum(overlap_area(box, tie) for _, box in pins)
            figures[layer] = (100.0 * covered / total, touched, 100.0 * own / total)
        x0, y0, x1, y1 = groups[group]['box']
        usage, usage_layer = room.get(group, (float('nan'), '-'))
        rows.append((group, len({pin for pin, _ in pins}), figures, ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units), usage, usage_layer))

    with open(args.report, 'w') as report:
        report.write(f'{"group":6} {"pins":>4} {"met1":>6} {"pins":>4} {"met2":>6} {"pins":>4} {"tie1":>6} {"tie2":>6} '
                     f'{"usage":>7} {"layer":>5} {"x":>8} {"y":>8}\n')
        for group, count, figures, centre, usage, usage_layer in rows:
            report.write(f'{group:6} {count:4d} {figures["met1"][0]:5.1f}% {figures["met1"][1]:4d} {figures["met2"][0]:5.1f}% '
                         f'{figures["met2"][1]:4d} {figures["met1"][2]:5.1f}% {figures["met2"][2]:5.1f}% {usage:6.1f}% {usage_layer:>5} '
                         f'{centre[0]:8.1f} {centre[1]:8.1f}\n')
        met1 = [row for row in rows if row[2]['met1'][1] > 0]
        worst = max(rows, key=lambda row: row[2]['met1'][0] + row[2]['met2'][0])
        report.write(f'groups with met1 of other nets over a pin: {len(met1)} of {len(rows)}; most metal over the pins: '
                     f'{worst[0]} (met1 {worst[2]["met1"][0]:.1f}%, met2 {worst[2]["met2"][0]:.1f}%)\n')
    print(open(args.report).read().split('\n')[-2])

    # Trial groups: the fullest gcell first, then the most metal over the pins, alternately, each far
    # enough from those picked to lie in another part of the queues or bands.
    if args.pick:
        if not room:
            raise SystemExit('spare access: picking needs the spare room report')
        by_usage = sorted(rows, key=lambda row: -row[4])
        by_metal = sorted(rows, key=lambda row: -(row[2]['met1'][0] + row[2]['met2'][0]))
        picked = []
        reasons = []
        while len(picked) < args.pick:
            order, reason = (by_usage, 'usage') if len(picked) % 2 == 0 else (by_metal, 'metal over pins')
            candidates = [row for row in order if row[0] not in picked and all(
                math.dist(row[3], other[3]) >= args.apart for other in rows if other[0] in picked)]
            if not candidates:
                candidates = [row for row in order if row[0] not in picked]
            if not candidates:
                break
            picked.append(candidates[0][0])
            reasons.append(reason)
        for group, reason in zip(picked, reasons):
            print(f'picked {group} by {reason}')
        if args.picked:
            Path(args.picked).write_text('\n'.join(picked) + '\n')


if __name__ == '__main__':
    main()
