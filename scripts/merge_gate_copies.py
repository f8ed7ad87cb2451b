#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlybuf|clkdlybuf)\w*$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")
GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")


def fail(message):
    sys.exit(f"merge_gate_copies: {message}")


def net_name(text):
    return text.strip()


def main():
    if len(sys.argv) != 3:
        fail("usage: merge_gate_copies.py NETLIST.v OUT.v")
    text = open(sys.argv[1]).read()
    cells = {}
    driver = {}
    for match in CELL.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if not pins and body.strip():
            fail(f"no pins read on {name}")
        cells[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    # source of a net through buffers and inverters, with the number of inversions
    def source(net):
        inversions = 0
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            master, pins, _ = cells[driver[net]]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inversions += 1
            else:
                break
        return net, inversions % 2

    # Timing repair can clone the gate that drives a copy's enable. Two nets match where they come from
    # one net, or from cells of one master whose inputs match in turn, a few levels deep.
    def same(net_a, net_b, depth=4):
        (net_a, flip_a), (net_b, flip_b) = source(net_a), source(net_b)
        if flip_a != flip_b:
            return False
        if net_a == net_b:
            return True
        if depth == 0 or net_a not in driver or net_b not in driver:
            return False
        master_a, pins_a, _ = cells[driver[net_a]]
        master_b, pins_b, _ = cells[driver[net_b]]
        inputs = [pin for pin in pins_a if pin not in OUTPUTS]
        if master_a != master_b or sorted(inputs) != sorted(pin for pin in pins_b if pin not in OUTPUTS):
            return False
        return all(same(pins_a[pin], pins_b[pin], depth - 1) for pin in inputs)

    gates = {name: cell for name, cell in cells.items() if GATE.match(cell[0])}
    merged = []
    for name, (master, pins, span) in gates.items():
        copy_of = re.match(r"^(\\\S+?)_(\d+)$", name)
        if not copy_of or copy_of.group(1) not in gates:
            continue
        original = gates[copy_of.group(1)][1]
        for pin in ("CLK", "GATE", "SCE"):
            if not same(pins[pin], original[pin]):
                fail(f"{name} is not a copy of {copy_of.group(1)}: {pin} comes from {source(pins[pin])}, "
                     f"the original's from {source(original[pin])}")
        merged.append((name, span, pins["GCLK"], original["GCLK"]))

    # the copies are taken out and their loads joined to the original's output
    for name, span, _, _ in sorted(merged, key=lambda item: -item[1][0]):
        text = text[:span[0]] + text[span[1]:]
    for _, _, copy_net, original_net in merged:
        plain = copy_net[:-1] if copy_net.endswith(" ") else copy_net
        text = re.sub(r"^\s*wire\s+" + re.escape(plain) + r"\s*;\s*$\n?", "", text, flags=re.M)
        text = re.sub(r"\(\s*" + re.escape(plain) + r"\s*\)", "(" + original_net.strip() + " )", text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"merge_gate_copies: {len(merged)} clock gate copies joined to their originals")


if __name__ == "__main__":
    main()
