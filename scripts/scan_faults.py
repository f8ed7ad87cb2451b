#!/usr/bin/env python3

import argparse
import os
import re
import sys

from scan_chains import INSTANCE, net_name, read_netlist, trace


def rewire(text, changes):
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        name = net_name(match.group(2))
        if name not in changes:
            continue
        body_start = match.start(3)
        body = match.group(3)
        new_body, count = re.subn(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({changes[name]})", body)
        if count != 1:
            raise SystemExit(f"scan_faults: {name} has {count} SCD pins")
        pieces.append(text[last:body_start])
        pieces.append(new_body)
        last = match.end(3)
        del changes[name]
    if changes:
        raise SystemExit(f"scan_faults: not found: {', '.join(changes)}")
    pieces.append(text[last:])
    return "".join(pieces)


def scd_text(text, name):
    for match in INSTANCE.finditer(text):
        if net_name(match.group(2)) == name:
            pin = re.search(r"\.SCD\s*\(([^()]*)\)", match.group(3))
            return pin.group(1)
    raise SystemExit(f"scan_faults: {name} not found")


def main():
    parser = argparse.ArgumentParser(description="write copies of a netlist with one scan fault each, as OUT_DIR/KIND.v, with the chains that must fail in OUT_DIR/KIND.chains")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    loads, flops = read_netlist(args.netlist)
    chains = []
    for index in range(8):
        order, _, fault = trace(index, loads, flops)
        if fault:
            raise SystemExit(f"scan_faults: chain {index} of the input {fault}")
        chains.append(order)
    if min(len(chains[index]) for index in (1, 2, 3, 4)) < 500 or len(chains[7]) < 20:
        raise SystemExit("scan_faults: the chains are too short for the chosen flops")
    os.makedirs(args.out_dir, exist_ok=True)

    # swap: the 100th and 200th flops of chain 1, which shortens it and leaves a loop
    first, second = chains[1][99], chains[1][199]
    faults = {
        "swap": (rewire(text, {first: scd_text(text, second), second: scd_text(text, first)}), [1]),
    }

    # cross: the 300th flops of chains 2 and 3, so each ends on the other's port
    first, second = chains[2][299], chains[3][299]
    faults["cross"] = (rewire(text, {first: scd_text(text, second), second: scd_text(text, first)}), [2, 3])

    # invert: the 20th flop of chain 7, through a new inverter
    victim = chains[7][19]
    inverted = rewire(text, {victim: "scan_fault_inverted"})
    declaration = re.search(r"^ wire ", inverted, re.M).start()
    inverted = (inverted[:declaration] + " wire scan_fault_inverted;\n" + inverted[declaration:])
    ending = inverted.rindex("endmodule")
    inverter = (f" sky130_fd_sc_hd__inv_1 scan_fault_inverter (.A({scd_text(text, victim)}),\n"
                "    .Y(scan_fault_inverted));\n")
    faults["invert"] = (inverted[:ending] + inverter + inverted[ending:], [7])

    # cut: the 500th flop of chain 4
    faults["cut"] = (rewire(text, {chains[4][499]: "1'b0"}), [4])

    for kind, (faulty, failing) in faults.items():
        with open(os.path.join(args.out_dir, f"{kind}.v"), "w") as handle:
            handle.write(faulty)
        with open(os.path.join(args.out_dir, f"{kind}.chains"), "w") as handle:
            handle.write(" ".join(str(index) for index in failing) + "\n")
        print(f"{kind}: chains {' '.join(str(index) for index in failing)} must fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
