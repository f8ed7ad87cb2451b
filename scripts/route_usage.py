#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

PREFERRED = {'met1': 'h', 'met2': 'v', 'met3': 'h', 'met4': 'v'}
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def statements(path, section):
    inside = False
    buffer = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if not inside:
                inside = text.startswith(section + ' ')
                continue
            if text.startswith('END ' + section):
                return
            buffer.append(text)
            if text.endswith(';'):
                yield ' '.join(buffer)
                buffer = []


def segments(statement):
    for part in re.split(r'\bNEW\b|\+\s*ROUTED\b', statement.split('+ ROUTED', 1)[-1]):
        words = part.split()
        if not words or 'RECT' in part:
            continue
        points = POINT.findall(part)
        x = y = None
        for xs, ys in points:
            nx = x if xs == '*' else int(xs)
            ny = y if ys == '*' else int(ys)
            if x is not None:
                yield words[0], x, y, nx, ny
            x, y = nx, ny


def main():
    parser = argparse.ArgumentParser(description='wire of a routed DEF by gcell and layer, in the gcells that global routing overflowed')
    parser.add_argument('routed_def')
    parser.add_argument('gcells_csv', help='gcell capacity and usage written by scripts/stage_pictures.tcl')
    parser.add_argument('--tech-lef', required=True)
    args = parser.parse_args()

    header = open(args.routed_def).read(200000)
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', header).group(1))
    step = int(re.search(r'GCELLGRID X \d+ DO \d+ STEP (\d+)', header).group(1))
    pitch = {layer: int(value) for value, layer in re.findall(r'TRACKS Y \d+ DO \d+ STEP (\d+) LAYER (\S+)', header)}
    tech = open(args.tech_lef).read()
    met1 = re.search(r'LAYER met1\b(.*?)END met1', tech, re.S).group(1)
    width = float(re.search(r'\bWIDTH ([\d.]+)', met1).group(1)) * units
    spacing = float(re.search(r'\bSPACING ([\d.]+)', met1).group(1)) * units
    offset = int(re.search(r'TRACKS Y (\d+) DO \d+ STEP \d+ LAYER met1', header).group(1))

    # signal wire in each gcell, in tracks of the gcell's length
    wire = defaultdict(float)
    for statement in statements(args.routed_def, 'NETS'):
        if '+ ROUTED' not in statement:
            continue
        for layer, x0, y0, x1, y1 in segments(statement):
            if layer not in PREFERRED:
                continue
            low, high, fixed = (min(x0, x1), max(x0, x1), y0) if y0 == y1 else (min(y0, y1), max(y0, y1), x0)
            direction = 'h' if y0 == y1 else 'v'
            if direction != PREFERRED[layer] or high == low:
                continue
            cell = low // step
            while cell * step < high:
                length = min(high, (cell + 1) * step) - max(low, cell * step)
                key = (cell, fixed // step) if direction == 'h' else (fixed // step, cell)
                wire[layer, key] += length / step
                cell += 1

    # met1 tracks under the rails
    blocked = defaultdict(int)
    for statement in statements(args.routed_def, 'SPECIALNETS'):
        for rail in re.finditer(r'met1 (\d+) \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) (?:\*|-?\d+) \)', statement):
            reach = int(rail.group(1)) / 2 + spacing + width / 2
            y = int(rail.group(3))
            tracks = sum(1 for n in range(-4, 5) if abs(offset + pitch['met1'] * round((y - offset) / pitch['met1'] + n) - y) < reach)
            for column in range(int(rail.group(2)) // step, int(rail.group(4)) // step + 1):
                blocked[column, y // step] = blocked[column, y // step] + tracks

    # gcells that global routing overflowed
    fills = defaultdict(list)
    with open(args.gcells_csv, newline='') as file:
        for row in csv.DictReader(file):
            key = (int(round(float(row['x0']) * units / step)), int(round(float(row['y0']) * units / step)))
            over = any(float(row[name + '_usage']) > float(row[name + '_capacity']) for name in ('met1_h', 'met3_h'))
            if not over or blocked[key] == 0:
                continue
            tracks = {layer: step / pitch[layer] for layer in PREFERRED}
            free = dict(tracks, met1=tracks['met1'] - blocked[key])
            for layer in PREFERRED:
                fills[layer].append(wire[layer, key] / free[layer])
            fills['met1+met3'].append((wire['met1', key] + wire['met3', key]) / (free['met1'] + free['met3']))
    if not fills:
        sys.exit('route usage: no overflowed gcell over the rows in %s' % args.gcells_csv)
    print('%d overflowed gcells over the rows; wire of detailed routing against the tracks free of the rails' % len(fills['met1']))
    print('%-10s %6s %6s %6s %6s %10s' % ('layer', 'mean', 'p50', 'p90', 'p99', 'above 80%'))
    for layer, values in fills.items():
        values.sort()
        share = sum(1 for value in values if value > 0.8) / len(values)
        print('%-10s %6.2f %6.2f %6.2f %6.2f %9.0f%%' % (layer, sum(values) / len(values), values[len(values) // 2],
                                                       values[int(len(values) * 0.9)], values[int(len(values) * 0.99)], 100 * share))


if __name__ == '__main__':
    main()
