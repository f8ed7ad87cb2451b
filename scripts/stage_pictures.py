import argparse
import csv
import hashlib
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

WIDTH = 900
FANOUT_LIMIT = 24

GROUPS = [
    ("ingress", "ingress", 0x8E44AD),
    *[(f"queue{bank}", f"queue {bank}", color) for bank, color in enumerate([0x08306B, 0x2171B5, 0x4292C6, 0x9ECAE1])],
    *[(f"engine{bank}", f"engine {bank}", color) for bank, color in enumerate([0x00441B, 0x238B45, 0x41AB5D, 0xA1D99B])],
    *[(f"fifo{bank}", f"FIFO {bank}", color) for bank, color in enumerate([0x7F2704, 0xD94801, 0xFD8D3C, 0xFDD0A2])],
    ("stats", "statistics", 0xCE1256),
    ("ahb", "AHB slave", 0x17BECF),
    ("clock", "clock", 0x000000),
    ("other", "other", 0xBDB76B),
]

CONGESTION_BINS = [
    (50, 70, 0xFFF2B2),
    (70, 85, 0xFED976),
    (85, 100, 0xFD8D3C),
    (100, 115, 0xE31A1C),
    (115, 130, 0xA50026),
    (130, None, 0x4A0010),
]

UNIT_NAME = re.compile(r"^(?:u_ingress|g_bank\[(\d+)\]\.u_(queue|engine|fifo)|u_stats|u_ahb\w*|u_clock_gen)[._]")
SUMMARY_LINE = re.compile(r"^\[(?:INFO|WARNING|ERROR) GRT-(?:0096|9010|9011|9012|0116|0232|0018)\]")
TABLE_LINE = re.compile(r"^(?:Layer\s|li1|met\d|Total\s|-{20})")


def group_of_name(name):
    match = UNIT_NAME.match(name.replace("\\", ""))
    if not match:
        return None
    text = match.group(0)
    if match.group(2):
        return f"{match.group(2)}{match.group(1)}"
    if text.startswith("u_ingress"):
        return "ingress"
    if text.startswith("u_stats"):
        return "stats"
    if text.startswith("u_ahb"):
        return "ahb"
    return "clock"


def read_layout(path):
    die = None
    rows, macros, cells, nets = [], [], {}, []
    with open(path, newline="") as file:
        for record in csv.reader(file):
            kind = record[0]
            if kind == "net":
                nets.append((record[1], [int(value) for value in record[3].split()] if record[3] else []))
                continue
            box = tuple(float(value) for value in record[3:7])
            if kind == "die":
                die = box
            elif kind == "row":
                rows.append(box)
            elif kind == "macro":
                macros.append((record[2], box))
                cells[int(record[1])] = ("macro", record[2], box)
            else:
                cells[int(record[1])] = (kind, record[2], box)
    if die is None or not cells:
        raise ValueError(f"{path}: no die or no cells")
    return die, rows, macros, cells, nets


# units of cells without a unit in their name
# each such cell takes the unit most common among its named or already labelled
# neighbours on nets of up to FANOUT_LIMIT pins, round by round outwards
def assign_units(cells, nets):
    labels = {}
    for identifier, (kind, name, _) in cells.items():
        group = group_of_name(name)
        if group is not None:
            labels[identifier] = group
    neighbours = {identifier: [] for identifier in cells}
    for sig_type, members in nets:
        if sig_type == "CLOCK" or len(members) > FANOUT_LIMIT:
            continue
        members = [member for member in members if member in neighbours]
        for member in members:
            neighbours[member].append(members)
    while True:
        found = {}
        for identifier, member_lists in neighbours.items():
            if identifier in labels or not member_lists:
                continue
            votes = Counter(labels[other] for members in member_lists for other in members if other in labels)
            if votes:
                found[identifier] = min(votes, key=lambda group: (-votes[group], group))
        if not found:
            break
        labels.update(found)
    groups = {}
    for identifier, (kind, name, _) in cells.items():
        if kind == "macro":
            continue
        groups[identifier] = "clock" if kind == "clock" else labels.get(identifier, "other")
    return groups


def read_gcells(path):
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader)
        layers = [(header[index][:-len("_capacity")], index) for index in range(4, len(header), 2)]
        gcells = []
        overflow = 0.0
        for record in reader:
            values = [float(value) for value in record]
            capacity = {"h": 0.0, "v": 0.0}
            usage = {"h": 0.0, "v": 0.0}
            for name, index in layers:
                direction = name[-1]
                capacity[direction] += values[index]
                usage[direction] += values[index + 1]
                overflow += max(0.0, values[index + 1] - values[index])
            ratio = max(usage[direction] / capacity[direction] if capacity[direction] else 0.0 for direction in "hv")
            gcells.append((tuple(values[:4]), 100.0 * ratio))
    if not gcells:
        raise ValueError(f"{path}: no gcell")
    return gcells, overflow


def router_lines(path):
    lines = []
    in_table = False
    for line in Path(path).read_text().splitlines():
        if "GRT-0096" in line:
            in_table = True
        elif in_table and not TABLE_LINE.match(line) and line.strip():
            in_table = False
        if SUMMARY_LINE.match(line) or (in_table and line.strip()):
            lines.append(line)
    return lines


def figure(lines, pattern):
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return match.group(1)
    return None


class Picture:
    def __init__(self, die, title):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.styles = []
        self.unit = (die[2] - die[0]) / 700.0
        self.legend_x = die[2] + 12 * self.unit
        self.box = db.DBox(die[0] - 6 * self.unit, die[1] - 6 * self.unit, die[2] + 195 * self.unit, die[3] + 30 * self.unit)
        self.text_layer = self.layer(0x000000)
        self.text(title, die[0], die[3] + 10 * self.unit, 13)

    def layer(self, color, fill=True):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, fill))
        return index

    def box_shape(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def text(self, words, x, y, pixels):
        generator = db.TextGenerator.default_generator()
        scale = pixels * self.unit / generator.dheight()
        region = generator.text(words, self.layout.dbu, scale)
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(self.text_layer).insert(region)

    def key(self, row, color, label):
        size = 12 * self.unit
        y = self.die[3] - (row + 1) * 17 * self.unit
        self.box_shape(self.text_layer, (self.legend_x, y, self.legend_x + size, y + size))
        inset = self.unit
        self.box_shape(self.layer(color), (self.legend_x + inset, y + inset, self.legend_x + size - inset, y + size - inset))
        self.text(label, self.legend_x + size + 5 * self.unit, y + 1 * self.unit, 10)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        view.max_hier()
        view.clear_layers()
        # layers later in the list are drawn over earlier ones
        for index, color, fill in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.dither_pattern = 0 if fill else 1
            properties.fill_color = color
            properties.frame_color = color
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        height = int(round(WIDTH * self.box.height() / self.box.width()))
        view.save_image_with_options(str(path), WIDTH, height, 1, 1, 0, self.box, False)


def placement_picture(path, title, die, rows, macros, cells, groups):
    picture = Picture(die, title)
    row_layer = picture.layer(0xE8E8E8)
    for box in rows:
        picture.box_shape(row_layer, box)
    macro_layer = picture.layer(0x9A9A9A)
    for _, box in macros:
        picture.box_shape(macro_layer, box)
    layers = {key: picture.layer(color) for key, _, color in GROUPS}
    counts = Counter(groups.values())
    for identifier, group in groups.items():
        picture.box_shape(layers[group], cells[identifier][2])
    die_layer = picture.layer(0x000000, fill=False)
    picture.box_shape(die_layer, die)
    for row, (key, label, color) in enumerate(GROUPS):
        picture.key(row, color, f"{label} ({counts[key]})")
    picture.key(len(GROUPS), 0x9A9A9A, "macro")
    picture.key(len(GROUPS) + 1, 0xE8E8E8, "rows")
    picture.text("unnamed logic takes the", picture.legend_x, die[3] - (len(GROUPS) + 3.2) * 17 * picture.unit, 9)
    picture.text("unit of its neighbours", picture.legend_x, die[3] - (len(GROUPS) + 3.9) * 17 * picture.unit, 9)
    picture.save(path)


def congestion_picture(path, title, die, macros, gcells):
    picture = Picture(die, title)
    bins = [(low, high, picture.layer(color)) for low, high, color in CONGESTION_BINS]
    for box, percent in gcells:
        for low, high, layer in bins:
            if percent >= low and (high is None or percent < high):
                picture.box_shape(layer, box)
    # a macro blocks every layer up to met4, so its gcells read full and are covered
    macro_layer = picture.layer(0xD9D9D9)
    for _, box in macros:
        picture.box_shape(macro_layer, box)
    frame_layer = picture.layer(0x000000, fill=False)
    for _, box in macros:
        picture.box_shape(frame_layer, box)
    picture.box_shape(frame_layer, die)
    picture.text("gcell usage, worst", picture.legend_x, die[3] - 17 * picture.unit, 10)
    picture.text("direction, met1 to met4", picture.legend_x, die[3] - 30 * picture.unit, 10)
    for row, (low, high, color) in enumerate(CONGESTION_BINS):
        label = f"{low} to {high}%" if high is not None else f"{low}% and over"
        picture.key(row + 2, color, label)
    picture.key(len(CONGESTION_BINS) + 2, 0xD9D9D9, "macro")
    picture.save(path)


def write_summary(path, name, block):
    text = Path(path).read_text() if Path(path).exists() else ""
    blocks = [part for part in re.split(r"(?m)^(?=== )", text) if part.strip() and not part.startswith(f"== {name} ")]
    blocks.append(block)
    blocks.sort(key=lambda part: part.split()[1])
    Path(path).write_text("\n".join(part.rstrip("\n") + "\n" for part in blocks))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", default=os.environ.get("STAGE_INPUT"), help="stage database, STAGE_INPUT")
    parser.add_argument("--data", default=os.environ.get("IMAGE_DIR"), help="folder of the Tcl script's files, IMAGE_DIR")
    parser.add_argument("--out", default=os.environ.get("IMAGE_DIR"), help="folder of the pictures, IMAGE_DIR")
    parser.add_argument("--name", default=os.environ.get("IMAGE_NAME"), help="name of the pictures, IMAGE_NAME")
    parser.add_argument("--title", help="title line, the name by default")
    parser.add_argument("--summary", help="file of overflow lines, overflow.txt in the picture folder by default")
    arguments = parser.parse_args()
    if not (arguments.input and arguments.data and arguments.out and arguments.name):
        parser.error("STAGE_INPUT, IMAGE_DIR and IMAGE_NAME (or --input, --data, --out, --name) are needed")
    data = Path(arguments.data) / arguments.name
    out = Path(arguments.out)
    title = arguments.title or arguments.name
    try:
        die, rows, macros, cells, nets = read_layout(f"{data}.layout.csv")
        gcells, grid_overflow = read_gcells(f"{data}.gcells.csv")
        lines = router_lines(f"{data}.global_route.log")
        digest = hashlib.sha256(Path(arguments.input).read_bytes()).hexdigest()
    except (OSError, ValueError, IndexError) as error:
        print(f"stage pictures: {error}", file=sys.stderr)
        return 1
    total = figure(lines, r"^Total\s.*/\s*(\d+)\s*$")
    tightest = figure(lines, r"GRT-9011\].*: (\d+)% of what")
    if total is None:
        print(f"stage pictures: {data}.global_route.log has no overflow total", file=sys.stderr)
        return 1

    out.mkdir(parents=True, exist_ok=True)
    place = out / f"{arguments.name}_place.png"
    congestion = out / f"{arguments.name}_congestion.png"
    groups = assign_units(cells, nets)
    placement_picture(place, f"{title}: placement by unit", die, rows, macros, cells, groups)
    overflow_text = f"{int(total):,}" + (f", tightest {tightest}%" if tightest else "")
    congestion_picture(congestion, f"{title}: global route overflow {overflow_text}", die, macros, gcells)

    block = [
        f"== {arguments.name} ({title})",
        f"pictures: {place.name}, {congestion.name}",
        f"database: {arguments.input} sha256 {digest}",
        *lines,
        f"overflow summed over the gcell grid of the pictures: {grid_overflow:.0f}",
    ]
    write_summary(arguments.summary or out / "overflow.txt", arguments.name, "\n".join(block) + "\n")
    print(f"stage pictures: {place}, {congestion}, overflow {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
