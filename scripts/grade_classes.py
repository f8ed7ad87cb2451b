#!/usr/bin/env python3
"""Failing setup paths of a speed grade by class, with their delays and the detours of their nets."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


UNIT = re.compile(r"^(?:g_bank\[(\d+)\]\.u_(queue|engine|fifo)|u_(ingress|stats|ahb_slave|clock_gen|reset_\w+?))[.\[]")
UNIT_NAMES = {"ingress": "ingress", "stats": "statistics", "ahb_slave": "slave", "clock_gen": "clock generator"}
REPEATER = re.compile(r"__(?:buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dlp|dlybuf)_")
DESCRIPTOR_PORT = re.compile(r"^desc[01]_(?:valid|data\[\d+\])$")
SUMMARY_LINE = re.compile(r"^(check) (max|min)$|^(wns_ns|tns_ns) (-?\d+\.\d+)$|^(violating_endpoints) (\d+)$")


def clean(name):
    return name.replace("\\", "")


def load_json(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    try:
        checks = json.loads(path.read_text())["checks"]
    except (ValueError, KeyError) as error:
        raise ReportError(f"{path}: unreadable ({error})")
    for check in checks:
        for key in ("startpoint", "endpoint", "slack", "path_group", "source_path"):
            if key not in check:
                raise ReportError(f"{path}: a check without {key}")
    return checks


def load_summary(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    summary = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SUMMARY_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        key, value = [part for part in match.groups() if part is not None]
        summary[key] = value if key == "check" else float(value)
    for key in ("check", "wns_ns", "tns_ns", "violating_endpoints"):
        if key not in summary:
            raise ReportError(f"{path}: no {key}")
    return summary


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(instance):
    if instance is None:
        return "port"
    match = UNIT.match(instance + ".")
    if not match:
        return "top"
    bank, kind, other = match.groups()
    if kind:
        return f"{kind} {bank}"
    if other.startswith("reset_"):
        return "reset synchronizers"
    return UNIT_NAMES[other]


def group_of(pin):
    """Register group of a start or end pin, without the bank; ports by interface."""
    instance = instance_of(pin)
    if instance is None:
        if DESCRIPTOR_PORT.match(pin):
            return "descriptor inputs"
        if re.match(r"^desc[01]_ready$", pin):
            return "descriptor ready outputs"
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    name = instance.split("$", 1)[0]
    name = re.sub(r"^g_bank\[\d+\]\.u_", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    if "$" not in instance and not re.search(r"\.u_sram$", name):
        pin_name = pin.rsplit("/", 1)[1]
        if pin_name in ("GATE", "GATE_N"):
            return "clock gate enables"
        return "cell " + name
    return name


def path_figures(check):
    """Cells, their delays and the wire delay of the data path of one check, in ns."""
    points = check["source_path"]
    if not points:
        raise ReportError(f"{check['endpoint']}: empty path")
    figures = {"logic_cells": 0, "logic_ns": 0.0, "repeaters": 0, "repeater_ns": 0.0, "wire_ns": 0.0,
               "launch_ns": 0.0, "nets": [], "stages": []}
    clock_path = check.get("source_clock_path") or []
    if clock_path:
        figures["launch_ns"] = 1e9 * (points[0]["arrival"] - clock_path[-1]["arrival"])
    capture_path = check.get("target_clock_path") or []
    if clock_path and capture_path:
        figures["skew_ns"] = 1e9 * (capture_path[-1]["arrival"] - clock_path[-1]["arrival"])
    else:
        figures["skew_ns"] = 0.0
    figures["setup_ns"] = 1e9 * check.get("margin", 0.0)
    previous = None
    driver_step = figures["launch_ns"]
    for point in points:
        arrival = point["arrival"] * 1e9
        pin = clean(point["pin"])
        instance = instance_of(pin)
        if previous is not None:
            step = arrival - previous["arrival"]
            if "capacitance" in point:
                # an output pin: the cell arc from the input before it
                driver_step = step
                if REPEATER.search(point.get("cell", "")):
                    figures["repeaters"] += 1
                    figures["repeater_ns"] += step
                else:
                    figures["logic_cells"] += 1
                    figures["logic_ns"] += step
            else:
                figures["wire_ns"] += step
                if "net" in point:
                    # each net with the delay of its driver and its wire up to this load
                    figures["nets"].append(clean(point["net"]))
                    figures["stages"].append((clean(point["net"]), driver_step + step))
        previous = {"arrival": arrival, "instance": instance}
    return figures


def classes_of(check):
    start = clean(check["startpoint"])
    end = clean(check["endpoint"])
    start_group = group_of(start)
    end_group = group_of(end)
    names = [
        ("end unit", unit_of(instance_of(end))),
        ("start unit", unit_of(instance_of(start))),
        ("start group", start_group),
        ("end group", end_group),
        ("group pair", f"{start_group} > {end_group}"),
    ]
    if instance_of(start) is None or instance_of(end) is None:
        names.append(("port paths", f"{start_group} > {end_group}"))
    return names


# routed layout
def read_layout_dump(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    cells = {}
    nets = {}
    for number, line in enumerate(path.open(), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "I" and len(fields) == 5:
            cells[clean(fields[1])] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "N" and len(fields) == 4:
            pins = [tuple(map(float, item.split(","))) for item in fields[3].split()] if fields[3] else []
            nets[clean(fields[1])] = pins
        else:
            raise ReportError(f"{path}:{number}: unparsed line")
    return cells, nets


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

# a net routed at more than this times its tree length counts as detoured on a path
DETOUR_RATIO = 2.0


def read_def_wires(path, boxes):
    """Routed length of every net and its length inside each box, in um."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    units = None
    lengths = {}
    inside = {}
    in_nets = False
    net = None
    statement = []

    def finish(text):
        nonlocal net
        text = text.strip().rstrip(";")
        if not text:
            return
        head = re.match(r"^-\s+(\S+)", text)
        if not head:
            raise ReportError(f"{path}: unparsed net statement: {text[:80]}")
        net = clean(head.group(1))
        total = 0.0
        within = [0.0] * len(boxes)
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s|\bNEW\s", text)[1:]:
            part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b", part)[0]
            part = re.sub(r"RECT\s*\([^)]*\)", "", part)
            part = re.sub(r"VIRTUAL\s*\([^)]*\)", "", part)
            tokens = part.split()
            if not tokens or not re.match(r"^(met|li)\d*$", tokens[0]):
                raise ReportError(f"{path}: unparsed route of {net}: {part[:80]}")
            points = []
            last = None
            for x, y in POINT.findall(part):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            leftover = POINT.sub("", part).split()[1:]
            for token in leftover:
                if not re.match(r"^[A-Za-z0-9_]+$", token) or token in ("(", ")"):
                    raise ReportError(f"{path}: unparsed token {token!r} in a route of {net}")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 != x1 and y0 != y1:
                    raise ReportError(f"{path}: diagonal segment in {net}")
                length = (abs(x1 - x0) + abs(y1 - y0)) / units
                total += length
                for index, (bx0, by0, bx1, by1) in enumerate(boxes):
                    ax0, ax1 = sorted((x0 / units, x1 / units))
                    ay0, ay1 = sorted((y0 / units, y1 / units))
                    if ax1 < bx0 or ax0 > bx1 or ay1 < by0 or ay0 > by1:
                        continue
                    within[index] += max(0.0, min(ax1, bx1) - max(ax0, bx0)) + max(0.0, min(ay1, by1) - max(ay0, by0))
        lengths[net] = total
        inside[net] = within

    with path.open() as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                finish(" ".join(statement))
                in_nets = False
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                finish(" ".join(statement))
                statement = [stripped]
            else:
                statement.append(stripped)
    if units is None or not lengths:
        raise ReportError(f"{path}: no units or no nets")
    return lengths, inside


def spanning_length(pins):
    """Rectilinear minimum spanning tree, an upper bound of the Steiner length."""
    if len(pins) < 2:
        return 0.0
    pins = list(dict.fromkeys(pins))
    reached = {0}
    best = [math.inf] * len(pins)
    for index in range(1, len(pins)):
        best[index] = abs(pins[index][0] - pins[0][0]) + abs(pins[index][1] - pins[0][1])
    total = 0.0
    while len(reached) < len(pins):
        index = min((i for i in range(len(pins)) if i not in reached), key=lambda i: best[i])
        total += best[index]
        reached.add(index)
        for other in range(len(pins)):
            if other not in reached:
                distance = abs(pins[other][0] - pins[index][0]) + abs(pins[other][1] - pins[index][1])
                best[other] = min(best[other], distance)
    return total


def half_perimeter(pins):
    if len(pins) < 2:
        return 0.0
    xs = [x for x, _ in pins]
    ys = [y for _, y in pins]
    return max(xs) - min(xs) + max(ys) - min(ys)


def queue_areas(cells):
    """Box of each queue's standard cells, from the 2nd to the 98th percentile along each axis."""
    members = defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = re.match(r"^g_bank\[(\d+)\]\.u_queue\.", name)
        if match and "sky130_sram" not in master:
            members[int(match.group(1))].append((x, y))
    if not members:
        raise ReportError("no queue cells in the layout dump")
    boxes = []
    for bank in sorted(members):
        xs = sorted(x for x, _ in members[bank])
        ys = sorted(y for _, y in members[bank])
        low = int(0.02 * (len(xs) - 1))
        high = int(0.98 * (len(xs) - 1))
        boxes.append((xs[low], ys[low], xs[high], ys[high]))
    return boxes


def area_detours(boxes, net_pins, lengths, inside):
    """Nets whose pins centre in each queue area: routed, half-perimeter and tree length."""
    totals = [[0, 0.0, 0.0, 0.0] for _ in boxes]
    for net, routed in lengths.items():
        pins = net_pins.get(net)
        if not pins or len(pins) < 2 or routed <= 0:
            continue
        x = sum(px for px, _ in pins) / len(pins)
        y = sum(py for _, py in pins) / len(pins)
        for index, (x0, y0, x1, y1) in enumerate(boxes):
            if x0 <= x <= x1 and y0 <= y <= y1:
                steiner = spanning_length(pins) if len(pins) <= 60 else half_perimeter(pins)
                entry = totals[index]
                entry[0] += 1
                entry[1] += routed
                entry[2] += half_perimeter(pins)
                entry[3] += steiner
    return totals


def detours(class_nets, net_pins, lengths, inside):
    figures = {}
    all_detour = 0.0
    net_detour = {}
    for net, routed in lengths.items():
        if net not in net_pins or routed <= 0:
            continue
        steiner = spanning_length(net_pins[net]) if len(net_pins[net]) <= 60 else half_perimeter(net_pins[net])
        excess = max(0.0, routed - steiner)
        share = sum(inside[net]) / routed
        net_detour[net] = (routed, half_perimeter(net_pins[net]), steiner, excess * share)
        all_detour += excess * share
    for name, nets in class_nets.items():
        routed = hpwl = steiner = in_area = 0.0
        counted = 0
        for net in nets:
            if net not in net_detour:
                continue
            counted += 1
            routed += net_detour[net][0]
            hpwl += net_detour[net][1]
            steiner += net_detour[net][2]
            in_area += net_detour[net][3]
        figures[name] = {"nets": counted, "routed_um": routed, "hpwl_um": hpwl, "steiner_um": steiner,
                         "queue_detour_um": in_area, "queue_detour_share": in_area / all_detour if all_detour else 0.0}
    return figures, all_detour


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of scripts/grade_paths.tcl (setup)")
    parser.add_argument("--layout", type=Path, help="layout dump of the same session (GRADE_LAYOUT_DUMP)")
    parser.add_argument("--def", dest="def_file", type=Path, help="routed DEF of the layout")
    parser.add_argument("--title", default="")
    parser.add_argument("--json", type=Path, help="figures for other scripts")
    parser.add_argument("--top", type=int, default=12, help="classes listed per kind")
    parser.add_argument("--margin", type=float, default=0.0, help="classify endpoints below this slack (ns), not only failing ones")
    args = parser.parse_args()
    if bool(args.layout) != bool(args.def_file):
        parser.error("--layout and --def go together")

    summary = load_summary(args.run / "summary.txt")
    checks = load_json(args.run / "paths.json")
    groups = load_json(args.run / "groups.json")
    macro_inputs = load_json(args.run / "macro_inputs.json")
    macro_outputs = load_json(args.run / "macro_outputs.json")
    descriptor_inputs = load_json(args.run / "descriptor_inputs.json")
    ready_outputs = load_json(args.run / "ready_outputs.json")
    failing = [check for check in checks if check["slack"] < 0]
    if len(checks) == len(failing) and args.margin > 0:
        raise ReportError(f"{args.run}: the paths stop at zero slack, so --margin needs GRADE_SLACK_LIMIT")
    if len(failing) != int(summary["violating_endpoints"]):
        raise ReportError(f"{args.run}: {len(failing)} failing paths against {int(summary['violating_endpoints'])} violating endpoints")
    if failing and abs(1e9 * min(c["slack"] for c in failing) - summary["wns_ns"]) > 0.0015:
        raise ReportError(f"{args.run}: the worst path does not match the worst slack")
    if failing and abs(sum(1e9 * c["slack"] for c in failing) - summary["tns_ns"]) > 0.01 * abs(summary["tns_ns"]) + 0.01:
        raise ReportError(f"{args.run}: the paths' total does not match the total negative slack")

    # classes
    table = defaultdict(lambda: {"count": 0, "worst": math.inf, "total": 0.0, "worst_check": None, "nets": set()})
    classified = [check for check in checks if 1e9 * check["slack"] < args.margin] if args.margin > 0 else failing
    for check in classified:
        slack = 1e9 * check["slack"]
        figures = path_figures(check)
        for kind, name in classes_of(check):
            entry = table[(kind, name)]
            entry["count"] += 1
            entry["total"] += slack
            entry["nets"].update(figures["nets"])
            if slack < entry["worst"]:
                entry["worst"] = slack
                entry["worst_check"] = check

    detour = {}
    all_detour = 0.0
    if args.layout:
        cells, net_pins = read_layout_dump(args.layout)
        boxes = queue_areas(cells)
        lengths, inside = read_def_wires(args.def_file, boxes)
        detour, all_detour = detours({key: entry["nets"] for key, entry in table.items()}, net_pins, lengths, inside)

    lines = []
    say = lines.append
    say(f"grade classes: {args.title}".rstrip())
    say(f"setup: wns {summary['wns_ns']:.3f} ns, tns {summary['tns_ns']:.3f} ns, {int(summary['violating_endpoints'])} violating endpoints")
    say("")
    say("worst slack by path group")
    for check in groups:
        say(f"  {check['path_group']:<14} {1e9 * check['slack']:8.3f}  {clean(check['startpoint'])} > {clean(check['endpoint'])}")
    say("macro paths by path group")
    for label, source in (("into", macro_inputs), ("out of", macro_outputs)):
        for check in source:
            say(f"  {label:<6} {check['path_group']:<14} {1e9 * check['slack']:8.3f}  {clean(check['startpoint'])} > {clean(check['endpoint'])}")
    say("descriptor lanes")
    for label, source in (("from", descriptor_inputs), ("to", ready_outputs)):
        for check in source:
            say(f"  {label:<6} {check['path_group']:<14} {1e9 * check['slack']:8.3f}  {clean(check['startpoint'])} > {clean(check['endpoint'])}")
    if args.layout:
        say(f"queue areas: {', '.join('(%.0f %.0f %.0f %.0f)' % box for box in boxes)} um; detour in them {all_detour:.0f} um over all nets")
        for index, (count, routed, hpwl, steiner) in enumerate(area_detours(boxes, net_pins, lengths, inside)):
            say(f"  queue {index}: {count} nets centred in the area, {routed:.0f} um routed, routed/hpwl {routed / max(hpwl, 1e-9):.2f},"
                f" routed/tree {routed / max(steiner, 1e-9):.2f}")
    header = (f"  {'class':<52} {'count':>5} {'worst':>7} {'total':>9}  {'cells':>5} {'logic':>6} {'rep':>3} {'rep_ns':>6}"
              f" {'wire':>6} {'launch':>6} {'skew':>6} {'setup':>6}")
    if args.layout:
        header += f"  {'path_um':>7} {'det':>3} {'det_ns':>6} {'nets':>5} {'routed/hpwl':>11} {'routed/tree':>11} {'queue detour':>12} {'share':>6}"
    results = {"summary": summary, "classes": []}
    for kind in ("end unit", "start unit", "start group", "end group", "group pair", "port paths"):
        entries = [(name, entry) for (k, name), entry in table.items() if k == kind]
        if args.margin > 0:
            entries.sort(key=lambda item: (-item[1]["count"], item[1]["worst"]))
        else:
            entries.sort(key=lambda item: item[1]["total"])
        say("")
        below = f"endpoints within {args.margin:.2f} ns" if args.margin > 0 else "failing endpoints"
        say(f"{below} by {kind} ({len(entries)} classes)")
        say(header)
        for name, entry in entries[:args.top]:
            figures = path_figures(entry["worst_check"])
            row = (f"  {name[:52]:<52} {entry['count']:5d} {entry['worst']:7.3f} {entry['total']:9.3f}"
                   f"  {figures['logic_cells'] + figures['repeaters']:5d} {figures['logic_ns']:6.2f} {figures['repeaters']:3d}"
                   f" {figures['repeater_ns']:6.2f} {figures['wire_ns']:6.2f} {figures['launch_ns']:6.2f} {figures['skew_ns']:6.2f} {figures['setup_ns']:6.2f}")
            record = {"kind": kind, "name": name, "count": entry["count"], "worst_ns": entry["worst"], "total_ns": entry["total"],
                      "worst_path": {key: value for key, value in figures.items() if key != "nets"},
                      "worst_start": clean(entry["worst_check"]["startpoint"]), "worst_end": clean(entry["worst_check"]["endpoint"])}
            if args.layout:
                d = detour[(kind, name)]
                path_length = sum(lengths.get(net, 0.0) for net in figures["nets"])
                detoured = [(net, delay) for net, delay in figures["stages"]
                            if lengths.get(net, 0.0) > DETOUR_RATIO * max(spanning_length(net_pins.get(net, [])), 1.0)]
                detoured_ns = sum(delay for _, delay in detoured)
                row += (f"  {path_length:7.0f} {len(detoured):3d} {detoured_ns:6.2f} {d['nets']:5d} {d['routed_um'] / max(d['hpwl_um'], 1e-9):11.2f} {d['routed_um'] / max(d['steiner_um'], 1e-9):11.2f}"
                        f" {d['queue_detour_um']:12.0f} {100 * d['queue_detour_share']:5.1f}%")
                record["detour"] = d
                record["worst_path"]["routed_um"] = path_length
                record["worst_path"]["detoured_nets"] = len(detoured)
                record["worst_path"]["detoured_ns"] = detoured_ns
            say(row)
            if kind in ("end unit", "port paths"):
                say(f"      worst: {record['worst_start']} > {record['worst_end']}")
            results["classes"].append(record)
    print("\n".join(lines))
    if args.json:
        args.json.write_text(json.dumps(results, indent=1))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"grade classes: {error}", file=sys.stderr)
        sys.exit(1)
