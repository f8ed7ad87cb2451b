# each net value is an integer with one bit per pattern, so one pass over a cone simulates them all

import random
import re

CELL_RE = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
SEQUENTIAL_RE = re.compile(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(')


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index
    raise ValueError('unbalanced braces in Liberty')


def liberty_expression(function):
    text = function.replace('*', '&').replace('+', '|')
    text = re.sub(r'\)\s*\(', ') & (', text)
    text = re.sub(r'([\w\]\)])\s+([\w!\(])', r'\1 & \2', text)
    return text.replace('!', '~')


class Library:
    """Pin directions and output functions of the cells in Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(open(path).read())

    def _read(self, text):
        for match in CELL_RE.finditer(text):
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            inputs, outputs, functions, limits = [], [], {}, {}
            for pin in PIN_RE.finditer(body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                name = pin.group(1)
                if direction.group(1) == 'input':
                    inputs.append(name)
                elif direction.group(1) in ('output', 'inout'):
                    outputs.append(name)
                    limit = re.search(r'\bmax_capacitance\s*:\s*([\d.eE+-]+)', pin_body)
                    if limit:
                        limits[name] = float(limit.group(1))
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        functions[name] = liberty_expression(function.group(1))
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_end = block_end(body, bus.end() - 1)
                bus_body = body[bus.end():bus_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                if direction and direction.group(1) == 'output':
                    outputs.append(bus.group(1))
                elif direction:
                    inputs.append(bus.group(1))
            sequential = bool(SEQUENTIAL_RE.search(body))
            self.cells[match.group(1)] = {
                'inputs': inputs,
                'outputs': outputs,
                'functions': {} if sequential else functions,
                'sequential': sequential,
                'max_capacitance': limits,
            }

    def is_output(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f'cell {master} is in no Liberty file')
        return re.sub(r'\[\d+\]$', '', pin) in cell['outputs']


INSTANCE_RE = re.compile(r'^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);', re.S | re.M)
CONNECTION_RE = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)(?=\s*[,)]|\s*$)', re.S)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text.strip()


class Netlist:
    """One flat module: instances with their pin connections, and each net's driver."""

    def __init__(self, path, library):
        text = open(path).read()
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.ports_in = set()
        self.ports_out = set()
        header = text.split(';', 1)[0]
        module_body = text[len(header):]
        for ports in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', module_body, re.M):
            direction, high, low, names = ports.groups()
            for name in names.split(','):
                name = net_name(name)
                bits = [name] if high is None else [f'{name}[{bit}]' for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
                (self.ports_in if direction == 'input' else self.ports_out).update(bits)
        body = module_body
        for match in INSTANCE_RE.finditer(body):
            master = match.group(1)
            if master in ('input', 'output', 'wire', 'module', 'assign', 'inout'):
                continue
            if master not in library.cells:
                continue
            name = net_name(match.group(2))
            pins = {}
            for connection in CONNECTION_RE.finditer(match.group(3)):
                pin, value = connection.group(1), connection.group(2).strip()
                if not value:
                    continue
                if value.startswith('{'):
                    bits = [net_name(part) for part in value[1:-1].split(',')]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{width - 1 - index}]'] = bit
                else:
                    pins[pin] = net_name(value)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_combinational(self, instance):
        master, pins = self.instances[instance]
        return bool(self.library.cells[master]['functions'])

    def registers(self):
        """Sequential instances and their data pin nets, for flops with a D pin."""
        result = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library.cells[master]
            if cell['sequential'] and 'D' in pins:
                result[name] = pins
        return result

    def support(self, nets):
        """Leaves (ports, sequential and macro outputs, ties) of the cones of some nets."""
        leaves, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.is_combinational(driver[0]):
                leaves.add(net)
                continue
            master, pins = self.instances[driver[0]]
            for pin in self.library.cells[master]['inputs']:
                if pin in pins:
                    stack.append(pins[pin])
        return leaves, seen

    def within(self, leaves):
        """Every net whose cone ends only on the given leaves."""
        inside = set(leaves)
        order = []
        changed = True
        pending = [name for name in self.instances if self.is_combinational(name)]
        while changed:
            changed = False
            rest = []
            for name in pending:
                master, pins = self.instances[name]
                cell = self.library.cells[master]
                ins = [pins.get(pin) for pin in cell['inputs']]
                if all(net in inside for net in ins if net is not None) and any(net is not None for net in ins):
                    order.append(name)
                    for pin in cell['outputs']:
                        if pin in pins:
                            inside.add(pins[pin])
                    changed = True
                else:
                    rest.append(name)
            pending = rest
        return inside, order

    def cone_order(self, nets):
        """Combinational instances of the cones of some nets, inputs first."""
        leaves, seen = self.support(nets)
        order, done = [], set()
        for net in nets:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                driver = self.driver.get(current)
                if driver is None or not self.is_combinational(driver[0]):
                    continue
                instance = driver[0]
                if instance in done:
                    continue
                if expanded:
                    done.add(instance)
                    order.append(instance)
                    continue
                stack.append((current, True))
                master, pins = self.instances[instance]
                for pin in self.library.cells[master]['inputs']:
                    if pin in pins and self.driver.get(pins[pin], (None,))[0] not in done:
                        stack.append((pins[pin], False))
        return leaves, order

    def simulate(self, order, values, mask):
        for instance in order:
            master, pins = self.instances[instance]
            cell = self.library.cells[master]
            scope = {pin: values[pins[pin]] for pin in cell['inputs'] if pin in pins}
            for pin, function in cell['functions'].items():
                if pin in pins:
                    values[pins[pin]] = eval(function, {}, scope) & mask
        return values


def tie_value(netlist, net, mask):
    driver = netlist.driver.get(net)
    if driver is None:
        return None
    master, pins = netlist.instances[driver[0]]
    if master.endswith('conb_1'):
        return mask if driver[1] == 'HI' else 0
    return None


def random_words(names, patterns, seed, group=None):
    """Random values for leaves, with chunks of 64 patterns biased towards 0 or 1.

    Leaves of one group (the bits of one register bus, say) share the bias of a chunk, and each group
    draws its own, so that an all-ones term of one bus is seen against every state of another.
    """
    generator = random.Random(seed)
    chunks = patterns // 64
    group = group or (lambda name: name)
    biases = {}
    values = {}
    for name in sorted(names):
        key = group(name)
        if key not in biases:
            biases[key] = [generator.choice((0, 0, 1, 2, 3, 4)) for _ in range(chunks)]
        value = 0
        for chunk, bias in enumerate(biases[key]):
            word = generator.getrandbits(64)
            for _ in range(bias if bias in (1, 2) else 0):
                word |= generator.getrandbits(64)
            for _ in range(bias - 2 if bias in (3, 4) else 0):
                word &= generator.getrandbits(64)
            value |= word << (64 * chunk)
        values[name] = value
    return values
