#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

from check_floorplan import ORIENTS, Check, Miss, overlap, placed_box, read_def, read_lef, transform

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
CORNERS = ('slow', 'fast')
SUPPLY_NETS = {'vccd1': 'VPWR', 'vssd1': 'VGND'}


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Miss('cannot read %s: %s' % (path, error.strerror))


def run(check, name, detail, test):
    try:
        misses = test()
    except Miss as error:
        misses = [str(error)]
    check.report(name, misses, detail)


def pending_rows(path):
    rows = set()
    for line in read(path).splitlines():
        fields = line.split()
        if fields and not fields[0].startswith('#'):
            rows.add(fields[0])
    return rows


def counts(path):
    found = {}
    for line in read(path).splitlines():
        match = re.match(r'\s*([a-z ]+):\s*(-?\d+)\s*$', line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def count_of(found, key, path):
    if key not in found:
        raise Miss('%s has no "%s" line' % (path, key))
    return found[key]


# constraints that match nothing
def log_warnings(logs, patterns):
    if not patterns or not logs:
        raise Miss('no logs or no warning patterns were given')
    expressions = [re.compile(p) for p in patterns]
    misses = []
    for path in logs:
        for number, line in enumerate(read(path).splitlines(), 1):
            if any(e.search(line) for e in expressions):
                misses.append('%s:%d: %s' % (os.path.relpath(path, ROOT), number, line.strip()))
    return misses


# unconstrained endpoints, unclocked registers, loops
def constraint_gaps(reports, modes, design):
    unloaded = set()
    for name, pin in design['pins'].items():
        net = design['nets'].get(pin.get('net'), {'pins': []})
        if pin.get('direction') == 'INPUT' and all(c == 'PIN' for c, _ in net['pins']):
            unloaded.add(name)
    # a clock pin tied to a constant, as on a spare flop, has no clock by design
    tie_nets = {name for name, net in design['nets'].items()
                if any(c != 'PIN' and 'conb' in design['components'][c]['master'] and p in ('HI', 'LO') for c, p in net['pins'])}
    tied_pins = {'%s/%s' % pin for name in tie_nets for pin in design['nets'][name]['pins']}
    misses = []
    skipped = 0
    tied = 0
    for mode in modes:
        path = reports % mode
        lines = read(path).splitlines()
        if not lines or lines[0].strip() != 'mode %s' % mode:
            raise Miss('%s does not start with its mode line' % path)
        findings = []
        for line in lines[1:]:
            match = re.match(r'Warning: There (?:is|are) (\d+) (.+?)\.?$', line)
            if match:
                findings.append([line.strip(), match.group(2), []])
            elif line.startswith(' ') and line.strip() and findings:
                findings[-1][2].append(line.strip())
            elif line.startswith('Warning:'):
                findings.append([line.strip(), line.strip(), []])
        for text, finding, items in findings:
            kept = items
            if finding.startswith('unconstrained endpoint'):
                kept = [item for item in items if item not in unloaded]
                skipped += len(items) - len(kept)
            if finding.startswith('unclocked register'):
                kept = [item for item in items if item not in tied_pins]
                tied += len(items) - len(kept)
                if not kept:
                    continue
            if not items:
                misses.append('%s: %s' % (mode, text))
            misses.extend('%s: %s %s' % (mode, re.sub(r's$', '', finding), item) for item in kept)
    if skipped:
        print('     %d unconstrained input ports that drive nothing are no endpoints' % skipped)
    if tied:
        print('     %d register clock pins tied to a constant have no clock by design' % tied)
    return misses


# macros
def macros(design, masters, count):
    core = design['core']
    found = {n: c for n, c in design['components'].items() if masters[c['master']]['class'].startswith('BLOCK')}
    misses = []
    if len(found) != count:
        misses.append('%d macros, where the design has %d' % (len(found), count))
    boxes = {}
    for name, component in sorted(found.items()):
        if component['place'] is None:
            misses.append('%s is not placed' % name)
            continue
        x, y, orient = component['place']
        if orient not in ORIENTS:
            misses.append('%s is turned (%s)' % (name, orient))
            continue
        if round(x * 1000) % 5 or round(y * 1000) % 5:
            misses.append('%s at (%.3f, %.3f) is off the 5 nm grid' % (name, x, y))
        box = placed_box(component, masters[component['master']])
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            misses.append('%s reaches outside the core' % name)
        boxes[name] = box
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                misses.append('%s overlaps %s' % (first, second))
    for name, component in design['components'].items():
        if name in found or component['place'] is None:
            continue
        box = placed_box(component, masters[component['master']])
        for macro, macro_box in boxes.items():
            if overlap(box, macro_box):
                misses.append('%s lies on %s' % (name, macro))
    return misses


# supply pins
def supply(path, design, masters):
    text = read(path)
    match = re.search(r'^supply pins: (\d+) checked, (\d+) off the grid$', text, re.M)
    if not match:
        raise Miss('%s has no summary line' % path)
    misses = ['%s/%s is on %s' % tuple(line.split()[:3]) for line in text.splitlines()
              if len(line.split()) == 3 and not line.startswith('supply pins:')]
    if int(match.group(1)) == 0:
        misses.append('no supply pin was checked')
    if int(match.group(2)) != len(misses):
        misses.append('%s counts %s pins off the grid' % (path, match.group(2)))
    via4 = {v for v, layers in design['vias'].items() if layers[0] == 'met4' and layers[2] == 'met5'}
    for name, component in design['components'].items():
        master = masters[component['master']]
        if not master['class'].startswith('BLOCK') or component['place'] is None:
            continue
        for pin, net in SUPPLY_NETS.items():
            bars = [transform(s, master, component) for s in master['pins'].get(pin, (None, []))[1] if s[0] == 'met4']
            if not bars:
                misses.append('%s has no met4 %s' % (name, pin))
            for bar in bars:
                if not any(via in via4 and bar[0] <= x <= bar[2] and bar[1] <= y <= bar[3]
                           for via, x, y in design['special'].get(net, [])):
                    misses.append('%s %s bar at x %.2f meets no %s strap' % (name, pin, bar[0], net))
    return misses


# routing
def unrouted(design, wiring):
    misses = ['%s has %d pins and no wire' % (name, len(net['pins']))
              for name, net in sorted(design['nets'].items()) if len(net['pins']) > 1 and not net['layers']]
    faults = count_of(counts(wiring), 'wiring faults', wiring)
    if faults:
        misses.append('%s: %d wiring faults' % (os.path.relpath(wiring, ROOT), faults))
    return misses


def router_violations(reports, summary):
    misses = []
    for path in reports:
        text = read(path)
        found = len(re.findall(r'^\s*violation type', text, re.M))
        if text.strip() and not found:
            raise Miss('%s holds no violation that can be read' % path)
        if found:
            types = sorted(set(re.findall(r'^\s*violation type:\s*(.+?)\s*$', text, re.M)))
            misses.append('%s: %d violations (%s)' % (os.path.relpath(path, ROOT), found, ', '.join(types)))
    found = count_of(counts(summary), 'router violations', summary)
    if found:
        misses.append('%s: %d router violations' % (os.path.relpath(summary, ROOT), found))
    return misses


def antennas(report, summary):
    misses = []
    lines = [line for line in read(report).splitlines() if line.strip()]
    if lines:
        misses.append('%s: %d lines, such as %s' % (os.path.relpath(report, ROOT), len(lines), lines[0].strip()))
    found = count_of(counts(summary), 'antenna violations', summary)
    if found:
        misses.append('%s: %d antenna violations' % (os.path.relpath(summary, ROOT), found))
    return misses


# slack
def slack(path, modes, pending, used):
    lines = read(path).splitlines()
    if not lines or lines[0].split() != ['scene', 'setup_wns', 'setup_tns', 'hold_wns', 'hold_tns']:
        raise Miss('%s has no table of scenes' % path)
    table = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 5:
            try:
                table[fields[0]] = [float(value) for value in fields[1:]]
            except ValueError:
                raise Miss('%s: cannot read "%s"' % (path, line.strip()))
    misses = []
    for mode in modes:
        for corner in CORNERS:
            scene = '%s_%s' % (mode, corner)
            if scene not in table:
                misses.append('%s is not in %s' % (scene, os.path.relpath(path, ROOT)))
                continue
            setup_wns, setup_tns, hold_wns, hold_tns = table[scene]
            for kind, worst, total in (('setup', setup_wns, setup_tns), ('hold', hold_wns, hold_tns)):
                if worst >= 0:
                    continue
                row = 'flow_slack_%s_%s' % (scene, kind)
                if row in pending:
                    used.add(row)
                    print('     %s %s %.3f ns (total %.3f), pending as %s' % (scene, kind, worst, total, row))
                else:
                    misses.append('%s %s %.3f ns (total %.3f ns)' % (scene, kind, worst, total))
    return misses


def spare_room(log, pending):
    found = re.findall(r'^spare room: (\d+) groups, (\d+) of them in a gcell at 100% or more, '
                       r'highest gcell usage ([\d.]+)%', read(log), re.M)
    if len(found) != 1:
        raise Miss('%s has no spare room line' % os.path.relpath(log, ROOT))
    groups, full, highest = int(found[0][0]), int(found[0][1]), float(found[0][2])
    if not groups:
        return ['no spare group in the layout']
    if highest < 100:
        return []
    if 'spare_room' in pending:
        print('     %d of %d spare groups in a gcell at 100%% or more (highest %.1f%%), pending as spare_room'
              % (full, groups, highest))
        return []
    return ['%d of %d spare groups stand in a gcell that global routing fills to 100%% or more (highest %.1f%%)'
            % (full, groups, highest)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default=os.path.join(ROOT, 'build/benguela_sga'))
    parser.add_argument('--design', default='benguela_sga')
    parser.add_argument('--config', default=os.path.join(ROOT, 'signoff/benguela_sga.toml'))
    parser.add_argument('--pending', default=os.path.join(ROOT, 'signoff/pending'))
    parser.add_argument('--def', dest='def_file', help='the final DEF, by default in the build folder')
    parser.add_argument('--final', help='the folder of the released layout, by default final in the build folder')
    parser.add_argument('--log', action='append', default=[], help='a stage log to search for constraint warnings')
    parser.add_argument('--warning', action='append', default=[], help='a pattern of a constraint warning')
    args = parser.parse_args()

    final = args.final or os.path.join(args.build, 'final')
    reports = os.path.join(final, 'reports')
    check = Check()

    try:
        config = tomllib.loads(read(args.config))
        modes = [mode['name'] for mode in config['mode']]
        macro_names = [macro['name'] for macro in config.get('macro', [])]
        macro_count = synthesized_macros(os.path.join(args.build, 'synth/%s.v' % args.design), macro_names)
        pending = pending_rows(args.pending)
        masters = {}
        kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'sky130A/libs.ref')
        read_lef(os.environ.get('CELL_LEF', os.path.join(kit, 'sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef')), masters)
        for name in macro_names:
            read_lef(os.path.join(kit, 'sky130_sram_macros/lef/%s.lef' % name), masters)
        design = read_def(args.def_file or os.path.join(final, '%s.def' % args.design))
        design['pins'] = pin_directions(args.def_file or os.path.join(final, '%s.def' % args.design), design['pins'])
        unknown = sorted({c['master'] for c in design['components'].values() if c['master'] not in masters})
        if unknown:
            raise Miss('masters without a LEF view: %s' % ', '.join(unknown))
        design['core'] = core_box(design)
    except (Miss, KeyError, tomllib.TOMLDecodeError) as error:
        print('FAIL input: %s' % error)
        return 2

    used = set()
    run(check, 'constraint warnings', 'no constraint in %d logs matches nothing' % len(args.log),
        lambda: log_warnings(args.log, args.warning))
    run(check, 'constrained', 'every endpoint constrained and every register clocked in %s' % ', '.join(modes),
        lambda: constraint_gaps(os.path.join(reports, 'final.%s.constraints.rpt'), modes, design))
    run(check, 'macros', '%d macros placed, upright or mirrored, inside the core, on nothing' % macro_count,
        lambda: macros(design, masters, macro_count))
    run(check, 'supply', 'every supply pin on VPWR or VGND, every macro bar on a strap',
        lambda: supply(os.path.join(reports, 'supply.rpt'), design, masters))
    run(check, 'routing', '%d nets routed, no open' % len(design['nets']),
        lambda: unrouted(design, os.path.join(reports, 'checks.txt')))
    run(check, 'router violations', 'none after detailed routing and on the final database',
        lambda: router_violations([os.path.join(args.build, 'route/reports/drc.rpt'), os.path.join(reports, 'drc.rpt')],
                                  os.path.join(reports, 'checks.txt')))
    run(check, 'antennas', 'no antenna violation on the final database',
        lambda: antennas(os.path.join(reports, 'antenna.rpt'), os.path.join(reports, 'checks.txt')))
    run(check, 'slack', 'setup and hold not negative in %s at both corners, or pending' % ', '.join(modes),
        lambda: slack(os.path.join(reports, 'final.summary'), modes, pending, used))

    run(check, 'spare room', 'every spare group in gcells that global routing leaves below 100%, or pending',
        lambda: spare_room(os.path.join(args.build, 'route/route.log'), pending))

    stale = sorted(row for row in pending if row.startswith('flow_slack_') and row not in used)
    check.report('pending rows', ['%s covers no miss and must be removed' % row for row in stale],
                 'each flow_slack_ row of %s covers a miss' % os.path.relpath(args.pending, ROOT))

    print('%d checks failed' % check.failed if check.failed else 'all checks passed')
    return 1 if check.failed else 0


def synthesized_macros(path, names):
    text = read(path)
    return sum(len(re.findall(r'^\s*%s\s+\S+\s*\(' % re.escape(name), text, re.M)) for name in names)


def pin_directions(path, pins):
    section = False
    text = []
    for line in open(path):
        if line.startswith('PINS '):
            section = True
        elif line.startswith('END PINS'):
            break
        elif section:
            text.append(line)
    for match in re.finditer(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);', ''.join(text), re.S):
        name = match.group(1).replace('\\', '')
        direction = re.search(r'DIRECTION\s+(\w+)', match.group(3))
        if name in pins:
            pins[name]['net'] = match.group(2).replace('\\', '')
            pins[name]['direction'] = direction.group(1) if direction else 'INOUT'
    return pins


def core_box(design):
    if not design['rows']:
        raise Miss('the DEF has no rows')
    unit = design['units']
    levels = sorted({y for _, y, _, _, _ in design['rows']})
    height = min(b - a for a, b in zip(levels, levels[1:])) / unit
    return (min(x for x, _, _, _, _ in design['rows']) / unit, levels[0] / unit,
            max(x + count * step for x, _, count, _, step in design['rows']) / unit, levels[-1] / unit + height)


if __name__ == '__main__':
    sys.exit(main())
