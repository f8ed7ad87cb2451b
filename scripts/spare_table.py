#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

from check_floorplan import Miss, placed_box, read_lef, statements, unescape

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
PHYSICAL = re.compile(r'__(fill|decap|tapvpwrvgnd|fakediode)')


def spare_settings(path):
    script = 'source {%s}\nputs $SPARE_PREFIX\nputs $SPARE_REACH\nputs $SPARE_TIE\n' \
             'foreach {name count} $SPARE_MIX {puts "$name $count"}\n' % path
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    lines = result.stdout.split('\n')
    if result.returncode or len(lines) < 4:
        raise Miss('cannot read the spare settings of %s: %s' % (path, result.stderr.strip()))
    mix = Counter({lines[2]: 1})
    for line in lines[3:]:
        if line.strip():
            name, count = line.split()
            mix[name] += int(count)
    return lines[0], float(lines[1]), lines[2], mix


def read_layout(path):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise Miss('cannot read %s: %s' % (path, error.strerror))
    layout = {'units': None, 'components': {}, 'nets': {}, 'rows': []}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == 'END' and words[1:2] == [section]:
                layout[section] = body
                section = None
                body = []
            else:
                body.append(line)
        elif words[0] in ('COMPONENTS', 'NETS'):
            section = words[0]
        elif words[0] == 'UNITS':
            layout['units'] = float(words[3])
        elif words[0] == 'ROW':
            layout['rows'].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
    if not layout['units'] or not layout.get('COMPONENTS') or not layout['rows']:
        raise Miss('%s has no units, components or rows' % path)
    unit = layout['units']
    for text in statements(layout.pop('COMPONENTS')):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)', text)
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', text)
        if match:
            layout['components'][unescape(match.group(1))] = {
                'master': match.group(2),
                'place': (float(place.group(2)) / unit, float(place.group(3)) / unit, place.group(4)) if place else None}
    for text in statements(layout.pop('NETS', [])):
        match = re.match(r'\s*-\s+(\S+)', text)
        if not match:
            continue
        head = text.split('+')[0]
        use = re.search(r'\+\s+USE\s+(\w+)', text)
        layout['nets'][unescape(match.group(1))] = {
            'pins': [(unescape(c), p) for c, p in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)],
            'use': use.group(1) if use else 'SIGNAL'}
    layout['rows'] = [(x / unit, y / unit, count * step / unit) for x, y, count, step in layout['rows']]
    return layout


# regions as the floorplan check names them, with the pin strips and the south entry as channels
def region_finder(layout, masters):
    macros = {n: placed_box(c, masters[c['master']]) for n, c in layout['components'].items()
              if masters[c['master']]['class'].startswith('BLOCK') and c['place']}
    if len(macros) != 14:
        raise Miss('expected 14 placed macros, found %d' % len(macros))
    core_left = min(x for x, _, _ in layout['rows'])
    core_right = max(x + length for x, _, length in layout['rows'])
    low = min(b[1] for b in macros.values())
    high = max(b[3] for b in macros.values())
    south = [n for n, b in macros.items() if b[1] - low < 100]
    north = [n for n, b in macros.items() if high - b[3] < 100]
    middle = sorted((n for n in macros if n not in south and n not in north), key=lambda n: macros[n][0])
    south_top = max(macros[n][3] for n in south)
    north_bottom = min(macros[n][1] for n in north)
    middle_bottom = min(macros[n][1] for n in middle)
    middle_top = max(macros[n][3] for n in middle)
    east = (macros[middle[1]][2] + macros[middle[2]][0]) / 2
    zone_east = macros[middle[0]][0]
    regions = [
        ('west zone', (core_left, south_top, zone_east, north_bottom)),
        ('south band', (zone_east, south_top, east, middle_bottom)),
        ('south east end', (east, south_top, core_right, middle_bottom)),
        ('north band', (zone_east, middle_top, east, north_bottom)),
        ('north east end', (east, middle_top, core_right, north_bottom))]

    def region(x, y):
        for name, (left, bottom, right, top) in regions:
            if left <= x < right and bottom <= y < top:
                return name
        if y < low:
            return 'south strip'
        if y > high:
            return 'north strip'
        if y < south_top:
            return 'south entry'
        return 'other channel'
    return region, [name for name, _ in regions] + ['south strip', 'south entry', 'north strip']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', nargs='?', default=os.path.join(ROOT, 'build/benguela_sga/final/benguela_sga.def'))
    parser.add_argument('--settings', default=os.path.join(ROOT, 'flow/settings.tcl'))
    parser.add_argument('--table', help='CSV of the spare cells')
    parser.add_argument('--summary', help='text copy of the counts by region and of the checks')
    parser.add_argument('--used', help='plan of a metal revision, whose spares are wired into the logic')
    args = parser.parse_args()
    used = {}
    if args.used:
        try:
            plan = json.load(open(args.used))
        except (OSError, ValueError) as error:
            raise Miss('cannot read the plan %s: %s' % (args.used, error))
        used = {gate['instance']: gate['role'] for gate in plan['gates']}

    prefix, reach, tie, mix = spare_settings(args.settings)
    masters = {}
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'sky130A/libs.ref')
    cell_lef = os.environ.get('CELL_LEF', os.path.join(kit, 'sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef'))
    macro_lefs = os.environ.get('MACRO_LEFS', ' '.join(
        os.path.join(kit, 'sky130_sram_macros/lef/%s.lef' % name)
        for name in ('sky130_sram_1kbyte_1rw1r_32x256_8', 'sky130_sram_2kbyte_1rw1r_32x512_8'))).split()
    for path in [cell_lef] + macro_lefs:
        read_lef(path, masters)
    layout = read_layout(args.def_file)
    components = layout['components']
    unknown = sorted({c['master'] for c in components.values() if c['master'] not in masters})
    if unknown:
        raise Miss('masters without a LEF view: %s' % ', '.join(unknown))
    region, region_names = region_finder(layout, masters)

    # spare groups
    pattern = re.compile(r'%s(g\d+)_' % re.escape(prefix))
    groups = defaultdict(list)
    for name, component in components.items():
        match = pattern.match(name)
        if match:
            groups[match.group(1)].append(name)
        elif name.startswith(prefix):
            raise Miss('%s has the spare prefix but no group' % name)
    if not groups:
        raise Miss('%s holds no spare cell (prefix %s)' % (args.def_file, prefix))

    output_nets = {}
    clock_driven = set()
    tie_of = {}
    for net_name, net in layout['nets'].items():
        for component, pin in net['pins']:
            if component == 'PIN' or component not in components:
                continue
            direction = masters[components[component]['master']]['pins'].get(pin, ('INOUT',))[0]
            if direction == 'OUTPUT':
                output_nets.setdefault(component, []).append(net_name)
                if net['use'] == 'CLOCK':
                    clock_driven.add(component)
                if components[component]['master'] == tie and pattern.match(component):
                    tie_of[net_name] = component

    misses = []
    centres = {}
    rows = []
    by_region = defaultdict(lambda: [set(), 0, 0.0])
    for group, names in sorted(groups.items()):
        found = Counter(components[n]['master'] for n in names)
        short = {m: c - found[m] for m, c in mix.items() if found[m] < c}
        extra = {m: c for m, c in found.items() if m not in mix}
        if short or extra:
            misses.append('group %s is not complete: missing %s, foreign %s' % (
                group, ', '.join('%d %s' % (c, m) for m, c in sorted(short.items())) or 'none',
                ', '.join('%d %s' % (c, m) for m, c in sorted(extra.items())) or 'none'))
        boxes = []
        for name in sorted(names):
            component = components[name]
            if component['place'] is None:
                misses.append('%s is not placed' % name)
                continue
            box = placed_box(component, masters[component['master']])
            boxes.append(box)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            rows.append((group, name, component['master'], box[0], box[1], component['place'][2], region(x, y), used.get(name, '')))
        if not boxes:
            continue
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        home = region(*centre)
        by_region[home][0].add(group)
        for name in names:
            master = masters[components[name]['master']]
            by_region[home][1] += 1
            by_region[home][2] += master['width'] * master['height']
        if not short and not extra:
            centres[group] = centre

    # every spare input on its own group's tie
    for net_name, net in layout['nets'].items():
        for component, pin in net['pins']:
            match = pattern.match(component)
            if match and component not in components:
                misses.append('%s names %s, which is no component' % (net_name, component))
                continue
            if not match or components[component]['master'] == tie or component in used:
                continue
            driver = tie_of.get(net_name)
            if driver is None or pattern.match(driver).group(1) != match.group(1):
                misses.append('%s/%s is on %s, not on the tie of group %s' % (component, pin, net_name, match.group(1)))
    tied = {(c, p) for net in layout['nets'].values() for c, p in net['pins'] if pattern.match(c)}
    for group, names in groups.items():
        for name in names:
            master = masters[components[name]['master']]
            for pin, (direction, _) in master['pins'].items():
                if direction == 'INPUT' and (name, pin) not in tied:
                    misses.append('%s/%s is on no net' % (name, pin))

    # reach from every cell of the logic
    bucket = defaultdict(list)
    for group, (x, y) in centres.items():
        bucket[(int(x // reach), int(y // reach))].append((x, y))
    logic = 0
    worst = (0.0, None)
    for name, component in components.items():
        master = masters[component['master']]
        if master['class'].startswith('BLOCK') or PHYSICAL.search(component['master']) or \
                name.startswith(prefix) or name in clock_driven or component['place'] is None:
            continue
        logic += 1
        box = placed_box(component, master)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        column, line = int(x // reach), int(y // reach)
        nearest = min((math.hypot(x - gx, y - gy) for i in (-1, 0, 1) for j in (-1, 0, 1)
                       for gx, gy in bucket.get((column + i, line + j), [])), default=math.inf)
        if nearest > reach:
            misses.append('%s at (%.2f, %.2f) has no complete group within %.0f um' % (name, x, y, reach))
        elif nearest > worst[0]:
            worst = (nearest, name)
    if not logic:
        raise Miss('%s holds no logic cell' % args.def_file)
    for name in sorted(set(used) - set(components)):
        misses.append('%s, used by the revision, is no component' % name)
    for name in sorted(set(used) & set(components)):
        outputs = output_nets.get(name, [])
        if not outputs:
            misses.append('%s, used by the revision, drives nothing' % name)

    # table and counts
    lines = ['%-16s %7s %7s %11s' % ('region', 'groups', 'cells', 'area (um2)')]
    for name in region_names + sorted(set(by_region) - set(region_names)):
        groups_here, cells, area = by_region.get(name, [set(), 0, 0.0])
        lines.append('%-16s %7d %7d %11.1f' % (name, len(groups_here), cells, area))
    lines.append('%-16s %7d %7d %11.1f' % ('total', len(groups), sum(v[1] for v in by_region.values()),
                                            sum(v[2] for v in by_region.values())))
    lines.append('mix of a group: %s' % ', '.join('%d %s' % (c, m.replace('sky130_fd_sc_hd__', ''))
                                                for m, c in sorted(mix.items())))
    lines.append('%d logic cells, the farthest %.1f um from a complete group centre (%s), reach %.0f um' % (
        logic, worst[0], worst[1], reach))
    if used:
        kinds = Counter(components[name]['master'].replace('sky130_fd_sc_hd__', '') for name in used if name in components)
        lines.append('used by the revision: %d cells in %d groups (%s)' % (
            len(used), len({pattern.match(name).group(1) for name in used if pattern.match(name)}),
            ', '.join('%d %s' % (count, kind) for kind, count in sorted(kinds.items()))))
    for miss in misses[:20]:
        lines.append('MISS %s' % miss)
    if len(misses) > 20:
        lines.append('MISS and %d more' % (len(misses) - 20))
    lines.append('spare check: %s' % ('FAIL, %d misses' % len(misses) if misses else 'PASS'))
    print('\n'.join(lines))
    if args.table:
        with open(args.table, 'w', newline='') as file:
            writer = csv.writer(file)
            writer.writerow(['group', 'instance', 'cell', 'x_um', 'y_um', 'orientation', 'region', 'used_as'])
            for group, name, master, x, y, orient, where, role in rows:
                writer.writerow([group, name, master, '%.3f' % x, '%.3f' % y, orient, where, role])
    if args.summary:
        with open(args.summary, 'w') as file:
            file.write('\n'.join(lines) + '\n')
    return 1 if misses else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Miss as error:
        print('spare check: FAIL, input: %s' % error)
        sys.exit(2)
