"""Write the pins, supply straps and obstructions of the block's abstract LEF as a reStructuredText include."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PORT_ORDER = ["clk_core", "rst_n", "desc", "h", "test_mode", "scan"]


def parse(text, design):
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin).group(1)
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {"direction": direction.lower(), "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return float(size.group(1)), float(size.group(2)), pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def edge(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    sides = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    side = min(sides, key=sides.get)
    if sides[side] > 0.01:
        return None, None, layer
    along = ((y0 + y1) / 2) if side in ("west", "east") else ((x0 + x1) / 2)
    return side, along, layer


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def order(name):
    for rank, prefix in enumerate(PORT_ORDER):
        if name.startswith(prefix):
            return rank, name
    return len(PORT_ORDER), name


def signal_table(width, height, pins):
    buses = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = bus_name(name)
        if not pin["shapes"]:
            raise ValueError(f"pin {name} has no shape")
        side, along, layer = edge(pin["shapes"][0], width, height)
        if side is None:
            raise ValueError(f"pin {name} is not on the outline")
        buses[base].append((bit, pin["direction"], side, along, layer))
    lines = [
        ".. list-table:: Signal pins",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Direction",
        "     - Edge",
        "     - Layer",
        "     - Position (um)",
    ]
    for base in sorted(buses, key=order):
        bits = buses[base]
        facts = {(direction, side, layer) for _, direction, side, _, layer in bits}
        if len(facts) != 1:
            raise ValueError(f"bits of {base} differ in direction, edge or layer: {sorted(facts)}")
        direction, side, layer = facts.pop()
        indices = [bit for bit, *_ in bits if bit is not None]
        name = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        low = min(along for *_, along, _ in bits)
        high = max(along for *_, along, _ in bits)
        position = f"{low:.2f}" if len(bits) == 1 else f"{low:.2f} to {high:.2f}"
        lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {side}", f"     - {layer}", f"     - {position}"]
    return lines


def supply_table(pins):
    lines = [
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Layer",
        "     - Straps",
        "     - Width (um)",
        "     - x from, to (um)",
        "     - y of the centre lines (um)",
    ]
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = defaultdict(list)
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            groups[layer, x0, x1].append((y0, y1))
        for (layer, x0, x1), spans in sorted(groups.items(), key=lambda item: -len(item[1])):
            spans.sort()
            widths = sorted({round(y1 - y0, 3) for y0, y1 in spans})
            centres = [(y0 + y1) / 2 for y0, y1 in spans]
            pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            if len(centres) == 1:
                where = f"{centres[0]:.2f}"
            elif len(pitches) == 1:
                where = f"{centres[0]:.2f} to {centres[-1]:.2f}, every {pitches[0]:.2f}"
            else:
                where = ", ".join(f"{centre:.2f}" for centre in centres)
            lines += [
                f"   * - ``{name}``",
                f"     - {layer}",
                f"     - {len(spans)}",
                f"     - {', '.join(f'{value:.2f}' for value in widths)}",
                f"     - {x0:.2f}, {x1:.2f}",
                f"     - {where}",
            ]
    return lines


def obstruction_text(width, height, obstructions):
    layers = []
    partial = []
    for layer, x0, y0, x1, y1 in obstructions:
        if layer not in layers:
            layers.append(layer)
        if (x0, y0, x1, y1) != (0.0, 0.0, width, height):
            partial.append(layer)
    whole = [layer for layer in layers if layer not in partial]
    lines = [f"The outline is {width:.2f} by {height:.2f} um."]
    if whole:
        lines.append(f"The obstructions cover the whole outline on {', '.join(whole)}.")
    if partial:
        lines.append(f"Other obstructions lie on {', '.join(sorted(set(partial)))}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="the abstract LEF", help="run named in the include")
    arguments = parser.parse_args()
    try:
        width, height, pins, obstructions = parse(Path(arguments.lef).read_text(), arguments.design)
        lines = [f".. generated by scripts/lef_pins.py from {arguments.source}; do not edit", ""]
        lines += obstruction_text(width, height, obstructions) + [""]
        lines += signal_table(width, height, pins) + [""]
        lines += supply_table(pins) + [""]
    except (OSError, ValueError, AttributeError) as error:
        print(f"lef pins: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text("\n".join(lines))
    print(f"lef pins: {len(pins)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
