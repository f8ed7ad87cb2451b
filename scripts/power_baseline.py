#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))

CLOCK_TREE = re.compile(r"^(ctrunk_|ctap_|clkbuf_|croot_)|_pad\d*$")
REPAIR = re.compile(r"^(rebuffer|split|wire|hold|max_cap|max_length|input|output|load_slew|antbuf)\d+$")
PIN_BUFFER = re.compile(r"^(buf|port_buffer_)\d+$")
SYNTHESIS = re.compile(r"^_\d+_$")
REBUILT = re.compile(r"^remap\d+$")
PHYSICAL = re.compile(r"^(FILLER_|TAP_|ANTENNA_|antenna_|eco\d+_antenna_\d+_\d+$|antload)")
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}


def fail(message):
    sys.exit(f"power_baseline: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    name = clean(name)
    match = re.match(r"g_bank\[(\d)\]\.u_(queue|engine|fifo)\.", name)
    if match:
        bank, kind = match.groups()
        if kind == "engine" and name.endswith(".u_sram"):
            return f"engine {bank} macros"
        return {"queue": "queue", "engine": "engine", "fifo": "burst FIFO"}[kind] + f" {bank}"
    if name.startswith("u_ingress."):
        return "ingress"
    if name.startswith("u_stats.u_burst_histogram."):
        return "burst histogram"
    if name.startswith("u_stats.u_run_histogram."):
        return "run histogram"
    if re.match(r"u_stats\.g_pipe\[\d\]\.u_counters\.u_sram$", name):
        return "counter macros"
    if name.startswith("u_stats."):
        return "statistics"
    if name.startswith("u_ahb_slave."):
        return "AHB-Lite slave"
    if name.startswith(("u_clock_gen.", "u_reset_")):
        return "clock generator and resets"
    return None


def owner(unit):
    if unit and unit.endswith(" macros"):
        return "statistics" if unit == "counter macros" else unit[: -len(" macros")]
    return unit


def port_unit(port):
    if port.startswith("desc"):
        return "ingress"
    if port in ("scan_en", "test_mode") or port.startswith(("scan_in", "scan_out")):
        return "scan"
    if port in ("clk_core", "rst_n"):
        return "clock generator and resets"
    if port.startswith("h"):
        return "AHB port"
    fail(f"port {port} has no unit")


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def is_buffer(master):
    return re.search(r"__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$", master) is not None


# liberty
def read_liberty(path, cells):
    cell = pin = None
    voltage = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"area": 0.0, "outputs": set(), "sequential": False}
                continue
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match and voltage is None:
                voltage = float(match.group(1))
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match:
                cells[cell]["area"] = float(match.group(1))
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and match.group(1) == "output" and pin:
                cells[cell]["outputs"].add(pin)
            if re.match(r"\s*(ff|ff_bank|latch|statetable)\s*\(", line):
                cells[cell]["sequential"] = True
    if not cells:
        fail(f"no cells in {path}")
    return voltage


# place-and-route dumps
def run_dumps(build, work, libs, spef):
    command = os.environ.get("PNR")
    if not command:
        fail("PNR is not set (the place-and-route command that runs a Tcl script and exits)")
    script = os.path.join(HERE, "power_baseline.tcl")
    jobs = [("final", True), ("route", False), ("eco", False)]
    for stage, nets in jobs:
        out = os.path.join(work, stage)
        if os.path.isfile(out + ".insts.tsv") and (not nets or os.path.isfile(out + ".nets.tsv")):
            continue
        env = dict(os.environ, POWER_ODB=need(os.path.join(build, "benguela_sga", stage, "benguela_sga.odb")),
                   POWER_OUT=out, POWER_NETS="1" if nets else "0", POWER_LIBS=" ".join(libs), POWER_SPEF=spef)
        log = out + ".log"
        result = subprocess.run(shlex.split(command) + ["-log", log, script], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or "power baseline:" not in result.stdout:
            fail(f"the dump of {stage} failed, see {log}")
        print(f"# {stage}: {result.stdout.strip().splitlines()[-1]}", file=sys.stderr)


def read_table(path, columns):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields")
            rows.append(fields)
    return rows


def read_instances(path):
    instances = {}
    for name, master, area, kind in read_table(path, ["name", "master", "area_um2", "type"]):
        instances[clean(name)] = (master, float(area), kind)
    return instances


def read_nets(path):
    nets = {}
    columns = ["name", "sig_type", "met1", "met2", "met3", "met4", "met5", "wire_cap_f", "pin_cap_f", "pins", "ports"]
    for fields in read_table(path, columns):
        pins = []
        for item in fields[9].split():
            match = re.match(r"(.+)/([^/]+):([OIB])$", item)
            if not match:
                fail(f"{path}: pin {item}")
            pins.append((clean(match.group(1)), match.group(2), match.group(3)))
        ports = []
        for item in fields[10].split():
            name, _, direction = item.rpartition(":")
            ports.append((clean(name), direction))
        nets[clean(fields[0])] = {
            "sig": fields[1],
            "layers": [float(value) for value in fields[2:7]],
            "cap": float(fields[7]) + float(fields[8]),
            "pins": pins,
            "ports": ports,
        }
    return nets


def read_activity(path):
    activity = {}
    tail = []
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match and not tail:
                activity[clean(match.group(1))] = float(match.group(2))
            elif tail or line.startswith("foreach {objects setter}"):
                tail.append(line)
            else:
                fail(f"{path}:{number}: unparsed line")
    if len(tail) != 6 or not activity:
        fail(f"{path}: unexpected closing block of {len(tail)} lines")
    return activity


def read_power(path):
    power = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for fields in read_table(path, columns):
        values = [float(value) for value in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}: {fields[0]} parts do not add up")
        power[fields[0]] = (fields[1], values)
    return power


def read_verilog(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(module|input|output|wire|endmodule)\b", statement):
            if statement.startswith("endmodule") and statement != "endmodule":
                statement = statement[len("endmodule"):].strip()
            else:
                continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match or statement.startswith("assign"):
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            pins[pin] = clean(net).strip()
        cells[clean(match.group(2))] = (match.group(1), pins)
    return cells


class Layout:
    def __init__(self, instances, nets, liberty):
        self.instances = instances
        self.nets = nets
        self.liberty = liberty
        self.output_net = {}
        self.input_nets = collections.defaultdict(list)
        for name, net in nets.items():
            for inst, pin, direction in net["pins"]:
                if direction == "O":
                    self.output_net.setdefault(inst, name)
                else:
                    self.input_nets[inst].append((pin, name))
        self.driver = {}
        for name, net in nets.items():
            drivers = [(inst, pin) for inst, pin, direction in net["pins"] if direction == "O"]
            drivers += [(None, port) for port, direction in net["ports"] if direction == "I"]
            self.driver[name] = drivers[0] if drivers else None
        self.down_memo = {}
        self.up_memo = {}

    def master(self, inst):
        return self.instances[inst][0]

    def endpoint(self, inst):
        master = self.master(inst)
        return self.instances[inst][2] == "BLOCK" or self.liberty.get(master, {}).get("sequential", False)

    def named(self, inst):
        return unit_of(inst) is not None

    def walk(self, start, memo, step):
        # post-order over the combinational cells, so that deep cones need no recursion
        stack = [(start, False)]
        while stack:
            inst, expanded = stack.pop()
            if not expanded and inst in memo:
                continue
            if not expanded:
                memo[inst] = None
                stack.append((inst, True))
                for following in step(inst, None):
                    if following not in memo:
                        stack.append((following, False))
            else:
                memo[inst] = step(inst, memo)
        return memo[start]

    def downstream(self, inst):
        def step(inst, memo):
            net = self.output_net.get(inst)
            pins = self.nets[net]["pins"] if net else []
            ports = self.nets[net]["ports"] if net else []
            if memo is None:
                return [load for load, pin, direction in pins
                        if direction != "O" and not self.endpoint(load) and not self.named(load)
                        and not PHYSICAL.match(load)]
            units = set()
            for load, pin, direction in pins:
                if direction == "O" or PHYSICAL.match(load):
                    continue
                if self.endpoint(load):
                    if pin in SCAN_PINS:
                        units.add("scan")
                    elif pin not in ("CLK", "GATE", "clk0", "clk1"):
                        units.add(owner(unit_of(load)) or "unnamed register")
                elif self.named(load):
                    units.add(owner(unit_of(load)))
                else:
                    units |= memo.get(load) or set()
            for port, direction in ports:
                if direction == "O":
                    units.add(port_unit(port))
            return units
        return self.walk(inst, self.down_memo, step)

    def upstream(self, inst):
        def step(inst, memo):
            sources = []
            for pin, net in self.input_nets.get(inst, []):
                driver = self.driver.get(net)
                if driver:
                    sources.append(driver)
            if memo is None:
                return [source for source, pin in sources
                        if source and not self.endpoint(source) and not self.named(source)]
            units = set()
            for source, pin in sources:
                if source is None:
                    units.add(port_unit(pin))
                elif self.endpoint(source) or self.named(source):
                    units.add(owner(unit_of(source)) or "unnamed register")
                else:
                    units |= memo.get(source) or set()
            return units
        return self.walk(inst, self.up_memo, step)

    def attribute(self, inst):
        down = self.downstream(inst) - {"scan"}
        if len(down) == 1:
            return next(iter(down)), "loads"
        if not down and self.downstream(inst) == {"scan"}:
            return "scan", "loads"
        up = self.upstream(inst) - {"scan"}
        if len(up) == 1:
            return next(iter(up)), "sources"
        common = down & up
        if len(common) == 1:
            return next(iter(common)), "both"
        return None, "mixed"


def cell_kind(inst):
    if PHYSICAL.match(inst):
        return "physical"
    if CLOCK_TREE.search(inst):
        return "clock tree"
    match = REPAIR.match(inst)
    if match:
        return "repair " + match.group(1)
    if PIN_BUFFER.match(inst):
        return "pin buffer"
    if REBUILT.match(inst):
        return "rebuilt"
    if SYNTHESIS.match(inst):
        return "synthesis"
    if unit_of(inst):
        return "named"
    fail(f"instance {inst} has no kind")


def table(title, header, rows, aligns=None):
    print(f"\n{title}\n")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        cells = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            cells.append(str(cell).ljust(width) if column == 0 else str(cell).rjust(width))
        print("  ".join(cells).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder with benguela_sga/ and signoff/")
    parser.add_argument("--work", help="folder for the layout dumps, kept between runs")
    parser.add_argument("--limits", default=os.path.join(HERE, "..", "signoff", "benguela_sga.limits.toml"))
    parser.add_argument("--longest", type=int, default=20)
    args = parser.parse_args()

    signoff = os.path.join(args.build, "signoff", "benguela_sga")
    report = json.load(open(need(os.path.join(signoff, "report.json"))))["figures"]
    limits = tomllib.load(open(need(args.limits), "rb"))
    macro_mw = limits["power"]["macro_mw"]

    # the libraries that sign-off computed the power with
    power_script = open(need(os.path.join(signoff, "power", "power.tcl"))).read()
    match = re.search(r"set ::so::libs \[list (.*)\]", power_script)
    if not match:
        fail("no library list in power.tcl")
    libs = [need(path) for path in shlex.split(match.group(1))]
    spef = need(os.path.join(signoff, "parasitics", "tt_025C_1v80.spef"))
    liberty = {}
    voltage = read_liberty(libs[0], liberty)
    for path in libs[1:]:
        read_liberty(path, liberty)

    work = args.work or tempfile.mkdtemp(prefix="power_baseline.")
    os.makedirs(work, exist_ok=True)
    run_dumps(args.build, work, libs, spef)
    instances = read_instances(os.path.join(work, "final.insts.tsv"))
    route_instances = read_instances(os.path.join(work, "route.insts.tsv"))
    eco_instances = read_instances(os.path.join(work, "eco.insts.tsv"))
    nets = read_nets(os.path.join(work, "final.nets.tsv"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    power = read_power(os.path.join(signoff, "power", "instances.tsv"))
    layout = Layout(instances, nets, liberty)

    missing = set(power) ^ set(instances)
    if missing:
        fail(f"{len(missing)} instances differ between the power table and the layout, such as {sorted(missing)[:3]}")

    # sign-off figures
    macros = collections.Counter(master for master, _, kind in instances.values() if kind == "BLOCK")
    fixed = sum(count * macro_mw[master] for master, count in macros.items())
    summed = sum(values[3] for _, values in power.values()) * 1e3
    print(f"build {os.path.abspath(args.build)}")
    rows = [[key.replace("_mw", ""), f"{report[key]:.2f}"] for key in
            ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    rows.append(["macro, fixed estimate (" + ", ".join(f"{count} x {macro_mw[master]:.1f}" for master, count in sorted(macros.items())) + ")", f"{fixed:.2f}"])
    rows.append(["macro, Liberty clock-pin power", f"{report['macro_power_mw'] - fixed:.2f}"])
    rows.append(["instance table, summed", f"{summed:.2f}"])
    table("Sign-off power (mW)", ["Figure", "mW"], rows)
    if abs(summed + fixed - report["power_mw"]) > 0.01:
        fail(f"instance table {summed:.3f} mW and fixed macro power {fixed:.3f} mW do not give {report['power_mw']:.3f} mW")

    # power by unit
    attribution = collections.Counter()
    rows_power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unit_of_cell = {}
    for inst, (master, values) in power.items():
        kind = cell_kind(inst)
        if kind == "physical":
            row = "taps, fillers and antenna cells"
        elif kind == "clock tree":
            row = "clock trees"
        elif kind == "named":
            row = unit_of(inst)
        else:
            unit, rule = layout.attribute(inst) if master in liberty and not liberty[master]["sequential"] else (None, "mixed")
            if unit == "scan":
                row = "scan"
            elif kind.startswith("repair"):
                row = "repair buffers"
            elif kind == "pin buffer":
                row = "pin buffers"
            else:
                attribution[rule] += 1
                row = unit if unit and unit not in ("AHB port", "unnamed register") else "unattributed"
                if unit == "AHB port":
                    row = "AHB-Lite slave"
            unit_of_cell[inst] = unit
        entry = rows_power[row]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index] * 1e3
    order = (["ingress"] + [f"queue {bank}" for bank in range(4)] + [f"engine {bank}" for bank in range(4)]
             + [f"engine {bank} macros" for bank in range(4)] + [f"burst FIFO {bank}" for bank in range(4)]
             + ["statistics", "burst histogram", "run histogram", "counter macros", "AHB-Lite slave",
                "clock generator and resets", "clock trees", "scan", "pin buffers", "repair buffers",
                "taps, fillers and antenna cells", "unattributed"])
    extra = sorted(set(rows_power) - set(order))
    if extra:
        fail(f"power rows without a place: {extra}")
    rows = []
    for name in order:
        cells, internal, switching, leakage, total = rows_power[name]
        rows.append([name, cells, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{total:.2f}",
                     f"{100 * total / report['power_mw']:.1f}%"])
    rows.append(["macros, fixed estimate", sum(macros.values()), "", "", "", f"{fixed:.2f}", f"{100 * fixed / report['power_mw']:.1f}%"])
    rows.append(["total", len(power), "", "", "", f"{summed + fixed:.2f}", "100.0%"])
    table("Power by unit (mW, tt, sign-off activity)", ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], rows)
    print(f"\nunnamed logic attributed by its loads {attribution['loads']}, by its sources {attribution['sources']}, "
          f"by the one unit on both sides {attribution['both']}, left mixed {attribution['mixed']}")

    # area by class
    eco = {name for name, (master, _, _) in eco_instances.items()
           if name not in route_instances or route_instances[name][0] != master}
    classes = collections.defaultdict(lambda: [0, 0.0])
    repair_sizes = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst, (master, area, kind) in instances.items():
        name = cell_kind(inst)
        if kind == "BLOCK":
            group = "SRAM macros"
        elif inst.startswith("FILLER_"):
            group = "fillers"
        elif inst.startswith("TAP_"):
            group = "taps"
        elif name == "physical":
            group = "antenna cells"
        elif inst in eco:
            group = "ECO cells"
        elif name == "clock tree":
            group = "clock tree"
        elif name == "pin buffer":
            group = "pin buffers"
        elif name.startswith("repair"):
            group = "repair buffers"
            repair_sizes[name[len("repair "):]][drive(master)] += area
        elif name == "rebuilt":
            group = "rebuilt logic (remap)"
        elif liberty.get(master, {}).get("sequential") and "__sdf" in master:
            group = "scan flops"
        elif liberty.get(master, {}).get("sequential"):
            group = "other registers, latches and clock gates"
        else:
            group = "synthesis logic"
        classes[group][0] += 1
        classes[group][1] += area
    synthesis = read_verilog(os.path.join(args.build, "benguela_sga", "synth", "benguela_sga.v"))
    unknown = {master for master, _ in synthesis.values() if master not in liberty}
    if unknown:
        fail(f"synthesized cells without Liberty: {sorted(unknown)[:3]}")
    synthesis_area = sum(liberty[master]["area"] for master, _ in synthesis.values() if master not in macros)
    counted = sum(area for group, (_, area) in classes.items() if group not in ("SRAM macros", "fillers"))
    rows = []
    for group in ("synthesis logic", "scan flops", "other registers, latches and clock gates", "rebuilt logic (remap)",
                  "taps", "clock tree", "pin buffers", "repair buffers", "antenna cells", "ECO cells"):
        cells, area = classes[group]
        rows.append([group, cells, f"{area:,.1f}", f"{100 * area / counted:.1f}%"])
    rows.append(["total, macros and fillers apart", sum(classes[g][0] for g in classes if g not in ("SRAM macros", "fillers")),
                 f"{counted:,.1f}", "100.0%"])
    rows.append(["fillers", classes["fillers"][0], f"{classes['fillers'][1]:,.1f}", ""])
    rows.append(["SRAM macros", classes["SRAM macros"][0], f"{classes['SRAM macros'][1]:,.1f}", ""])
    table("Cell area by class (um2, final layout)", ["Class", "Cells", "Area um2", "Share"], rows)
    print(f"\nsynthesis gave {sum(1 for m, _ in synthesis.values() if m not in macros)} cells of {synthesis_area:,.1f} um2 "
          f"besides the macros; sign-off cell area {report['cell_area_um2']:,.1f} um2")
    sizes = sorted({size for kinds in repair_sizes.values() for size in kinds})
    rows = []
    for kind in sorted(repair_sizes, key=lambda k: -sum(repair_sizes[k].values())):
        rows.append([kind] + [f"{repair_sizes[kind][size]:,.0f}" if repair_sizes[kind][size] else "" for size in sizes]
                    + [f"{sum(repair_sizes[kind].values()):,.0f}"])
    table("Repair buffers by kind and drive strength (um2)", ["Kind"] + [f"x{size}" for size in sizes] + ["Total"], rows)

    # enable registers of synthesis
    driver = {}
    for inst, (master, pins) in synthesis.items():
        for pin, net in pins.items():
            if pin in liberty[master]["outputs"]:
                driver[net] = inst
    def feedback_depth(source, targets, limit):
        # levels of logic between the D pin and the register's own output
        level = [source]
        seen = set()
        for depth in range(1, limit + 1):
            following = []
            for inst in level:
                if inst is None or inst in seen:
                    continue
                seen.add(inst)
                master, pins = synthesis[inst]
                if liberty[master]["sequential"] or master in macros:
                    continue
                inputs = {net for pin, net in pins.items() if pin not in liberty[master]["outputs"]}
                if inputs & targets:
                    return depth
                following.extend(driver.get(net) for net in inputs)
            level = following
        return None

    enables = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0.0, collections.Counter()])
    for inst, (master, pins) in synthesis.items():
        if not liberty[master]["sequential"] or master in macros or "dlclkp" in master:
            continue
        unit = owner(unit_of(inst)) or "other"
        entry = enables[unit]
        entry[0] += 1
        if "$_DFFE_" not in inst:
            continue
        entry[1] += 1
        source = driver.get(pins.get("D"))
        outputs = {pins[pin] for pin in ("Q", "Q_N") if pin in pins}
        depth = feedback_depth(source, outputs, 3)
        if depth == 1:
            entry[2] += 1
            source_master = synthesis[source][0]
            entry[5] += liberty[source_master]["area"]
            entry[6][source_master.split("__")[1]] += 1
        elif depth:
            entry[3] += 1
        else:
            entry[4] += 1
    rows = []
    for unit in sorted(enables, key=lambda u: order.index(u) if u in order else len(order)):
        registers, enabled, direct, deeper, none, area, masters = enables[unit]
        rows.append([unit, registers, enabled, direct, deeper, none, f"{area:,.1f}",
                     ", ".join(f"{count} {name}" for name, count in masters.most_common(2))])
    total = [sum(row[column] for row in rows) for column in range(1, 6)]
    rows.append(["total"] + total + [f"{sum(enables[u][5] for u in enables):,.1f}", ""])
    muxes = sum(1 for master, _ in synthesis.values() if re.search(r"__mux2i?_\d+$", master))
    table("Registers under an enable (synthesized netlist)",
          ["Unit", "Registers", "Enable", "Q into D cell", "Q 2-3 cells back", "No Q back", "D cell um2", "D cells"], rows)
    print(f"\nmux2 and mux2i cells in the synthesized netlist: {muxes}")

    # net classes
    def logical_source(net_name):
        seen = 0
        while True:
            source = layout.driver.get(net_name)
            if source is None or source[0] is None:
                return source
            inst = source[0]
            kind = cell_kind(inst)
            if kind in ("named", "clock tree") or kind == "physical" or not is_buffer(layout.master(inst)):
                return source
            inputs = [net for pin, net in layout.input_nets.get(inst, []) if pin == "A"]
            if not inputs or seen > 200:
                return source
            net_name = inputs[0]
            seen += 1

    def sinks(net_name):
        found = []
        stack = [net_name]
        while stack:
            net = layout.nets[stack.pop()]
            for inst, pin, direction in net["pins"]:
                if direction == "O" or PHYSICAL.match(inst):
                    continue
                kind = cell_kind(inst)
                if kind not in ("named", "clock tree") and is_buffer(layout.master(inst)) and inst in layout.output_net:
                    stack.append(layout.output_net[inst])
                else:
                    found.append((inst, pin))
            for port, direction in net["ports"]:
                if direction == "O":
                    found.append((None, port))
        return found

    def cell_unit(inst):
        unit = unit_of(inst)
        if unit:
            return unit
        return unit_of_cell.get(inst) or "mixed"

    def family(unit):
        return re.sub(r" \d( macros)?$", lambda m: " macros" if m.group(1) else "", unit)

    pairs = {
        ("ingress", "queue"): "descriptor distribution", ("queue", "ingress"): "descriptor distribution",
        ("queue", "engine"): "queue and range engine", ("engine", "queue"): "queue and range engine",
        ("engine", "engine macros"): "engine to its SRAM macros", ("engine macros", "engine"): "SRAM read data to engine",
        ("engine", "burst FIFO"): "engine and burst FIFO", ("burst FIFO", "engine"): "engine and burst FIFO",
        ("burst FIFO", "statistics"): "burst FIFO and statistics (events)",
        ("statistics", "burst FIFO"): "burst FIFO and statistics (events)",
        ("statistics", "counter macros"): "statistics to counter macros",
        ("counter macros", "statistics"): "counter macros to statistics",
        ("burst histogram", "statistics"): "histogram read path", ("run histogram", "statistics"): "histogram read path",
        ("statistics", "burst histogram"): "statistics to histograms (bin updates)",
        ("statistics", "run histogram"): "statistics to histograms (bin updates)",
        ("AHB-Lite slave", "statistics"): "AHB-Lite slave and statistics",
        ("statistics", "AHB-Lite slave"): "AHB-Lite slave and statistics",
        ("AHB port", "AHB-Lite slave"): "AHB bus ports", ("AHB-Lite slave", "AHB port"): "AHB bus ports",
    }

    def same_bank(a, b):
        return re.search(r"\d", a).group() == re.search(r"\d", b).group() if re.search(r"\d", a) and re.search(r"\d", b) else True

    def classify(net_name):
        net = layout.nets[net_name]
        source = logical_source(net_name)
        physical = layout.driver.get(net_name)
        loads = sinks(net_name)
        if not loads or source is None:
            return "unloaded or undriven"
        source_inst, source_pin = source
        if source_inst is None:
            source_unit = port_unit(source_pin)
        else:
            source_unit = cell_unit(source_inst)
        physical_name = physical[0] or ""
        load_pins = [pin for _, pin in loads]
        if net["sig"] == "CLOCK" or CLOCK_TREE.search(physical_name) or source_pin in ("clk_core", "hclk", "GCLK") \
                or all(pin in ("CLK", "GATE", "clk0", "clk1") for pin in load_pins):
            if physical[0] is None or re.match(r"^(ctrunk_|ctap_|croot_)|u_clock_gen\.", physical_name):
                return "clock: generator, trunks and taps"
            return "clock: local trees"
        resets = sum(pin in RESET_PINS for pin in load_pins)
        if resets and (2 * resets >= len(load_pins) or source_pin in ("rst_n", "hresetn")
                       or (source_inst or "").startswith(("u_reset_", "u_clock_gen.u_reset_divider"))):
            return "reset nets"
        if source_pin == "test_mode":
            return "scan: test_mode"
        if source_pin == "scan_en" or all(pin == "SCE" for pin in load_pins):
            return "scan: enable tree"
        if all(pin == "SCD" or (inst is None and pin.startswith("scan_out")) for inst, pin in loads):
            targets = {owner(unit_of(inst)) if inst else "scan" for inst, _ in loads}
            return "scan: chain, within a unit" if targets == {owner(source_unit)} else "scan: chain, between units"
        if source_inst and "__conb_" in layout.master(source_inst):
            return "tie cells to their loads"
        units = {port_unit(pin) if inst is None else cell_unit(inst) for inst, pin in loads if pin not in SCAN_PINS}
        others = units - {source_unit}
        if not others:
            return f"within {source_unit}" if source_unit != "mixed" else "other"
        found = set()
        for unit in others:
            key = (family(source_unit), family(unit))
            if key in pairs and (key not in (("engine", "engine macros"), ("engine macros", "engine")) or same_bank(source_unit, unit)):
                found.add(pairs[key])
            else:
                found.add("other")
        return found.pop() if len(found) == 1 else "other"

    net_class = {name: classify(name) for name in layout.nets}
    wire = collections.defaultdict(lambda: [0, 0.0, 0.0])
    total_length = 0.0
    total_switching = 0.0
    net_switching = {}
    for name, net in layout.nets.items():
        length = sum(net["layers"])
        driver_pin = layout.driver.get(name)
        rate = 0.0
        if driver_pin:
            key = driver_pin[1] if driver_pin[0] is None else f"{driver_pin[0]}.{driver_pin[1]}"
            rate = activity.get(key, 0.0)
        switching = 0.5 * net["cap"] * voltage ** 2 * rate * 1e3
        net_switching[name] = (rate, switching)
        entry = wire[net_class[name]]
        entry[0] += 1
        entry[1] += length
        entry[2] += switching
        total_length += length
        total_switching += switching
    rows = []
    for name in sorted(wire, key=lambda c: -wire[c][1]):
        count, length, switching = wire[name]
        rows.append([name, count, f"{length / 1e3:,.1f}", f"{100 * length / total_length:.1f}%", f"{switching:.2f}"])
    rows.append(["total", sum(w[0] for w in wire.values()), f"{total_length / 1e3:,.1f}", "100.0%", f"{total_switching:.2f}"])
    table("Routed wire by net class (final layout)", ["Class", "Nets", "mm", "Share", "Switching mW"], rows)
    print(f"\nrouted {total_length:,.1f} um against the sign-off figure {report['wire_length_um']:,.1f} um; "
          f"net switching {total_switching:.2f} mW against {report['switching_power_mw']:.2f} mW")

    # longest nets
    rows = []
    longest = sorted(layout.nets, key=lambda n: -sum(layout.nets[n]["layers"]))[: args.longest]
    for name in longest:
        net = layout.nets[name]
        rate, switching = net_switching[name]
        driver_inst = layout.driver[name][0]
        rows.append([name, f"{sum(net['layers']):,.0f}", f"{net['cap'] * 1e12:.3f}", f"{rate / 1e6:.1f}",
                     f"{switching:.3f}", f"{driver_inst} ({layout.master(driver_inst).split('__')[1]})" if driver_inst else "port",
                     net_class[name]])
    table(f"The {args.longest} longest nets (tt)", ["Net", "um", "Load pF", "Toggles M/s", "Switching mW", "Driver", "Class"], rows)

    # ingress push words
    groups = collections.defaultdict(lambda: {"registers": 0, "rate": 0.0, "register_mw": 0.0, "nets": set()})
    for inst in instances:
        match = re.match(r"u_ingress\.(push_\w+)\[", inst)
        if not match:
            continue
        group = groups[match.group(1)]
        group["registers"] += 1
        group["register_mw"] += power[inst][1][3] * 1e3
        group["rate"] += activity.get(f"{inst}.Q", 0.0)
        stack = [layout.output_net[inst]]
        while stack:
            net = stack.pop()
            group["nets"].add(net)
            for load, pin, direction in layout.nets[net]["pins"]:
                if direction != "O" and load in layout.output_net and cell_kind(load).startswith(("repair", "synthesis", "rebuilt", "pin")) \
                        and is_buffer(layout.master(load)):
                    stack.append(layout.output_net[load])
    rows = []
    for name in sorted(groups):
        group = groups[name]
        buffers = {layout.driver[net][0] for net in group["nets"]} - {None}
        buffers = {inst for inst in buffers if not inst.startswith("u_ingress.")}
        length = sum(sum(layout.nets[net]["layers"]) for net in group["nets"])
        switching = sum(net_switching[net][1] for net in group["nets"])
        internal = sum(power[inst][1][0] * 1e3 for inst in buffers)
        reached = collections.Counter()
        for net in group["nets"]:
            for load, pin, direction in layout.nets[net]["pins"]:
                if direction != "O" and load not in buffers:
                    reached[cell_unit(load)] += 1
        rows.append([name, group["registers"], f"{group['rate'] / group['registers'] / 1e6:.1f}", len(buffers),
                     f"{length / 1e3:,.1f}", f"{switching:.2f}", f"{internal:.2f}", f"{group['register_mw']:.2f}",
                     " ".join(f"{unit}:{count}" for unit, count in sorted(reached.items()))])
    table("Ingress push words (tt)", ["Register", "Bits", "Toggles M/s per bit", "Buffers", "Wire mm", "Net switching mW",
                                      "Buffer internal mW", "Register mW", "Loads by unit"], rows)


if __name__ == "__main__":
    main()
