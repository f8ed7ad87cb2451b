#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
SIGNAL_LAYERS = ['met1', 'met2', 'met3', 'met4']
ORIENTS = {'N', 'S', 'FN', 'FS'}
EDGE = 40.0
SPACING = 50.0
START_TOLERANCE = 1.5
# the densest placed region of a layout that routed with no violation was 77.3%; the densest of a
# layout that was never routed was 79.2%
REGION_LIMIT = 78.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHAINS = 8
# an enable that repair left unbuffered shows thousands of loads on one net
SCAN_ENABLE_FANOUT = 64


class Miss(Exception):
    pass


def settings(path):
    script = 'source {%s}\nforeach name [lsort [info globals]] {\n' \
             '  if {[string is upper [string index $name 0]] && ![array exists ::$name]} {\n' \
             '    puts "$name=[set ::$name]"\n  }\n}\n' % path
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Miss('cannot read %s: %s' % (path, result.stderr.strip()))
    return dict(line.split('=', 1) for line in result.stdout.splitlines() if '=' in line)


def read_lef(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss('cannot read %s: %s' % (path, error))
    for block in re.finditer(r'^MACRO (\S+)(.*?)^END\s+\1\b', text, re.S | re.M):
        name, body = block.groups()
        size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
        kind = re.search(r'CLASS\s+([^;]+);', body)
        pins = {}
        for pin in re.finditer(r'PIN (\S+)(.*?)END\s+\1\s', body, re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r'DIRECTION (\w+)', pin_body)
            shapes = []
            layer = None
            for item in re.finditer(r'LAYER (\S+)|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', pin_body):
                if item.group(1):
                    layer = item.group(1)
                else:
                    shapes.append((layer,) + tuple(float(v) for v in item.groups()[1:]))
            pins[pin_name] = (direction.group(1) if direction else 'INOUT', shapes)
        masters[name] = {
            'width': float(size.group(1)), 'height': float(size.group(2)),
            'class': ' '.join(kind.group(1).split()) if kind else '', 'pins': pins}


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(buffer)
            buffer = []


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise Miss('cannot read %s: %s' % (path, error))
    design = {'components': {}, 'pins': {}, 'nets': {}, 'special': defaultdict(list), 'vias': {},
              'rows': [], 'units': 1000.0, 'die': None}
    section = None
    body = []
    for line in lines:
        word = line.split()[:1]
        if not word:
            continue
        word = word[0]
        if section:
            if word == 'END' and line.split()[1:2] == [section]:
                design[section] = body
                section = None
                body = []
            else:
                body.append(line)
            continue
        if word in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS'):
            section = word
        elif word == 'UNITS':
            design['units'] = float(line.split()[3])
        elif word == 'DIEAREA':
            numbers = [float(v) for v in re.findall(r'-?\d+', line)]
            design['die'] = numbers[:4]
        elif word == 'ROW':
            fields = line.split()
            design['rows'].append((float(fields[3]), float(fields[4]), int(fields[7]), int(fields[9]), float(fields[11])))
    if design['die'] is None or 'COMPONENTS' not in design:
        raise Miss('%s has no die area or no components' % path)
    unit = design['units']
    design['die'] = [v / unit for v in design['die']]
    for text in statements(design.pop('COMPONENTS')):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', text)
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text)
        name, master, _ = match.groups()
        design['components'][unescape(name)] = {
            'master': master,
            'place': (float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4)) if place else None}
    for text in statements(design.pop('PINS', [])):
        match = re.match(r'\s*-\s+(\S+)', text)
        layer = re.search(r'LAYER\s+(\S+)', text)
        place = re.search(r'(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
        use = re.search(r'USE\s+(\w+)', text)
        design['pins'][unescape(match.group(1))] = {
            'layer': layer.group(1) if layer else None,
            'place': (float(place.group(2)) / unit, float(place.group(3)) / unit) if place else None,
            'use': use.group(1) if use else 'SIGNAL'}
    for text in statements(design.pop('VIAS', [])):
        match = re.match(r'\s*-\s+(\S+)', text)
        layers = re.search(r'LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', text)
        if match and layers:
            design['vias'][match.group(1)] = layers.groups()
    for text in statements(design.pop('NETS', [])):
        match = re.match(r'\s*-\s+(\S+)', text)
        head = text.split('+')[0]
        pins = [(unescape(c), p) for c, p in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
        routed = re.findall(r'(?:ROUTED|NEW)\s+(\w+)', text)
        design['nets'][unescape(match.group(1))] = {'pins': pins, 'layers': set(routed)}
    for text in statements(design.pop('SPECIALNETS', [])):
        net = re.match(r'\s*-\s+(\S+)', text).group(1)
        for x, y, via in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z]\w*)', text):
            design['special'][net].append((via, float(x) / unit, float(y) / unit))
    return design


def placed_box(component, master):
    x, y, orient = component['place']
    width, height = master['width'], master['height']
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(shape, master, component):
    x, y, orient = component['place']
    width, height = master['width'], master['height']
    _, x0, y0, x1, y1 = shape
    if orient in ('S', 'FN'):
        x0, x1 = width - x1, width - x0
    if orient in ('S', 'FS'):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self, pending=frozenset()):
        self.failed = 0
        self.open = 0
        self.pending = pending

    def report(self, name, misses, detail, key=None):
        if misses and key in self.pending:
            self.open += 1
            print('OPEN %s: %s, listed in signoff/pending as %s' % (name, detail, key))
            for miss in misses[:10]:
                print('     %s' % miss)
        elif misses:
            self.failed += 1
            print('FAIL %s: %s' % (name, detail))
            for miss in misses[:10]:
                print('     %s' % miss)
            if len(misses) > 10:
                print('     and %d more' % (len(misses) - 10))
        else:
            print('PASS %s: %s' % (name, detail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', nargs='?', default=os.path.join(ROOT, 'build/benguela_sga/place/benguela_sga.def'))
    parser.add_argument('--settings', default=os.path.join(ROOT, 'flow/settings.tcl'))
    parser.add_argument('--pending', default=os.path.join(ROOT, 'signoff/pending'))
    parser.add_argument('--limits', default=os.path.join(ROOT, 'signoff/benguela_sga.limits.toml'))
    args = parser.parse_args()

    config = settings(args.settings)
    masters = {}
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'sky130A/libs.ref')
    cell_lef = os.environ.get('CELL_LEF', os.path.join(kit, 'sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef'))
    macro_lefs = os.environ.get('MACRO_LEFS', ' '.join(
        os.path.join(kit, 'sky130_sram_macros/lef/%s.lef' % name)
        for name in ('sky130_sram_1kbyte_1rw1r_32x256_8', 'sky130_sram_2kbyte_1rw1r_32x512_8'))).split()
    for path in [cell_lef] + macro_lefs:
        read_lef(path, masters)
    design = read_def(args.def_file)
    try:
        pending = {line.split()[0] for line in open(args.pending) if line.strip() and not line.startswith('#')}
    except OSError as error:
        raise Miss('cannot read %s: %s' % (args.pending, error))
    check = Check(pending)
    try:
        with open(args.limits, 'rb') as file:
            goals = tomllib.load(file).get('goal', [])
        die_limit = float(next(goal['max'] for goal in goals if goal.get('figure') == 'die_area_um2'))
    except (OSError, tomllib.TOMLDecodeError, StopIteration, KeyError) as error:
        raise Miss('cannot read the die area goal from %s: %r' % (args.limits, error))
    halo = float(config['MACRO_BLOCKAGE_HALO'])

    unknown = sorted({c['master'] for c in design['components'].values() if c['master'] not in masters})
    if unknown:
        raise Miss('masters without a LEF view: %s' % ', '.join(unknown))

    # core from the rows
    if not design['rows']:
        raise Miss('the DEF has no rows')
    levels = sorted({y for _, y, _, _, _ in design['rows']})
    row_height = min(b - a for a, b in zip(levels, levels[1:])) / design['units']
    rows = [(x / design['units'], y / design['units'], count * step / design['units'], row_height)
            for x, y, count, _, step in design['rows']]
    # the core is the die less its margin in whole sites and rows, since the edge channels have no rows
    site_width = min(step for _, _, _, _, step in design['rows']) / design['units']
    margin = float(config['CORE_MARGIN'])
    margin_x = math.ceil(margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(margin / row_height - 1e-9) * row_height
    die = design['die']
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    outside = [r for r in rows if r[0] < core[0] - 1e-3 or r[1] < core[1] - 1e-3 or
               r[0] + r[2] > core[2] + 1e-3 or r[1] + r[3] > core[3] + 1e-3]
    if outside:
        raise Miss('%d rows lie outside the core %s' % (len(outside), core))

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    misses = []
    if abs(width / height / ASPECT - 1) > ASPECT_TOLERANCE:
        misses.append('die %.2f x %.2f um is %.3f:1' % (width, height, width / height))
    if width * height > die_limit:
        misses.append('die %.0f um2 above %.0f um2' % (width * height, die_limit))
    check.report('outline', misses, 'die %.2f x %.2f um (%.0f um2), %.3f:1 against %.1f:1 within %.0f%%' % (
        width, height, width * height, width / height, ASPECT, 100 * ASPECT_TOLERANCE), 'floorplan_outline')

    macros = {n: c for n, c in design['components'].items() if masters[c['master']]['class'].startswith('BLOCK')}
    cells = {n: c for n, c in design['components'].items() if not masters[c['master']]['class'].startswith('BLOCK')}
    if len(macros) != 14:
        raise Miss('expected 14 macros, found %d' % len(macros))
    unplaced = [n for n, c in macros.items() if c['place'] is None]
    if unplaced:
        raise Miss('unplaced macros: %s' % ', '.join(unplaced))
    boxes = {n: placed_box(c, masters[c['master']]) for n, c in macros.items()}

    # macro rows
    middle_y = (core[1] + core[3]) / 2
    south = sorted((n for n in boxes if boxes[n][1] - core[1] < 100), key=lambda n: boxes[n][0])
    north = sorted((n for n in boxes if core[3] - boxes[n][3] < 100), key=lambda n: boxes[n][0])
    middle = sorted((n for n in boxes if n not in south and n not in north), key=lambda n: boxes[n][0])
    south_top = max(boxes[n][3] for n in south)
    north_bottom = min(boxes[n][1] for n in north)
    middle_bottom = min(boxes[n][1] for n in middle)
    middle_top = max(boxes[n][3] for n in middle)
    misses = ['%s rows: %d south, %d middle, %d north' % ('macro', len(south), len(middle), len(north))] \
        if (len(south), len(middle), len(north)) != (5, 4, 5) else []
    check.report('macro rows', misses, 'five in the south row, four in the middle row, five in the north row')

    # orientation and read port
    misses = []
    for name, component in macros.items():
        master = masters[component['master']]
        orient = component['place'][2]
        if orient not in ORIENTS:
            misses.append('%s is turned (%s)' % (name, orient))
            continue
        read = [transform(s, master, component) for p, (d, shapes) in master['pins'].items()
                if p.startswith('dout1') for s in shapes]
        centre = sum((b[1] + b[3]) / 2 for b in read) / len(read)
        box = boxes[name]
        facing = 'north' if centre > (box[1] + box[3]) / 2 else 'south'
        toward_edge = config.get('EDGE_ROW_READ', 'band') == 'edge'
        if name in south and (facing == 'south') != toward_edge:
            misses.append('%s in the south row reads to the %s' % (name, facing))
        if name in north and (facing == 'north') != toward_edge:
            misses.append('%s in the north row reads to the %s' % (name, facing))
    check.report('macro orientation', misses, 'R0, MX, MY or R180 only, edge rows read toward the %s' % (
        'core edge' if config.get('EDGE_ROW_READ', 'band') == 'edge' else 'bands'))

    # distances
    misses = []
    for name, box in boxes.items():
        margin = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if margin < EDGE - 1e-3:
            misses.append('%s stands %.2f um from the core edge' % (name, margin))
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            A, B = boxes[a], boxes[b]
            gap = max(B[0] - A[2], A[0] - B[2], B[1] - A[3], A[1] - B[3])
            if gap < SPACING - 1e-3:
                misses.append('%s and %s stand %.2f um apart' % (a, b, gap))
    check.report('macro distances', misses, 'at least %.0f um from the core edge and %.0f um apart' % (EDGE, SPACING))

    # supply bars
    misses = []
    via4 = {v for v, layers in design['vias'].items() if layers[0] == 'met4' and layers[2] == 'met5'}
    for name, component in macros.items():
        master = masters[component['master']]
        for pin, net in (('vccd1', 'VPWR'), ('vssd1', 'VGND')):
            bars = [transform(s, master, component) for s in master['pins'][pin][1] if s[0] == 'met4']
            for bar in bars:
                count = sum(1 for via, x, y in design['special'].get(net, [])
                            if via in via4 and bar[0] <= x <= bar[2] and bar[1] <= y <= bar[3])
                if count < 2:
                    misses.append('%s %s bar at x %.2f has %d met5 vias' % (name, pin, bar[0], count))
    check.report('macro supply', misses, 'every met4 supply bar of every macro meets met5 straps')

    # keep-outs
    misses = []
    placed = {n: c for n, c in cells.items() if c['place']}
    keepouts = [(n, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for n, b in boxes.items()]
    for name, component in placed.items():
        box = placed_box(component, masters[component['master']])
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                misses.append('%s lies within %.0f um of %s' % (name, halo, macro))
    check.report('keep-outs', misses, '%d placed cells outside the %.0f um halos' % (len(placed), halo))

    # pins
    misses = []
    middle_x = (core[0] + core[2]) / 2
    south_gaps = gaps([boxes[n] for n in south])
    north_gaps = gaps([boxes[n] for n in north])
    # the south entry is the gap nearest the middle, the east one of two equally near
    south_entry = min(south_gaps, key=lambda g: (round(abs((g[0] + g[1]) / 2 - middle_x)), g[0] < middle_x))
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['place'] is None:
            misses.append('%s is not placed' % name)
            continue
        x, y = pin['place']
        side = min((abs(x - die[0]), 'west'), (abs(die[2] - x), 'east'), (abs(y - die[1]), 'south'),
                   (abs(die[3] - y), 'north'))[1]
        if re.match(r'desc[01]_', name):
            want, low, high, along = 'west', south_top, north_bottom, y
        elif name.startswith('h'):
            entry = next((g for g in north_gaps if g[0] <= x <= g[1]), (0, -1))
            want, low, high, along = 'north', entry[0], entry[1], x
        elif name in ('clk_core', 'rst_n'):
            centre = sum(south_entry) / 2
            want, low, high, along = 'south', centre - 25, centre + 25, x
        elif name == 'test_mode' or name.startswith('scan_'):
            want, low, high, along = 'south', south_entry[0], south_entry[1], x
        else:
            misses.append('%s has no side' % name)
            continue
        if side != want or not low <= along <= high:
            misses.append('%s at (%.2f, %.2f) is off its %s stretch %.2f-%.2f' % (name, x, y, want, low, high))
        if pin['layer'] not in SIGNAL_LAYERS:
            misses.append('%s is on %s' % (name, pin['layer']))
    check.report('pin sides', misses, 'descriptors west between the edge rows, AHB-Lite over north-row gaps, clock, reset and test in the south entry')

    # routing layers
    misses = []
    if (config.get('MIN_ROUTING_LAYER'), config.get('MAX_ROUTING_LAYER')) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        misses.append('settings route signals on %s-%s' % (config.get('MIN_ROUTING_LAYER'), config.get('MAX_ROUTING_LAYER')))
    for name, net in design['nets'].items():
        extra = net['layers'] - set(SIGNAL_LAYERS) - {'li1'}
        if extra:
            misses.append('%s is routed on %s' % (name, ', '.join(sorted(extra))))
    check.report('routing layers', misses, 'signals on met1 to met4')

    # utilization
    share = sum(1 for c in cells.values() if c['place']) / max(1, len(cells))
    row_area = sum(r[2] * r[3] for r in rows)
    taps = {n for n, c in cells.items() if 'WELLTAP' in masters[c['master']]['class']}
    if share < 0.5:
        area = sum(masters[c['master']]['width'] * masters[c['master']]['height']
                   for n, c in cells.items() if n not in taps)
        target = float(config['CORE_UTILIZATION'])
        utilization = 100 * area / row_area
        misses = []
        if not target <= utilization <= target + START_TOLERANCE:
            misses.append('%.1f%% against %.0f%% to %.1f%%' % (utilization, target, target + START_TOLERANCE))
        check.report('starting utilization', misses, '%.1f%% of the rows (%.0f um2 of %.0f um2)' % (
            utilization, area, row_area), 'floorplan_utilization')
    else:
        east = (boxes[middle[1]][2] + boxes[middle[2]][0]) / 2
        zone_east = boxes[middle[0]][0]
        regions = {
            'west zone': (core[0], south_top, zone_east, north_bottom),
            'south band': (zone_east, south_top, east, middle_bottom),
            'south east end': (east, south_top, core[2], middle_bottom),
            'north band': (zone_east, middle_top, east, north_bottom),
            'north east end': (east, middle_top, core[2], north_bottom)}
        free = defaultdict(float)
        used = defaultdict(float)
        for x, y, width, height in rows:
            for region, box in regions.items():
                left, right = max(x, box[0]), min(x + width, box[2])
                if right > left and box[1] <= y + height / 2 <= box[3]:
                    free[region] += (right - left) * height
        total = 0.0
        for name, component in placed.items():
            master = masters[component['master']]
            area = master['width'] * master['height']
            total += area
            box = placed_box(component, master)
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            for region, limits in regions.items():
                if limits[0] <= cx < limits[2] and limits[1] <= cy < limits[3]:
                    used[region] += area
                    break
        misses = []
        for region in regions:
            if not free[region]:
                misses.append('%s has no rows' % region)
                continue
            utilization = 100 * used[region] / free[region]
            print('     %-15s %6.1f%% of %9.0f um2' % (region, utilization, free[region]))
            if utilization > REGION_LIMIT:
                misses.append('%s at %.1f%%' % (region, utilization))
        check.report('utilization', misses, '%.1f%% overall, no region above %.0f%%' % (100 * total / row_area, REGION_LIMIT))

    # divider and chains
    netlist = Netlist(design, masters)
    check.report('divider loads', divider(netlist, cells), 'the divider flops drive only the two bypass muxes')
    if share < 0.5:
        print('SKIP scan chains and enable: they are stitched and buffered after global placement')
    else:
        check.report('scan chains', chains(netlist, cells), '%d chains from scan_in to scan_out, one clock tree each or a lockup latch between' % CHAINS)
        check.report('scan enable', scan_enable(netlist, cells),
                     'scan_en reaches every scan flop through a buffer tree, at most %d loads a net, never inverted' % SCAN_ENABLE_FANOUT)

    print('%d checks failed' % check.failed if check.failed else 'all checks passed')
    if check.open:
        print('%d checks open, listed in signoff/pending' % check.open)
    return 1 if check.failed else 0


def gaps(row):
    row = sorted(row)
    return [(a[2], b[0]) for a, b in zip(row, row[1:])]


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads = defaultdict(list)
        self.source = {}
        self.outputs = defaultdict(list)
        self.net_of = {}
        for name, net in design['nets'].items():
            for component, pin in net['pins']:
                if component == 'PIN':
                    continue
                self.net_of[(component, pin)] = name
                direction = self.master(component)['pins'].get(pin, ('INOUT',))[0]
                if direction == 'OUTPUT':
                    self.source[name] = (component, pin)
                    self.outputs[component].append(name)
                else:
                    self.loads[name].append((component, pin))
        self.roots = {}

    def master(self, component):
        return self.masters[self.design['components'][component]['master']]

    def name(self, component):
        return self.design['components'][component]['master']

    def sequential(self, component):
        pins = self.master(component)['pins']
        return any(p in pins for p in ('CLK', 'CLK_N', 'GATE', 'GATE_N')) or \
            self.master(component)['class'].startswith('BLOCK')

    def passing(self, component):
        return re.search(r'__(clk)?(buf|dly|inv)', self.name(component)) is not None

    def ports(self, net):
        return [p for c, p in self.design['nets'][net]['pins'] if c == 'PIN']

    def through_buffers(self, net):
        nets = [net]
        for current in nets:
            for component, pin in self.loads[current]:
                if self.passing(component):
                    nets.extend(n for n in self.outputs[component] if n not in nets)
        return nets

    def clock_root(self, net):
        path = []
        root = None
        while net is not None:
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            if self.ports(net):
                root = self.ports(net)[0]
                break
            if net not in self.source:
                break
            component = self.source[net][0]
            if 'mux2' in self.name(component):
                root = component
                break
            net = self.net_of.get((component, 'CLK' if 'dlclkp' in self.name(component) else 'A'))
        for item in path:
            self.roots[item] = root
        return root

    def clock_of(self, component):
        # an SRAM's read data leaves on its read port's clock
        pins = self.master(component)['pins']
        pin = next((p for p in ('CLK', 'CLK_N', 'clk1') if p in pins), None)
        return self.clock_root(self.net_of.get((component, pin)))


def divider(netlist, cells):
    loads, outputs, design = netlist.loads, netlist.outputs, netlist.design

    def is_mux(component):
        return 'mux2' in netlist.name(component)

    root = next((n for n, net in design['nets'].items() if ('PIN', 'clk_core') in net['pins']), None)
    if root is None:
        return ['no net on the clk_core pin']
    root_flops = {c for n in netlist.through_buffers(root) for c, p in loads[n] if p in ('CLK', 'CLK_N') and c in cells}
    clock_muxes = {c for c in cells if is_mux(c) and any(
        p in ('CLK', 'CLK_N', 'clk0', 'clk1') for n in outputs[c] for m in netlist.through_buffers(n) for _, p in loads[m])}

    def cone(flop):
        sinks = []
        seen = set()
        stack = list(outputs[flop])
        while stack:
            net = stack.pop()
            if netlist.ports(net):
                sinks.append(('PIN', net))
            for component, pin in loads[net]:
                if component in clock_muxes or netlist.sequential(component):
                    sinks.append((component, pin))
                elif component not in seen:
                    seen.add(component)
                    stack.extend(outputs[component])
        return sinks

    dividers = [f for f in root_flops if any(c in clock_muxes for c, _ in cone(f))]
    if not dividers:
        return ['no flop on the clk_core pin reaches a clock mux, so the divider cannot be found']
    misses = []
    muxes = set()
    for flop in sorted(dividers):
        for component, pin in cone(flop):
            if component in clock_muxes and pin in ('A0', 'A1'):
                muxes.add(component)
            elif component in dividers and pin == 'D':
                continue
            else:
                misses.append('%s drives %s/%s' % (flop, component, pin))
    if len(muxes) != 2:
        misses.append('the divider reaches %d clock muxes: %s' % (len(muxes), ', '.join(sorted(muxes))))
    print('     divider flops: %s' % ', '.join(sorted(dividers)))
    return misses


def chains(netlist, cells):
    misses = []
    scan = {c for c in cells if 'SCD' in netlist.master(c)['pins']}
    seen = set()
    for index in range(CHAINS):
        start = next((n for n, net in netlist.design['nets'].items()
                      if ('PIN', 'scan_in[%d]' % index) in net['pins']), None)
        if start is None:
            misses.append('scan_in[%d] drives nothing' % index)
            continue
        order = []
        net = start
        while True:
            reach = netlist.through_buffers(net)
            if any('scan_out[%d]' % index in netlist.ports(n) for n in reach):
                break
            nexts = [c for n in reach for c, p in netlist.loads[n] if p == 'SCD']
            latches = [c for n in reach for c, p in netlist.loads[n]
                       if 'dlxtn' in netlist.name(c) and p == 'D']
            if latches and not nexts:
                net = netlist.net_of.get((latches[0], 'Q'))
                order.append(latches[0])
                continue
            if len(nexts) != 1 or nexts[0] in seen:
                misses.append('chain %d breaks after %d flops (%d scan loads)' % (index, len(order), len(nexts)))
                order = None
                break
            seen.add(nexts[0])
            order.append(nexts[0])
            net = netlist.net_of.get((nexts[0], 'Q'))
            if net is None:
                misses.append('chain %d stops at %s, whose Q drives nothing' % (index, nexts[0]))
                order = None
                break
        if not order:
            if order is not None:
                misses.append('chain %d is empty' % index)
            continue
        trees = []
        for component in order:
            if 'dlxtn' in netlist.name(component):
                trees.append('latch')
            elif not trees or trees[-1] != netlist.clock_of(component):
                if trees and trees[-1] != 'latch':
                    misses.append('chain %d changes from %s to %s at %s without a lockup latch' % (
                        index, trees[-1], netlist.clock_of(component), component))
                trees.append(netlist.clock_of(component))
        roots = sorted({t for t in trees if t != 'latch'})
        if (index == CHAINS - 1) != (roots == ['hclk']):
            misses.append('chain %d runs on %s' % (index, ', '.join(map(str, roots))))
        last = order[-1]
        source = netlist.source.get(netlist.net_of.get((last, 'D')))
        if source is None or 'conb' in netlist.name(source[0]) or \
                (netlist.sequential(source[0]) and netlist.clock_of(source[0]) != netlist.clock_of(last)):
            misses.append('chain %d ends on %s, the first stage of a synchronizer' % (index, last))
        print('     chain %d: %5d flops on %s' % (index, len(order), ', '.join(map(str, roots))))
    missing = scan - seen
    if missing:
        misses.append('%d scan flops are in no chain, such as %s' % (len(missing), sorted(missing)[0]))
    return misses


def scan_enable(netlist, cells):
    start = next((n for n, net in netlist.design['nets'].items() if ('PIN', 'scan_en') in net['pins']), None)
    if start is None:
        return ['scan_en drives nothing']
    misses = []
    inverted = {start: False}
    nets = [start]
    for net in nets:
        loads = netlist.loads[net]
        if len(loads) > SCAN_ENABLE_FANOUT:
            misses.append('%s drives %d loads' % (net, len(loads)))
        for component, _ in loads:
            if netlist.passing(component):
                flip = re.search(r'__(clk)?inv', netlist.name(component)) is not None
                for output in netlist.outputs[component]:
                    if output not in inverted:
                        inverted[output] = inverted[net] != flip
                        nets.append(output)
    direct = sorted(c for c, _ in netlist.loads[start] if not netlist.passing(c))
    if direct:
        misses.append('the scan_en port drives %d cells itself, such as %s' % (len(direct), direct[0]))
    enables = {c: inverted[n] for n in nets for c, p in netlist.loads[n] if p == 'SCE'}
    scan = {c for c in cells if 'SCD' in netlist.master(c)['pins']}
    missing = sorted(scan - set(enables))
    if missing:
        misses.append('%d scan flops are off the scan_en tree, such as %s' % (len(missing), missing[0]))
    flipped = sorted(c for c, odd in enables.items() if odd)
    if flipped:
        misses.append('%d scan flops see scan_en inverted, such as %s' % (len(flipped), flipped[0]))
    widest = max(len(netlist.loads[n]) for n in nets)
    print('     scan_en tree: %d nets, %d enable pins, at most %d loads a net' % (len(nets), len(enables), widest))
    return misses


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Miss as error:
        print('FAIL input: %s' % error)
        sys.exit(2)
