#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
LOG_LINE = re.compile(r"^scan chain (\d+): (\d+) flops on (\S+)", re.M)

# cells that pass the chain on, with their input, output and polarity
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|probe_p)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w*_\d+$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    loads = defaultdict(list)
    flops = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if SCAN_FLOP.match(cell):
            flops[name] = pins
            if pins.get("SCD"):
                loads[pins["SCD"]].append(("flop", name))
        elif BUFFERS.match(cell) and pins.get("A"):
            loads[pins["A"]].append(("buffer", pins.get("X", "")))
        elif INVERTERS.match(cell) and pins.get("A"):
            loads[pins["A"]].append(("inverter", pins.get("Y", "")))
    return loads, flops


def endpoints(net, target, loads):
    found = []
    seen = set()
    pending = [(net, False)]
    while pending:
        net, flip = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == target or net.startswith("scan_out["):
            found.append(("port", net, flip))
        for kind, item in loads.get(net, []):
            if kind == "flop":
                found.append((kind, item, flip))
            else:
                pending.append((item, flip if kind == "buffer" else not flip))
    return found


def trace(index, loads, flops):
    # flops in shift order, polarity at scan_out, fault or None
    order = []
    visited = set()
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    flip = False
    while True:
        found = endpoints(net, target, loads)
        if not found:
            return order, flip, f"stops after {len(order)} flops"
        if len(found) > 1:
            return order, flip, f"forks after {len(order)} flops"
        kind, item, step_flip = found[0]
        flip ^= step_flip
        if kind == "port":
            return order, flip, None if item == target else f"ends on {item}"
        if item in visited:
            return order, flip, f"loops back to {item}"
        visited.add(item)
        order.append(item)
        net = flops[item].get("Q", "")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist and check them against the stitch log")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--log", help="stitch log with its 'scan chain N: K flops on ROOT' lines")
    parser.add_argument("--plusargs", help="file for +chain_length_N=K lines")
    args = parser.parse_args()

    loads, flops = read_netlist(args.netlist)
    logged = {}
    if args.log:
        with open(args.log) as handle:
            logged = {int(index): int(count) for index, count, _ in LOG_LINE.findall(handle.read())}
        if not logged:
            print(f"scan_chains: no chain lines in {args.log}", file=sys.stderr)
            return 1

    failed = False
    lengths = []
    on_chain = set()
    print(f"{'chain':>5} {'flops':>6} {'stitch log':>10}  result")
    for index in range(args.chains):
        order, inverted, fault = trace(index, loads, flops)
        on_chain.update(order)
        lengths.append(len(order))
        expected = logged.get(index) if args.log else None
        problems = []
        if fault:
            problems.append(fault)
        if inverted:
            problems.append("inverted")
        if args.log and expected != len(order):
            problems.append("length differs from the stitch log")
        failed |= bool(problems)
        shown = "-" if expected is None else str(expected)
        print(f"{index:>5} {len(order):>6} {shown:>10}  {'; '.join(problems) or 'ok'}")

    missing = sorted(set(flops) - on_chain)
    print(f"scan flops {len(flops)}, on chains {len(on_chain)}")
    if missing:
        failed = True
        print(f"not on any chain: {len(missing)}, such as {missing[0]}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for index, length in enumerate(lengths):
                handle.write(f"+chain_length_{index}={length}\n")

    print("scan chains: FAIL" if failed else "scan chains: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
