#!/usr/bin/env python3
"""Plan of a trial metal fix at one spare group, for measuring the routing room there.

An inverter pair from the group goes into the next-state net of the nearest
queue register, and a spare flop of the group takes the first inverter's
output on the nearest ungated leaf of the core tree. The function does not
change; the trial is routed and judged but never released.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_map import read_def_components, tcl_plan  # noqa: E402
from netlist_sim import Library, Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('netlist')
    parser.add_argument('--group', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--plan', required=True)
    args = parser.parse_args()

    places = read_def_components(args.def_file)
    members = {name: place for name, place in places.items() if name.startswith(f'spare_{args.group}_')}
    if not members:
        raise SystemExit(f'eco trial: no spare group {args.group}')
    centre = (sum(p[1] for p in members.values()) / len(members), sum(p[2] for p in members.values()) / len(members))
    needed = {'first': 'inv_2_1', 'second': 'inv_2_2', 'flop': 'dfrtp_1_1'}
    cells = {}
    for role, suffix in needed.items():
        name = f'spare_{args.group}_{suffix}'
        if name not in members:
            raise SystemExit(f'eco trial: {name} is not in the layout')
        cells[role] = (name, members[name][0])

    netlist = Netlist(args.netlist, Library(args.lib))
    queue = [(math.hypot(places[name][1] - centre[0], places[name][2] - centre[1]), name)
             for name, pins in netlist.registers().items() if '.u_queue.' in name and name in places]
    if not queue:
        raise SystemExit('eco trial: no queue register in the layout')
    distance, register = min(queue)
    old = netlist.instances[register][1]['D']
    prefix = f'trial_{args.group}_'
    plan = {
        'gates': [
            {'instance': cells['first'][0], 'master': cells['first'][1], 'group': args.group, 'inputs': {'A': old},
             'output_pin': 'Y', 'output_net': prefix + 'first', 'register': '', 'tree': '', 'role': 'first inverter'},
            {'instance': cells['second'][0], 'master': cells['second'][1], 'group': args.group, 'inputs': {'A': prefix + 'first'},
             'output_pin': 'Y', 'output_net': prefix + 'second', 'register': '', 'tree': '', 'role': 'second inverter'},
            {'instance': cells['flop'][0], 'master': cells['flop'][1], 'group': args.group, 'inputs': {'D': prefix + 'first'},
             'output_pin': 'Q', 'output_net': '', 'register': 'trial', 'tree': 'core', 'role': 'trial flop'},
        ],
        'rewire': [{'instance': register, 'pin': 'D', 'net': prefix + 'second'}],
        'net_prefix': prefix,
    }
    Path(args.plan).write_text(json.dumps(plan, indent=2) + '\n')
    Path(args.plan).with_suffix('.tcl').write_text(tcl_plan(plan))
    print(f'eco trial: group {args.group} at ({centre[0]:.1f}, {centre[1]:.1f}) um, register {register} '
          f'{distance:.1f} um away, its next-state net {old}')


if __name__ == '__main__':
    main()
