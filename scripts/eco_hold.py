#!/usr/bin/env python3
# Held nets are written as special nets drawn as their exact shapes, because fixed regular wiring
# stalls the router, while special wiring is read as an obstacle and left alone.

import argparse
import re
import sys

ENTRY_START = re.compile(r'^\s*- (\S+)')
GRID_STEP = 5


def read_sections(path):
    """The DEF as lines, with the line span of each section."""
    lines = open(path).read().split('\n')
    spans = {}
    for index, line in enumerate(lines):
        match = re.match(r'^(NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|COMPONENTS|PINS)\s+(\d+)\s*;', line)
        if match:
            spans[match.group(1)] = [index, None]
        match = re.match(r'^END (NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|COMPONENTS|PINS)\s*$', line)
        if match:
            spans[match.group(1)][1] = index
    for name in ('NETS', 'SPECIALNETS'):
        if name not in spans or spans[name][1] is None:
            raise SystemExit(f'eco hold: {path} has no complete {name} section')
    return lines, spans


def entries(lines, start, end):
    """(name, text) of each entry of a section."""
    result = []
    current = None
    for line in lines[start + 1:end]:
        match = ENTRY_START.match(line)
        if match and (current is None or current[1].rstrip().endswith(';')):
            if current:
                result.append((current[0], current[1]))
            current = [match.group(1), line + '\n']
        elif current is not None:
            current[1] += line + '\n'
        elif line.strip():
            raise SystemExit(f'eco hold: unexpected line in a net section: {line}')
    if current:
        result.append((current[0], current[1]))
    for name, text in result:
        if not text.rstrip().endswith(';'):
            raise SystemExit(f'eco hold: net {name} does not end with a semicolon')
    return result


def technology(tech_lef, lines, spans):
    """Default widths by layer, the layers of each via, and the non-default rules' widths, in DEF units."""
    units = None
    for line in lines:
        match = re.match(r'^UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        raise SystemExit('eco hold: the DEF gives no units')
    text = open(tech_lef).read()
    widths = {}
    for name, body in re.findall(r'^LAYER (\w+)\s*\n(.*?)^END \1', text, re.S | re.M):
        if re.search(r'TYPE ROUTING', body):
            width = re.search(r'^\s*WIDTH ([\d.]+)', body, re.M)
            widths[name] = round(float(width.group(1)) * units)
    vias = {}
    for name, body in re.findall(r'^VIA (\w+) DEFAULT\s*\n(.*?)^END \1', text, re.S | re.M):
        vias[name] = re.findall(r'LAYER (\w+)', body)
    if 'VIAS' in spans:
        for line in lines[spans['VIAS'][0] + 1:spans['VIAS'][1]]:
            match = re.match(r'^\s*- (\S+) .*\+ LAYERS (\w+) (\w+) (\w+)', line)
            if match:
                vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    rules = {}
    if 'NONDEFAULTRULES' in spans:
        rule = None
        for line in lines[spans['NONDEFAULTRULES'][0] + 1:spans['NONDEFAULTRULES'][1]]:
            match = re.match(r'^\s*- (\S+)', line)
            if match:
                rule = match.group(1)
                rules[rule] = {}
            match = re.match(r'^\s*\+ LAYER (\w+) WIDTH (\d+)', line)
            if match and rule:
                rules[rule][match.group(1)] = int(match.group(2))
    return widths, vias, rules


def tokens_of(text):
    return text.replace('(', ' ( ').replace(')', ' ) ').replace(';', ' ; ').split()


def split_entry(text):
    """Connections, net-level attributes and routing paths of a regular net entry."""
    tokens = tokens_of(text)
    name = tokens[1]
    position = 2
    connections = []
    while position < len(tokens) and tokens[position] == '(':
        close = tokens.index(')', position)
        connections.append(' '.join(tokens[position:close + 1]))
        position = close + 1
    attributes = []
    paths = []
    while position < len(tokens) and tokens[position] != ';':
        if tokens[position] != '+':
            raise SystemExit(f'eco hold: net {name}: unexpected token {tokens[position]}')
        keyword = tokens[position + 1]
        position += 2
        if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            path = []
            while tokens[position] not in ('+', ';'):
                if tokens[position] == 'NEW':
                    paths.append(path)
                    path = []
                else:
                    path.append(tokens[position])
                position += 1
            paths.append(path)
        else:
            value = []
            while tokens[position] not in ('+', ';'):
                value.append(tokens[position])
                position += 1
            attributes.append((keyword, value))
    return name, connections, attributes, paths


def shapes_of(name, paths, widths, vias, rule):
    """Rectangles (layer, box) and vias (layer, x, y, name) of a net's routing."""
    rects = []
    via_list = []
    for path in paths:
        if not path:
            continue
        layer = path[0]
        position = 1
        width = rule.get(layer, widths.get(layer))
        if position < len(path) and path[position] == 'TAPER':
            width = widths.get(layer)
            position += 1
        if position < len(path) and path[position] in ('TAPERRULE', 'STYLE', 'MASK'):
            raise SystemExit(f'eco hold: net {name}: {path[position]} is not handled')
        if width is None:
            raise SystemExit(f'eco hold: net {name}: no width for layer {layer}')
        point = None
        extension = None
        while position < len(path):
            token = path[position]
            if token == '(':
                close = path.index(')', position)
                values = path[position + 1:close]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                here_extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None:
                    half = width // 2
                    if x == point[0]:
                        low, high = sorted(((y, here_extension), (point[1], extension)))
                        rects.append((layer, (x - half, low[0] - low[1], x + half, high[0] + high[1])))
                    elif y == point[1]:
                        low, high = sorted(((x, here_extension), (point[0], extension)))
                        rects.append((layer, (low[0] - low[1], y - half, high[0] + high[1], y + half)))
                    else:
                        raise SystemExit(f'eco hold: net {name}: a diagonal segment')
                point = (x, y)
                extension = here_extension
                position = close + 1
            elif token == 'RECT':
                values = [int(value) for value in path[position + 2:position + 6]]
                rects.append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])))
                position += 7
            elif token == 'VIRTUAL':
                close = path.index(')', position)
                values = path[position + 2:close]
                point = (point[0] if values[0] == '*' else int(values[0]), point[1] if values[1] == '*' else int(values[1]))
                extension = width // 2
                position = close + 1
            else:
                if token not in vias:
                    raise SystemExit(f'eco hold: net {name}: unknown via or keyword {token}')
                via_list.append((layer, point[0], point[1], token))
                metals = [item for item in vias[token] if item in widths]
                others = [item for item in metals if item != layer]
                if others:
                    layer = others[0]
                    width = rule.get(layer, widths.get(layer))
                position += 1
                if position < len(path) and path[position] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    raise SystemExit(f'eco hold: net {name}: a turned via is not handled')
    return rects, via_list


def special_entry(name, connections, attributes, rects, via_list):
    text = f'    - {name}'
    for connection in connections:
        text += f' {connection}'
    for keyword, value in attributes:
        if keyword == 'USE':
            text += f' + USE {" ".join(value)}'
    text += '\n'
    for index, (layer, x, y, via) in enumerate(via_list):
        text += f'      {"+ ROUTED" if index == 0 else "NEW"} {layer} 0 ( {x} {y} ) {via}\n'
    for layer, (x1, y1, x2, y2) in rects:
        # the database stores a special rectangle as a centre line and a width, so one side must be
        # even; an odd patch grows by one manufacturing grid step, which only keeps the scratch
        # router a little further off
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            x2 += GRID_STEP
        text += f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n'
    return text + '    ;\n'


def hold(args):
    lines, spans = read_sections(args.def_in)
    widths, vias, rules = technology(args.tech_lef, lines, spans)
    changed = set(open(args.nets).read().split())
    net_entries = entries(lines, *spans['NETS'])
    names = {name for name, _ in net_entries}
    missing = sorted(changed - names)
    if missing:
        raise SystemExit(f'eco hold: nets to route are not in the DEF: {", ".join(missing)}')
    kept = []
    held = []
    shape_count = 0
    for name, text in net_entries:
        if name in changed:
            kept.append(text)
            continue
        name, connections, attributes, paths = split_entry(text)
        rule_name = next((value[0] for keyword, value in attributes if keyword == 'NONDEFAULTRULE'), None)
        rule = rules.get(rule_name, {}) if rule_name else {}
        rects, via_list = shapes_of(name, paths, widths, vias, rule)
        shape_count += len(rects) + len(via_list)
        held.append(special_entry(name, connections, attributes, rects, via_list))
    special = entries(lines, *spans['SPECIALNETS'])
    out = lines[:spans['SPECIALNETS'][0]]
    out.append(f'SPECIALNETS {len(special) + len(held)} ;')
    body = [text for _, text in special] + held
    text = '\n'.join(out) + '\n' + ''.join(body) + 'END SPECIALNETS\n'
    text += f'NETS {len(kept)} ;\n' + ''.join(kept) + 'END NETS\n'
    text += '\n'.join(lines[spans['NETS'][1] + 1:])
    open(args.def_out, 'w').write(text)
    print(f'eco hold: {len(held)} nets held with {shape_count} shapes, {len(kept)} nets left to route')


def splice(args):
    lines, spans = read_sections(args.def_in)
    routed_lines, routed_spans = read_sections(args.routed)
    changed = set(open(args.nets).read().split())
    routed = {name: text for name, text in entries(routed_lines, *routed_spans['NETS'])}
    missing = sorted(changed - set(routed))
    if missing:
        raise SystemExit(f'eco splice: the scratch DEF lacks nets {", ".join(missing)}')
    unrouted = sorted(name for name in changed if '+ ROUTED' not in routed[name])
    if unrouted and args.keep_unrouted:
        print(f'eco splice: nets left unrouted, kept for measurement: {", ".join(unrouted)}')
    elif unrouted:
        raise SystemExit(f'eco splice: nets left unrouted: {", ".join(unrouted)}')
    net_entries = entries(lines, *spans['NETS'])
    out = []
    replaced = 0
    for name, text in net_entries:
        if name in changed:
            if split_entry(text)[1] != split_entry(routed[name])[1]:
                raise SystemExit(f'eco splice: net {name} has other connections in the scratch DEF')
            out.append(routed[name])
            replaced += 1
        else:
            out.append(text)
    if replaced != len(changed):
        raise SystemExit(f'eco splice: {replaced} of {len(changed)} nets replaced')
    head = '\n'.join(lines[:spans['NETS'][0] + 1]) + '\n'
    tail = '\n'.join(lines[spans['NETS'][1]:])
    open(args.def_out, 'w').write(head + ''.join(out) + tail)
    print(f'eco splice: {replaced} nets take their new routing')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('hold')
    first.add_argument('def_in')
    first.add_argument('def_out')
    first.add_argument('--nets', required=True)
    first.add_argument('--tech-lef', required=True)
    second = commands.add_parser('splice')
    second.add_argument('def_in')
    second.add_argument('def_out')
    second.add_argument('--routed', required=True)
    second.add_argument('--nets', required=True)
    second.add_argument('--keep-unrouted', action='store_true', help='for a trial: keep a result with unrouted nets')
    args = parser.parse_args()
    if args.command == 'hold':
        hold(args)
    else:
        splice(args)


if __name__ == '__main__':
    sys.exit(main())
