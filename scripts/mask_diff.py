#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_hold import entries, read_sections, split_entry, tokens_of  # noqa: E402

MASKS = ['li1', 'mcon', 'met1', 'via', 'met2', 'via2', 'met3', 'via3', 'met4', 'via4', 'met5']


def via_shapes(tech_lef, lines, spans, units):
    """Rectangles of each via by layer, relative to its origin, in DEF units."""
    shapes = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r'^VIA (\w+) DEFAULT\s*\n(.*?)^END \1', text, re.S | re.M):
        layer = None
        for line in body.split('\n'):
            match = re.match(r'\s*LAYER (\w+)', line)
            if match:
                layer = match.group(1)
            match = re.match(r'\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)', line)
            if match:
                box = [round(float(value) * units) for value in match.groups()]
                shapes.setdefault(name, []).append((layer, tuple(box)))
    if 'VIAS' in spans:
        for line in lines[spans['VIAS'][0] + 1:spans['VIAS'][1]]:
            if not line.strip():
                continue
            match = re.match(r'^\s*- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\w+) (\w+) (\w+)\s+'
                             r'\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?\s*;', line)
            if not match:
                raise SystemExit(f'mask diff: unread via definition: {line.strip()}')
            name = match.group(1)
            width, height = int(match.group(2)), int(match.group(3))
            bottom, cut, top = match.group(4), match.group(5), match.group(6)
            space_x, space_y = int(match.group(7)), int(match.group(8))
            enclosure = [int(match.group(index)) for index in range(9, 13)]
            rows = int(match.group(13) or 1)
            columns = int(match.group(14) or 1)
            total_x = columns * width + (columns - 1) * space_x
            total_y = rows * height + (rows - 1) * space_y
            boxes = []
            for row in range(rows):
                for column in range(columns):
                    x = -total_x // 2 + column * (width + space_x)
                    y = -total_y // 2 + row * (height + space_y)
                    boxes.append((cut, (x, y, x + width, y + height)))
            boxes.append((bottom, (-total_x // 2 - enclosure[0], -total_y // 2 - enclosure[1],
                                   total_x // 2 + enclosure[0], total_y // 2 + enclosure[1])))
            boxes.append((top, (-total_x // 2 - enclosure[2], -total_y // 2 - enclosure[3],
                                total_x // 2 + enclosure[2], total_y // 2 + enclosure[3])))
            shapes[name] = boxes
    return shapes


def special_shapes(name, text, vias):
    """Rectangles and vias of a special net: paths have no end extension."""
    tokens = tokens_of(text)
    rects, placed = [], []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ('ROUTED', 'FIXED', 'COVER', 'SHIELD') or token == 'NEW':
            if token == 'SHIELD':
                position += 1
            layer = tokens[position + 1]
            width = int(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == '+' and tokens[position + 1] == 'SHAPE':
                position += 3
            point = None
            while position < len(tokens) and tokens[position] not in ('NEW', '+', ';'):
                if tokens[position] == '(':
                    close = tokens.index(')', position)
                    values = tokens[position + 1:close]
                    x = point[0] if values[0] == '*' else int(values[0])
                    y = point[1] if values[1] == '*' else int(values[1])
                    if point is not None:
                        half = width // 2
                        if x == point[0]:
                            rects.append((layer, (x - half, min(y, point[1]), x + half, max(y, point[1]))))
                        elif y == point[1]:
                            rects.append((layer, (min(x, point[0]), y - half, max(x, point[0]), y + half)))
                        else:
                            raise SystemExit(f'mask diff: special net {name}: a diagonal segment')
                    point = (x, y)
                    position = close + 1
                elif tokens[position] in vias:
                    placed.append((tokens[position], point))
                    position += 1
                else:
                    raise SystemExit(f'mask diff: special net {name}: unread token {tokens[position]}')
            continue
        if token == 'RECT' and position > 0 and tokens[position - 1] == '+':
            layer = tokens[position + 1]
            values = [int(value) for value in (tokens[position + 3], tokens[position + 4], tokens[position + 7], tokens[position + 8])]
            rects.append((layer, tuple(values)))
            position += 10
            continue
        position += 1
    return rects, placed


def layout_of(path, tech_lef):
    from eco_hold import shapes_of, technology
    lines, spans = read_sections(path)
    units = next(int(line.split()[3]) for line in lines if line.startswith('UNITS DISTANCE MICRONS'))
    widths, via_layers, rules = technology(tech_lef, lines, spans)
    vias = via_shapes(tech_lef, lines, spans, units)
    boxes = {}
    wiring = {}

    def add(layer, box):
        boxes.setdefault(layer, []).append(kdb.Box(*box))

    def add_via(name, point):
        if name not in vias:
            raise SystemExit(f'mask diff: via {name} has no geometry')
        for layer, (x1, y1, x2, y2) in vias[name]:
            add(layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))

    for name, text in entries(lines, *spans['NETS']):
        name, connections, attributes, paths = split_entry(text)
        rule_name = next((value[0] for keyword, value in attributes if keyword == 'NONDEFAULTRULE'), None)
        rects, placed = shapes_of(name, paths, widths, via_layers, rules.get(rule_name, {}) if rule_name else {})
        wiring[name] = sorted(rects) + sorted((layer, x, y, via) for layer, x, y, via in placed)
        for layer, box in rects:
            add(layer, box)
        for layer, x, y, via in placed:
            add_via(via, (x, y))
    for name, text in entries(lines, *spans['SPECIALNETS']):
        rects, placed = special_shapes(name, text, vias)
        for layer, box in rects:
            add(layer, box)
        for via, point in placed:
            add_via(via, point)
    components = [line.strip() for line in lines[spans['COMPONENTS'][0] + 1:spans['COMPONENTS'][1]] if line.strip()]
    pins = '\n'.join(lines[spans['PINS'][0]:spans['PINS'][1] + 1])
    return units, boxes, components, pins, wiring


GDS_LAYERS = {'li1': (67, 20), 'mcon': (67, 44), 'met1': (68, 20), 'via': (68, 44), 'met2': (69, 20),
              'via2': (69, 44), 'met3': (70, 20), 'via3': (70, 44), 'met4': (71, 20), 'via4': (71, 44), 'met5': (72, 20)}


def gds_compare(base_path, patched_path):
    """Drawn shapes of each layer, cells included, compared by XOR of the flattened layouts."""
    result = {}
    layouts = []
    for path in (base_path, patched_path):
        layout = kdb.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise SystemExit(f'mask diff: {path} has {len(layout.top_cells())} top cells')
        layouts.append(layout)
    store = kdb.DeepShapeStore()
    for name, (layer, datatype) in GDS_LAYERS.items():
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                raise SystemExit(f'mask diff: layer {name} ({layer}/{datatype}) is missing')
            regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        result[name] = (difference.count(), difference.area() * layouts[0].dbu * layouts[0].dbu)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('patched')
    parser.add_argument('--base-gds')
    parser.add_argument('--patched-gds')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--frozen', default='', help='comma-separated layers that must not change')
    parser.add_argument('--nets', help='the nets that were routed again; every other net must keep its wiring')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    units, base, base_components, base_pins, base_wiring = layout_of(args.base, args.tech_lef)
    _, patched, patched_components, patched_pins, patched_wiring = layout_of(args.patched, args.tech_lef)
    lines = [f'masks: {args.patched} against {args.base}', '']
    lines.append(f'{"layer":<7} {"base shapes":>12} {"patched shapes":>15} {"changed polygons":>17} {"changed um2":>12}')
    changed = []
    for layer in MASKS + sorted((set(base) | set(patched)) - set(MASKS)):
        if layer not in base and layer not in patched:
            continue
        old = kdb.Region(base.get(layer, []))
        new = kdb.Region(patched.get(layer, []))
        difference = old.merged() ^ new.merged()
        area = difference.area() / units / units
        polygons = difference.count()
        lines.append(f'{layer:<7} {len(base.get(layer, [])):>12} {len(patched.get(layer, [])):>15} {polygons:>17} {area:>12.3f}')
        if polygons:
            changed.append(layer)
    lines.append('')
    lines.append(f'wiring changed on: {", ".join(changed) or "none"}')
    if args.base_gds and args.patched_gds:
        drawn = gds_compare(args.base_gds, args.patched_gds)
        lines.append('')
        lines.append('drawn layers with the cells, from the GDS')
        lines.append(f'{"layer":<7} {"changed polygons":>17} {"changed um2":>12}')
        for layer, (polygons, area) in drawn.items():
            lines.append(f'{layer:<7} {polygons:>17} {area:>12.3f}')
        drawn_changed = [layer for layer, (polygons, _) in drawn.items() if polygons]
        lines.append(f'masks changed: {", ".join(drawn_changed) or "none"}')
        # the drawn layers decide the masks: a via's landing pad on li1 lies inside the cell's own pin
        changed = drawn_changed
    failures = []
    if base_components != patched_components:
        moved = len(set(base_components) ^ set(patched_components))
        failures.append(f'{moved} component lines differ')
    if base_pins != patched_pins:
        failures.append('the pins differ')
    if args.nets:
        rerouted = set(open(args.nets).read().split())
        moved = sorted(name for name in set(base_wiring) | set(patched_wiring)
                       if name not in rerouted and base_wiring.get(name) != patched_wiring.get(name))
        lines.append(f'nets: {len(rerouted)} routed again, {len(moved)} other nets with other wiring'
                     + (f' ({", ".join(moved[:5])})' if moved else ''))
        if moved:
            failures.append(f'{len(moved)} nets that were not to be routed have other wiring')
    frozen = [layer for layer in args.frozen.split(',') if layer]
    for layer in frozen:
        if layer in changed:
            failures.append(f'frozen layer {layer} changed')
    lines.append(f'components: {"same" if base_components == patched_components else "DIFFERENT"}, pins: {"same" if base_pins == patched_pins else "DIFFERENT"}')
    lines.append(f'result: {"FAIL " + "; ".join(failures) if failures else "PASS"}')
    Path(args.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
