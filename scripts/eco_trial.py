#!/usr/bin/env python3
# The trial changes no base register's input, so the function stays as it was, and it is routed and
# judged but never released.

import argparse
import itertools
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_map import read_def_components, tcl_plan  # noqa: E402
from netlist_sim import Library, Netlist  # noqa: E402

# chain order, with the input that takes the cell before
CHAIN = [('inv', 'A'), ('buf', 'A'), ('nand2', 'A'), ('nand3', 'A'), ('nor2', 'A'), ('nor3', 'A'),
         ('a21oi', 'A1'), ('o21ai', 'A1'), ('a22oi', 'A1'), ('o22ai', 'A1'), ('xor2', 'A'), ('xnor2', 'A'),
         ('mux2', 'A0'), ('dfrtp', 'D')]
TREE = 'core'
# pins whose nets belong to clock, scan or reset trees, which a trial leaves alone
TREE_PINS = {'CLK', 'GATE', 'GATE_N', 'RESET_B', 'SET_B', 'SCE', 'SCD', 'TE', 'TE_B', 'S0', 'S1'}
MAX_FANOUT = 6


def kind_of(master):
    return re.sub(r'_\d+$', '', master.split('__')[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('netlist')
    parser.add_argument('--group', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--taps', type=int, default=3, help='base nets that feed the free inputs')
    args = parser.parse_args()

    places = read_def_components(args.def_file)
    stem = f'{args.prefix}{args.group}_'
    members = {name: place for name, place in places.items() if name.startswith(stem)}
    if not members:
        raise SystemExit(f'eco trial: no spare group {args.group}')
    centre = (sum(p[1] for p in members.values()) / len(members), sum(p[2] for p in members.values()) / len(members))

    # one cell of each kind, the smallest drive first
    library = Library(args.lib)
    cells = []
    for kind, chain_pin in CHAIN:
        choices = sorted((master, name) for name, (master, _, _) in members.items() if kind_of(master) == kind)
        if not choices:
            raise SystemExit(f'eco trial: group {args.group} has no {kind} cell')
        master, name = choices[0]
        cell = library.cells[master]
        if chain_pin not in cell['inputs']:
            raise SystemExit(f'eco trial: {master} has no input {chain_pin}')
        cells.append((kind, name, master, chain_pin, cell))

    # base nets near the group: driven by a logic cell, a few loads, and no tree pin among them
    netlist = Netlist(args.netlist, library)
    candidates = []
    for net, (driver, pin) in netlist.driver.items():
        # plain names only, which the layout database keeps without escapes
        if not re.fullmatch(r'\w+', net) or driver.startswith(args.prefix) or driver not in places or net in netlist.ports_out:
            continue
        master = netlist.instances[driver][0]
        loads = netlist.loads.get(net, [])
        if not loads or len(loads) > MAX_FANOUT or kind_of(master).startswith(('clk', 'conb', 'dlygate')):
            continue
        if any(load_pin in TREE_PINS or load.startswith(args.prefix) for load, load_pin in loads):
            continue
        place = places[driver]
        candidates.append((math.hypot(place[1] - centre[0], place[2] - centre[1]), net, driver))
    # A few base nets take all the free inputs in turn, so that the fix brings few wires into the
    # queue areas, where a net for each of the 21 inputs left the router 186 shorts at g028.
    candidates.sort()
    if len(candidates) < args.taps:
        raise SystemExit(f'eco trial: {len(candidates)} base nets near {args.group}, {args.taps} needed')
    taps = itertools.cycle(candidates[:args.taps])

    prefix = f'trial_{args.group}_'
    gates = []
    previous = None
    for kind, name, master, chain_pin, cell in cells:
        inputs = {}
        if kind == 'dfrtp':
            inputs['D'] = previous
            gates.append({'instance': name, 'master': master, 'group': args.group, 'inputs': inputs,
                          'output_pin': 'Q', 'output_net': '', 'register': 'trial', 'tree': TREE, 'role': 'trial flop'})
            continue
        for pin in cell['inputs']:
            if pin == chain_pin and previous is not None:
                inputs[pin] = previous
            else:
                net = next(taps)[1]
                inputs[pin] = net
        output = cell['outputs'][0]
        previous = prefix + kind
        gates.append({'instance': name, 'master': master, 'group': args.group, 'inputs': inputs,
                      'output_pin': output, 'output_net': previous, 'register': '', 'tree': '', 'role': f'trial {kind}'})

    plan = {'gates': gates, 'rewire': [], 'net_prefix': prefix}
    Path(args.plan).write_text(json.dumps(plan, indent=2) + '\n')
    Path(args.plan).with_suffix('.tcl').write_text(tcl_plan(plan))
    pins = sum(len(gate['inputs']) for gate in gates) + 2
    print(f'eco trial: group {args.group} at ({centre[0]:.1f}, {centre[1]:.1f}) um, {len(gates)} cells, {pins} input pins, '
          f'{args.taps} base nets within {candidates[args.taps - 1][0]:.1f} um')


if __name__ == '__main__':
    main()
