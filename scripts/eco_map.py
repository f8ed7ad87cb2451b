#!/usr/bin/env python3
# Each signal of the patch is found in the routed base by its function over random patterns, which
# proves nothing, so sign-off's equivalence checks are what hold the mapped change to the new RTL.

import argparse
import importlib.util
import json
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import Library, Netlist, random_words, tie_value  # noqa: E402

PATTERNS = 1 << 16


def leaf_key(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return ('port', net)
    return driver


def find_instance(netlist, name):
    """The instance of an RTL register: its own name, or its name with the cell suffix of synthesis."""
    if name in netlist.instances:
        return name
    matches = [instance for instance in netlist.instances if instance.startswith(name + '$')]
    if len(matches) != 1:
        return None
    return matches[0]


def rtl_name(instance):
    return instance.split('$', 1)[0]


def tcl_value(value):
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(key)} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if any(char in text for char in '{}\\'):
        raise SystemExit(f'eco map: {text} cannot be written as a Tcl word')
    return '{' + text + '}'


def tcl_plan(plan):
    """The plan as a Tcl dictionary, for the layout stage."""
    return '# written by scripts/eco_map.py\nset plan ' + tcl_value(plan) + '\n'


def feeds(reference, output):
    """Whether a next-state entry of the patch takes a gate's output."""
    return reference == output or isinstance(reference, dict) and output in reference.values()


def load_patch(path):
    spec = importlib.util.spec_from_file_location('patch', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_def_components(path):
    places = {}
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        if line.startswith('COMPONENTS'):
            in_components = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if in_components:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise SystemExit(f'eco map: no placed components in {path}')
    return places


def simulate_cones(netlist, nets, values_source):
    leaves, order = netlist.cone_order(nets)
    values = values_source(netlist, leaves)
    mask = (1 << PATTERNS) - 1
    netlist.simulate(order, values, mask)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--base-synth', required=True)
    parser.add_argument('--base', required=True, help='routed netlist of the base')
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--new', required=True, help='netlist of the new RTL')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--spare-room', help='global-route usage of the gcell under each spare group')
    args = parser.parse_args()

    library = Library(args.lib)
    base_synth = Netlist(args.base_synth, library)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    patch = load_patch(args.patch)
    mask = (1 << PATTERNS) - 1
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    # shared leaf values; the bits of one bus share their biases
    def bus_of(name):
        return re.sub(r"\[\d+\](\$\w+)?(?=')", '', name)

    store = {}
    generator_seed = args.seed

    def leaf_values(netlist, leaves):
        keys = {leaf: leaf_key(netlist, leaf) for leaf in leaves}
        missing = sorted({key for key in keys.values() if key not in store}, key=repr)
        fresh = random_words([repr(key) for key in missing], PATTERNS, generator_seed + len(store), bus_of)
        for key in missing:
            store[key] = fresh[repr(key)]
        values = {}
        for leaf, key in keys.items():
            tie = tie_value(netlist, leaf, mask)
            values[leaf] = tie if tie is not None else store[key]
        return values

    # hinted registers: some patterns take one of the listed values on all bits
    hint_generator = random.Random(args.seed)
    for register, width, choices, share in patch.HINTS:
        rows = [hint_generator.choice(choices) if hint_generator.random() < share else None for _ in range(PATTERNS)]
        for bit in range(width):
            instance = find_instance(new, f'{register}[{bit}]')
            if instance is None:
                raise SystemExit(f'eco map: hinted register {register}[{bit}] is not in the new netlist')
            key = (instance, 'Q')
            word = store.get(key)
            if word is None:
                word = random.Random(f'{args.seed}{instance}').getrandbits(PATTERNS)
            for index, value in enumerate(rows):
                if value is None:
                    continue
                if (value >> bit) & 1:
                    word |= 1 << index
                else:
                    word &= ~(1 << index)
            store[key] = word

    # registers that change
    new_registers = new.registers()
    base_registers = base_synth.registers()
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    common = sorted(set(new_registers) & set(base_registers))
    new_values = simulate_cones(new, [new_registers[name]['D'] for name in common + added], leaf_values)
    base_values = simulate_cones(base_synth, [base_registers[name]['D'] for name in common], leaf_values)
    changed = [name for name in common
               if new_values[new_registers[name]['D']] != base_values[base_registers[name]['D']]]
    outputs_changed = []
    for port in sorted(new.ports_out):
        if port in new.driver and port in base_synth.driver:
            a = simulate_cones(new, [port], leaf_values)[port]
            b = simulate_cones(base_synth, [port], leaf_values)[port]
            if a != b:
                outputs_changed.append(port)
    say(f'registers: {len(new_registers)} in the new netlist, {len(base_registers)} in the base')
    say(f'added: {", ".join(added) or "none"}')
    say(f'removed: {", ".join(removed) or "none"}')
    say(f'next state changed: {", ".join(changed) or "none"}')
    say(f'outputs changed: {", ".join(outputs_changed) or "none"}')
    expected = (sorted(patch.ADDED), sorted(patch.CHANGED))
    if (sorted(map(rtl_name, added)), sorted(map(rtl_name, changed))) != expected or removed or outputs_changed:
        raise SystemExit(f'eco map: the change is not the one the patch covers (added {added}, changed {changed})')

    # candidates in the routed base: nets whose cones end on the new cones' leaves
    targets = [new_registers[name]['D'] for name in added + changed]
    new_leaves, _ = new.support(targets)
    base_leaves = set()
    for leaf in new_leaves:
        key = leaf_key(new, leaf)
        if key[0] == 'port':
            base_leaves.add(key[1])
        elif key[0] in base.instances:
            base_leaves.add(base.instances[key[0]][1][key[1]])
        elif key[0] not in added:
            raise SystemExit(f'eco map: leaf {key} of the new cones is not in the base')
    inside, order = base.within(base_leaves)
    values = leaf_values(base, base_leaves)
    for net in inside:
        tie = tie_value(base, net, mask)
        if tie is not None:
            values[net] = tie
    base.simulate(order, values, mask)
    candidates = {net: values[net] for net in inside if net in values and values[net] not in (0, mask)}
    say(f'candidates: {len(candidates)} nets of the base within the {len(base_leaves)} leaves of the new cones')

    # new registers are free leaves of their own
    for name in added:
        q = new_registers[name]['Q']
        values[('new', name)] = leaf_values(new, [q])[q]

    def register_value(name, bit=None):
        name = name if bit is None else f'{name}[{bit}]'
        for instance in added:
            if rtl_name(instance) == name:
                return values[('new', instance)]
        instance = find_instance(base, name)
        if instance is None:
            raise SystemExit(f'eco map: register {name} is not in the base')
        return values[base.instances[instance][1]['Q']]

    def base_instance(name):
        instance = find_instance(base, name)
        if instance is None:
            raise SystemExit(f'eco map: register {name} is not in the base')
        return instance

    def macro_value(instance, pin):
        return values[base.instances[instance][1][pin]]

    signals = patch.signals(register_value, macro_value, mask)

    # placement
    places = read_def_components(args.base_def)

    def where(instance):
        _, x, y = places[instance]
        return x, y

    def net_points(net):
        points = []
        driver = base.driver.get(net)
        if driver and driver[0] in places:
            points.append(where(driver[0]))
        for instance, _ in base.loads.get(net, []):
            if instance in places:
                points.append(where(instance))
        return points

    anchor_points = [where(base_instance(name)) for name in patch.ANCHORS]
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))

    def closeness(net):
        driver = base.driver.get(net)
        if driver and driver[0] in places:
            x, y = where(driver[0])
            return math.hypot(x - anchor[0], y - anchor[1])
        return 1e9

    # signals found by function: a net, or one gate over two nets
    resolved = {}
    helper_gates = []
    for name, value in signals.items():
        equal = sorted((net for net, v in candidates.items() if v == value), key=lambda n: (closeness(n), n))
        if equal:
            resolved[name] = ('net', equal)
            say(f'signal {name}: net {equal[0]} ({base.instances[base.driver[equal[0]][0]][0]}), {len(equal)} nets match')
            continue
        complement = sorted((net for net, v in candidates.items() if v == value ^ mask), key=lambda n: (closeness(n), n))
        if complement:
            resolved[name] = ('gate', 'inv', {'A': complement[0]})
            say(f'signal {name}: inverter of net {complement[0]}')
            continue
        under = sorted((net for net, v in candidates.items() if v & value == 0), key=lambda n: (closeness(n), n))
        pairs = []
        for index, first in enumerate(under):
            need = candidates[first] ^ mask
            for second in under[index + 1:]:
                if (need & (candidates[second] ^ mask)) == value:
                    pairs.append((first, second))
        # of the pairs that give the signal, the one whose nets come nearest each other, so that the gate
        # can stand on both
        found = None
        if pairs:
            found = min(pairs, key=lambda pair: (min((math.hypot(a[0] - b[0], a[1] - b[1])
                                                      for a in net_points(pair[0]) for b in net_points(pair[1])), default=1e9),
                                                 closeness(pair[0]) + closeness(pair[1]), pair))
        if found:
            resolved[name] = ('gate', 'nor2', {'A': found[0], 'B': found[1]})
            say(f'signal {name}: nor2 of nets {found[0]} and {found[1]}')
            continue
        raise SystemExit(f'eco map: signal {name} is found neither as a net nor as one gate over two nets')

    # gates of the patch, with the found signals
    gates = []
    for name, (kind, detail, *rest) in resolved.items():
        if kind == 'gate':
            gates.append({'name': name, 'kind': detail, 'inputs': rest[0], 'output': name})
    gates.extend(patch.GATES)
    # a signal with several equal nets (a register output and its buffered copies) takes the one whose
    # driver stands nearest the gate's other inputs, once the gate is placed
    choices = {name: entry[1] for name, entry in resolved.items() if entry[0] == 'net'}
    net_of = {name: nets[0] for name, nets in choices.items()}

    outputs = {gate['output'] for gate in gates}

    def next_state_driver(register):
        net = base.instances[base_instance(register)][1]['D']
        driver = base.driver.get(net)
        if driver is None or not base.is_combinational(driver[0]):
            raise SystemExit(f'eco map: the next state of {register} has no gate that drives it')
        return driver[0]

    def driver_input(register, pin):
        pins = base.instances[next_state_driver(register)][1]
        if pin not in pins:
            raise SystemExit(f'eco map: the gate that drives the next state of {register} has no pin {pin}')
        return pins[pin]

    # a register's output net takes the RTL register's name, as synthesis names it, so that the
    # equivalence checks pair the spare flop with the register
    register_nets = {gate['output']: gate['register'] for gate in gates if gate.get('register')}

    def source(reference):
        if reference in net_of:
            return net_of[reference]
        if reference.startswith('old:'):
            return base.instances[base_instance(reference[4:])][1]['D']
        if reference.startswith('input:'):
            return driver_input(*reference[6:].rsplit(':', 1))
        if reference in register_nets:
            return register_nets[reference]
        if reference in outputs:
            return patch.NET_PREFIX + reference
        return reference

    # the base's global-route usage under each group; a crowded group costs distance
    usage = {}
    if args.spare_room:
        for line in open(args.spare_room):
            match = re.match(r'^(g\d+)\s+([\d.]+)%', line)
            if match:
                usage[match.group(1)] = float(match.group(2))
        if not usage:
            raise SystemExit(f'eco map: no group usage in {args.spare_room}')

    def crowding(instance):
        group = re.fullmatch(patch.SPARE_PATTERN, instance).group(1)
        return patch.CROWD_UM_PER_PCT * max(0.0, usage.get(group, 0.0) - patch.CROWD_FREE_PCT)

    # spare cells by group
    spares = {}
    for instance, (master, x, y) in places.items():
        match = re.fullmatch(patch.SPARE_PATTERN, instance)
        if match:
            spares.setdefault(match.group(1), []).append((instance, master, x, y))
    used = set()
    placed = {}
    def kinds_of(kind):
        cells = patch.KINDS[kind]
        return [cells] if isinstance(cells, str) else cells

    def driver_point(net):
        driver = base.driver.get(net)
        if driver and driver[0] in places:
            return where(driver[0])
        return None

    # a gate stands near the drivers of its inputs, so that the taps on existing nets stay short and the
    # long wires are driven by the spare cells, where the patch can buffer them
    def nearest_pin(net, target):
        return min(net_points(net), key=lambda point: math.hypot(point[0] - target[0], point[1] - target[1]))

    def span(point, target):
        return math.hypot(point[0] - target[0], point[1] - target[1])

    for gate in gates:
        points = []
        existing = []
        for reference in gate['inputs'].values():
            if reference in placed:
                points.append(placed[reference][2:])
            elif reference in choices:
                existing.append(reference)
            elif source(reference) in base.driver:
                existing.append(reference)
        for register in gate.get('near', []):
            points.append(where(base_instance(register)))
        for register, reference in patch.NEXT_STATE.items():
            if feeds(reference, gate['output']) and register not in patch.ADDED:
                points.append(where(base_instance(register)))
        drivers = [driver_point(source(reference)) for reference in existing if reference not in choices or len(choices[reference]) == 1]
        rough = points + [point for point in drivers if point] or [anchor]
        target = (sum(p[0] for p in rough) / len(rough), sum(p[1] for p in rough) / len(rough))
        for reference in existing:
            if reference in choices:
                net_of[reference] = min(choices[reference], key=lambda net: (span(nearest_pin(net, target), target), net))
            points.append(nearest_pin(source(reference), target))
        if not points:
            points = [anchor]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choice = None
        for group, cells in spares.items():
            for instance, master, x, y in cells:
                if instance in used or master.split('__')[-1] not in kinds_of(gate['kind']):
                    continue
                distance = math.hypot(x - centre[0], y - centre[1]) + crowding(instance)
                if choice is None or distance < choice[0]:
                    choice = (distance, instance, master, x, y)
        if choice is None:
            raise SystemExit(f'eco map: no free spare {gate["kind"]} is left for {gate["name"]}')
        used.add(choice[1])
        placed[gate['output']] = (choice[1], choice[2], choice[3], choice[4])
        gate['instance'] = choice[1]
        gate['master'] = choice[2]
        gate['distance'] = round(choice[0], 1)
        gate['group'] = re.fullmatch(patch.SPARE_PATTERN, choice[1]).group(1)

    def take_spare(kind, centre):
        choice = None
        for cells in spares.values():
            for instance, master, x, y in cells:
                if instance in used or master.split('__')[-1] not in kinds_of(kind):
                    continue
                distance = math.hypot(x - centre[0], y - centre[1]) + crowding(instance)
                if choice is None or distance < choice[0]:
                    choice = (distance, instance, master, x, y)
        if choice is None:
            raise SystemExit(f'eco map: no free spare {kind} is left')
        used.add(choice[1])
        return choice

    def new_buffer(name, source_reference, centre, kind='buf'):
        distance, instance, master, x, y = take_spare(kind, centre)
        placed[name] = (instance, master, x, y)
        outputs.add(name)
        return {'name': name, 'kind': 'buf', 'inputs': {'A': source_reference}, 'output': name, 'instance': instance,
                'master': master, 'distance': round(distance, 1),
                'group': re.fullmatch(patch.SPARE_PATTERN, instance).group(1)}

    # buffers on long wires: an existing net that a spare gate taps from afar gets a spare buffer beside
    # its nearest pin, so that its driver sees a short stub; a weak spare output that runs far gets one
    # beside it
    buffered = []
    for gate in list(gates):
        if gate['kind'] in ('buf', 'drive'):
            continue
        here = placed[gate['output']][2:]
        for pin, reference in list(gate['inputs'].items()):
            net = source(reference)
            if reference in outputs or reference == 'tie_hi' or net not in base.driver:
                continue
            pins = net_points(net)
            nearest = min(pins, key=lambda point: math.hypot(point[0] - here[0], point[1] - here[1]))
            driver_instance, driver_pin = base.driver[net]
            driver_master = base.instances[driver_instance][0]
            limit = library.cells[driver_master]['max_capacitance'].get(driver_pin)
            reach_limit = patch.TAP_LIMIT_UM if limit is None or limit * patch.CAPACITANCE_UNIT_PF >= patch.WEAK_DRIVER_PF \
                else patch.WEAK_TAP_LIMIT_UM
            if math.hypot(nearest[0] - here[0], nearest[1] - here[1]) <= reach_limit:
                continue
            reach = math.hypot(nearest[0] - here[0], nearest[1] - here[1])
            best = None
            for point in pins:
                for cells in spares.values():
                    for instance, master, x, y in cells:
                        if instance in used or master.split('__')[-1] not in kinds_of('buf'):
                            continue
                        stub = math.hypot(x - point[0], y - point[1]) + crowding(instance)
                        if best is None or stub < best[0]:
                            best = (stub, (x, y))
            # a buffer that would stand no nearer the net than the gate itself helps nothing
            if best is None or best[0] > reach / 2:
                say(f'tap {net} into {gate["name"]}: about {round(reach, 1)} um, no spare buffer nearer')
                continue
            tap = new_buffer(re.sub(r'\W+', '_', f'{reference}_tap_{gate["name"]}'), reference, best[1])
            gate['inputs'][pin] = tap['name']
            buffered.append(tap)
            say(f'buffer {tap["name"]}: {tap["instance"]}, taps {net} at about {round(best[0], 1)} um')
    for gate in list(gates):
        if gate['kind'] in ('buf', 'drive', 'dfrtp') or gate['output'] not in outputs:
            continue
        here = placed[gate['output']][2:]
        points = []
        for other in gates + buffered:
            if gate['output'] in other['inputs'].values():
                points.append(placed[other['output']][2:])
        for register, reference in patch.NEXT_STATE.items():
            if feeds(reference, gate['output']) and register not in patch.ADDED:
                points.append(where(base_instance(register)))
        if not points or max(math.hypot(p[0] - here[0], p[1] - here[1]) for p in points) <= patch.DRIVE_LIMIT_UM:
            continue
        drive = new_buffer(f'{gate["output"]}_drive', gate['output'], here, 'drive')
        for other in gates + buffered:
            for pin, reference in other['inputs'].items():
                if reference == gate['output']:
                    other['inputs'][pin] = drive['name']
        for register, reference in list(patch.NEXT_STATE.items()):
            if isinstance(reference, dict):
                patch.NEXT_STATE[register] = {pin: drive['name'] if name == gate['output'] else name for pin, name in reference.items()}
            elif reference == gate['output']:
                patch.NEXT_STATE[register] = drive['name']
        buffered.append(drive)
        say(f'buffer {drive["name"]}: {drive["instance"]}, drives the output of {gate["name"]}')
    gates.extend(buffered)

    # the patched next-state functions against the new netlist's
    patched = dict(signals)
    for name, net in net_of.items():
        patched[name] = candidates[net]

    def value_of(reference):
        if reference in patched:
            return patched[reference]
        if reference.startswith('old:'):
            return values[base.instances[base_instance(reference[4:])][1]['D']]
        if reference.startswith('input:'):
            return values[driver_input(*reference[6:].rsplit(':', 1))]
        if reference.startswith('reg:'):
            return register_value(reference[4:])
        if reference == 'tie_hi':
            return mask
        if reference in candidates:
            return candidates[reference]
        raise SystemExit(f'eco map: {reference} has no value')

    for gate in gates:
        if 'register' in gate:
            patched[gate['output']] = register_value(gate['register'])
            gate['output_pin'] = 'Q'
    pending = [gate for gate in gates if 'register' not in gate]
    done = {gate['output'] for gate in gates if 'register' in gate}
    while pending:
        ready = [gate for gate in pending if all(reference not in outputs or reference in done for reference in gate['inputs'].values())]
        if not ready:
            raise SystemExit('eco map: the patch has a loop without a register')
        for gate in ready:
            pending.remove(gate)
            inputs = {pin: value_of(reference) for pin, reference in gate['inputs'].items()}
            (pin, expression), = library.cells[gate['master']]['functions'].items()
            patched[gate['output']] = eval(expression, {}, inputs) & mask
            gate['output_pin'] = pin
            done.add(gate['output'])
    # a next state is a new gate's output, or the base's own gate with some inputs taken from the patch
    for register, reference in patch.NEXT_STATE.items():
        want = new_values[new_registers[find_instance(new, register)]['D']]
        if isinstance(reference, dict):
            driver = next_state_driver(register)
            master, pins = base.instances[driver]
            inputs = {pin: values[net] for pin, net in pins.items() if pin in library.cells[master]['inputs']}
            inputs.update({pin: value_of(name) for pin, name in reference.items()})
            (_, expression), = library.cells[master]['functions'].items()
            have = eval(expression, {}, inputs) & mask
        else:
            have = patched[reference]
        if want != have:
            raise SystemExit(f'eco map: the patched next state of {register} differs from the new netlist in {bin(want ^ have).count("1")} patterns')
        say(f'next state of {register}: equal to the new netlist in all {PATTERNS} patterns')

    # wire of each new net, as the half perimeter of its pins
    for gate in gates:
        points = [placed[gate['output']][2:]]
        for other in gates:
            if gate['output'] in other['inputs'].values():
                points.append(placed[other['output']][2:])
        for register, reference in patch.NEXT_STATE.items():
            if feeds(reference, gate['output']) and register not in patch.ADDED:
                points.append(where(base_instance(register)))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        gate['wire_um'] = round(max(xs) - min(xs) + max(ys) - min(ys), 1)

    # the plan
    plan = {'gates': [], 'rewire': []}
    for gate in gates:
        plan['gates'].append({
            'instance': gate['instance'],
            'master': gate['master'],
            'group': gate['group'],
            'inputs': {pin: source(reference) for pin, reference in gate['inputs'].items()},
            'output_pin': gate['output_pin'],
            'output_net': source(gate['output']),
            'register': gate.get('register', ''),
            'tree': gate.get('tree', ''),
            'distance_um': gate['distance'],
            'wire_um': gate['wire_um'],
            'role': gate['name'],
        })
        say(f'gate {gate["name"]}: {gate["instance"]} ({gate["master"]}), {gate["distance"]} um placement cost (distance and crowding), output wire about {gate["wire_um"]} um')
    plan['rewire'] = []
    for register, reference in patch.NEXT_STATE.items():
        if register in patch.ADDED:
            continue
        if isinstance(reference, dict):
            for pin, name in reference.items():
                plan['rewire'].append({'instance': next_state_driver(register), 'pin': pin, 'net': source(name)})
        else:
            plan['rewire'].append({'instance': base_instance(register), 'pin': 'D', 'net': source(reference)})
    plan['net_prefix'] = patch.NET_PREFIX
    Path(args.plan).write_text(json.dumps(plan, indent=2) + '\n')
    Path(args.plan).with_suffix('.tcl').write_text(tcl_plan(plan))
    Path(args.report).write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
