#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_map.py: layout picture by unit, clock and worst path
# -----------------------------------------------------------------------------
"""Draws a placed or routed level from its database as a small PNG.

Run it with a Python that has the klayout module, as `$PYTHON_EXE
scripts/layout_map.py --odb 6_final.odb --out map.png`, adding --paths for a
file written by worst_paths.tcl and --highlight for instance-name globs. The
database is read by `openroad -python` running this same file, and the picture
is drawn by KLayout. The exit status is 1 when an input is missing or does
not match the database.
"""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

# =============================================================================
# Categories and colours
# =============================================================================
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22]
UNIT_SHARE = 0.01
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
CLOCK_TREE_PREFIXES = ("clkbuf", "clkload", "delaybuf")
TRUNK_PREFIX = "trunk_"

OTHER = "other cells"
CLOCK_TREE = "clock tree buffers"
TRUNK_BUFFERS = "trunk buffers"
MACROS = "SRAM macros"
PARTITIONS = "partition instances"
REGIONS = "placement regions"
HIGHLIGHT = "highlight"
TRUNK_NETS = "clock trunk nets"
PATHS = "worst setup paths"

# fill, frame, frame width in pixels, line style (0 solid, 2 dashed), hollow
STYLES = {
    OTHER:         (0xbdbdbd, 0xbdbdbd, 1, 0, False),
    CLOCK_TREE:    (0xe00000, 0xe00000, 1, 0, False),
    TRUNK_BUFFERS: (0x000000, 0x000000, 1, 0, False),
    MACROS:        (0xcfd8e6, 0x34405a, 1, 0, False),
    PARTITIONS:    (0x808080, 0x808080, 2, 0, True),
    REGIONS:       (0x00a090, 0x00a090, 2, 2, True),
    HIGHLIGHT:     (0xffe000, 0xffe000, 1, 0, False),
    TRUNK_NETS:    (0x000000, 0x000000, 2, 0, True),
    PATHS:         (0xff00d0, 0xff00d0, 2, 0, True),
}
TEXT_COLOUR = 0x000000

MARGIN_PX = 12
CHARACTER_PX = 8
ROW_PX = 20
SWATCH_PX = (18, 11)
ENTRY_GAP_PX = 22
MARKER_PX = 7


def fail(message):
    print(f"layout_map: {message}", file=sys.stderr)
    sys.exit(1)


def name_parts(name):
    """Hierarchy levels of an instance name, keeping escaped slashes."""
    return re.split(r"(?<!\\)/", name)


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Database side (openroad -python)
# =============================================================================
def read_block(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def corners(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def centre(box):
    return [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2]


def iterm_point(iterm):
    found, x, y = iterm.getAvgXY()
    return [x, y] if found else centre(iterm.getInst().getBBox())


def bterm_point(bterm):
    found, x, y = bterm.getFirstPinLocation()
    return [x, y] if found else centre(bterm.getBBox())


def cell_category(name, units):
    parts = name_parts(name)
    for word in (parts[0], parts[-1]):
        if word.startswith(TRUNK_PREFIX):
            return TRUNK_BUFFERS
        if word.startswith(CLOCK_TREE_PREFIXES):
            return CLOCK_TREE
    if len(parts) > 1:
        for unit in units:
            if fnmatch.fnmatchcase(parts[0], unit):
                return unit
    return OTHER


def choose_units(names, given):
    if given:
        units = given.split()
    else:
        counts = Counter(name_parts(name)[0] for name in names if len(name_parts(name)) > 1)
        units = [unit for unit, count in counts.most_common(len(UNIT_COLOURS))
                 if count >= UNIT_SHARE * len(names)]
    if len(units) > len(UNIT_COLOURS):
        fail(f"{len(units)} units given, but there are colours for {len(UNIT_COLOURS)}")
    return units


def trunk_segments(block, rule_name):
    segments = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        iterms = list(net.getITerms())
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()]
        by_rule = rule is not None and rule.getName() == rule_name
        by_driver = any(iterm.getInst().getName().startswith(TRUNK_PREFIX) for iterm in drivers)
        if not (by_rule or by_driver):
            continue

        sources = [iterm_point(iterm) for iterm in drivers]
        sources += [bterm_point(bterm) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        loads = [iterm_point(iterm) for iterm in iterms if iterm.isInputSignal()]
        loads += [bterm_point(bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if not sources:
            fail(f"trunk net {net.getName()} has no driver")
        segments += [[sources[0], load] for load in loads]
    return segments


def path_points(block, path_file):
    """Pin locations of each path, and the slack noted above it."""
    plain_names = None

    def locate(pin):
        nonlocal plain_names
        bterm = block.findBTerm(pin)
        if bterm is not None:
            return bterm_point(bterm)
        inst_name, _, mterm = pin.rpartition("/")
        inst = block.findInst(inst_name)
        if inst is None:
            # STA prints names without the database's escapes
            if plain_names is None:
                plain_names = {plain(inst.getName()): inst for inst in block.getInsts()}
            inst = plain_names.get(plain(inst_name))
        iterm = inst.findITerm(mterm) if inst is not None else None
        return iterm_point(iterm) if iterm is not None else None

    if not Path(path_file).is_file():
        fail(f"no path file {path_file}")
    paths = []
    slack = None
    for number, line in enumerate(Path(path_file).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("#"):
            match = re.match(r"#\s*slack\s+(\S+)", text)
            if match:
                slack = float(match.group(1))
            continue
        points = []
        for pin in text.split():
            point = locate(pin)
            if point is None:
                fail(f"{path_file} line {number}: no pin {pin} in {block.getName()}")
            points.append(point)
        if len(points) < 2:
            fail(f"{path_file} line {number}: a path needs two pins")
        paths.append({"points": points, "slack": slack})
        slack = None
    if not paths:
        fail(f"{path_file} holds no path")
    return paths


def extract(args):
    block = read_block(args.odb)
    partition_masters = set(args.partition_masters.split())
    patterns = args.highlight.split() if args.highlight else []

    # instances
    cells = []
    macros = []
    partitions = []
    highlight = []
    matched = set()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if not (master.isBlock() or master.getType() in LOGIC_TYPES) or master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = corners(inst.getBBox())
        if master.isBlock() and master.getName() in partition_masters:
            partitions.append([name, box])
        elif master.isBlock():
            macros.append(box)
        else:
            cells.append([name, box])
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(plain(name), pattern):
                highlight.append(box)
                matched.add(pattern)
                break
    if not cells and not macros:
        fail(f"{args.odb} has no placed cell ({unplaced} unplaced)")
    for pattern in patterns:
        if pattern not in matched:
            fail(f"highlight {pattern} matches no placed instance")

    # cells by unit
    units = choose_units([name for name, _ in cells], args.units)
    groups = {label: [] for label in units + [OTHER, CLOCK_TREE, TRUNK_BUFFERS]}
    for name, box in cells:
        groups[cell_category(name, units)].append(box)
    for unit in units:
        if not groups[unit]:
            fail(f"unit {unit} has no placed cell")

    # regions, from this database or one before the regions were removed
    region_block = read_block(args.regions_odb) if args.regions_odb else block
    if region_block.getDbUnitsPerMicron() != block.getDbUnitsPerMicron():
        fail(f"{args.regions_odb} has other database units than {args.odb}")
    regions = [[region.getName(), [corners(box) for box in region.getBoundaries()]]
               for region in region_block.getRegions()]

    data = {
        "block": block.getName(),
        "database": Path(args.odb).name,
        "dbu": block.getDbUnitsPerMicron(),
        "die": corners(block.getDieArea()),
        "units": units,
        "cells": [[label, boxes] for label, boxes in groups.items()],
        "unplaced": unplaced,
        "macros": macros,
        "partitions": partitions,
        "regions": regions,
        "trunk": trunk_segments(block, args.trunk_rule),
        "paths": path_points(block, args.paths) if args.paths else [],
        "highlight": highlight,
        "highlight_patterns": patterns,
    }
    Path(args.extract).write_text(json.dumps(data))


# =============================================================================
# Picture side (klayout)
# =============================================================================
class Picture:
    def __init__(self, data, width):
        import klayout.db as kdb
        self.kdb = kdb
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / data["dbu"]
        self.cell = self.layout.create_cell(data["block"])
        self.styles = []

        x0, y0, x1, y1 = data["die"]
        self.die = (x0, y0, x1, y1)
        self.pixel = (x1 - x0) / (width - 2 * MARGIN_PX)
        self.width = width

    def layer(self, style):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append(style)
        return index

    def px(self, count):
        return int(round(count * self.pixel))

    def box(self, layer, corners):
        self.cell.shapes(layer).insert(self.kdb.Box(*corners))

    def line(self, layer, points):
        self.cell.shapes(layer).insert(self.kdb.Path([self.kdb.Point(x, y) for x, y in points], 0))

    def marker(self, layer, point, size_px=MARKER_PX):
        half = self.px(size_px) // 2
        x, y = point
        self.box(layer, [x - half, y - half, x + half, y + half])

    def text(self, layer, string, x, y):
        """Text in the view's raster font, drawn above (x, y). Returns its width."""
        self.cell.shapes(layer).insert(self.kdb.Text(string, x, y))
        return self.px(CHARACTER_PX * len(string))

    def save(self, path, bottom):
        import klayout.lay as klay
        x0, y0, x1, y1 = self.die
        target = self.kdb.DBox(x0 - self.px(MARGIN_PX), bottom - self.px(MARGIN_PX),
                               x1 + self.px(MARGIN_PX), y1 + self.px(MARGIN_PX))
        target = target * self.layout.dbu
        height = int(round(target.height() / (self.pixel * self.layout.dbu)))

        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, (fill, frame, line_width, line_style, hollow) in enumerate(self.styles, 1):
            node = klay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = line_width
            node.line_style = line_style
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(str(path), self.width, height, 1, 1, 1, target, False)
        return height


def render(data, out, width):
    picture = Picture(data, width)
    legend = []

    # cells and macros
    for label, boxes in data["cells"]:
        if label in data["units"]:
            colour = UNIT_COLOURS[data["units"].index(label)]
            style = (colour, colour, 1, 0, False)
        else:
            style = STYLES[label]
        layer = picture.layer(style)
        for box in boxes:
            picture.box(layer, box)
        if boxes:
            legend.append((f"{label} ({len(boxes)})", layer, "fill"))

    if data["macros"]:
        layer = picture.layer(STYLES[MACROS])
        for box in data["macros"]:
            picture.box(layer, box)
        legend.append((f"{MACROS} ({len(data['macros'])})", layer, "fill"))

    if data["highlight"]:
        layer = picture.layer(STYLES[HIGHLIGHT])
        for box in data["highlight"]:
            picture.box(layer, box)
        legend.append((f"{HIGHLIGHT}: {' '.join(data['highlight_patterns'])} ({len(data['highlight'])})", layer, "fill"))

    # outlines and their names
    for key, items in ((PARTITIONS, [[name, [box]] for name, box in data["partitions"]]),
                       (REGIONS, data["regions"])):
        if not items:
            continue
        layer = picture.layer(STYLES[key])
        colour = STYLES[key][1]
        label_layer = picture.layer((colour, colour, 1, 0, False))
        names = []
        for name, boxes in items:
            for box in boxes:
                picture.box(layer, box)
            names.append(name)

            # names only where they fit inside
            x0, y0, x1, y1 = boxes[0]
            if picture.px(CHARACTER_PX * len(name) + 8) < x1 - x0 and picture.px(ROW_PX) < y1 - y0:
                picture.text(label_layer, name, x0 + picture.px(4), y1 - picture.px(ROW_PX))
        legend.append((f"{key}: {', '.join(names)}" if key == REGIONS else key, layer, "outline"))

    # clock trunk and worst paths
    if data["trunk"]:
        layer = picture.layer(STYLES[TRUNK_NETS])
        for segment in data["trunk"]:
            picture.line(layer, segment)
        legend.append((TRUNK_NETS, layer, "line"))

    if data["paths"]:
        layer = picture.layer(STYLES[PATHS])
        for path in data["paths"]:
            picture.line(layer, path["points"])
            picture.marker(layer, path["points"][-1])
        slacks = [path["slack"] for path in data["paths"] if path["slack"] is not None]
        label = f"{PATHS} ({len(data['paths'])}"
        label += f", worst slack {min(slacks):.3f} ns)" if slacks else ")"
        legend.append((label, layer, "line"))

    # legend rows below the die
    text_layer = picture.layer((TEXT_COLOUR, TEXT_COLOUR, 1, 0, False))
    x0, y0, x1, y1 = picture.die
    row = picture.px(ROW_PX)
    y = y0 - picture.px(MARGIN_PX) - row
    title = f"{data['block']}   {data['database']}"
    if data["unplaced"]:
        title += f"   ({data['unplaced']} unplaced cells not drawn)"
    picture.text(text_layer, title, x0, y)

    x = x0
    y -= row
    for label, layer, kind in legend:
        swatch_width, swatch_height = picture.px(SWATCH_PX[0]), picture.px(SWATCH_PX[1])
        label_width = picture.px(SWATCH_PX[0] + 6 + CHARACTER_PX * len(label))
        if x > x0 and x + label_width > x1:
            x = x0
            y -= row
        middle = y + picture.px(7)
        if kind == "line":
            picture.line(layer, [[x, middle], [x + swatch_width, middle]])
        else:
            picture.box(layer, [x, middle - swatch_height // 2, x + swatch_width, middle + swatch_height // 2])
        x += picture.px(SWATCH_PX[0] + 6)
        x += picture.text(text_layer, label, x, y)
        x += picture.px(ENTRY_GAP_PX)

    height = picture.save(out, y)
    return height, legend


# =============================================================================
# Main
# =============================================================================
def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="placed or routed database")
    parser.add_argument("--out", help="PNG to write")
    parser.add_argument("--paths", help="worst paths, one line of pin names each")
    parser.add_argument("--highlight", default="", help="instance-name globs drawn on top, space separated")
    parser.add_argument("--units", default="", help="unit globs on the first hierarchy level, "
                        "by default every one holding 1%% of the cells")
    parser.add_argument("--regions-odb", help="database to take the placement regions from, "
                        "such as 3_place.odb for a routed level, whose database has none")
    parser.add_argument("--partition-masters", default="gadwall_channel")
    parser.add_argument("--trunk-rule", default="trunk", help="non-default rule of the trunk nets")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the die to draw, in um")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--extract", help=argparse.SUPPRESS)
    return parser.parse_args()


def main():
    args = arguments()
    if odb is not None:
        if not args.extract:
            fail("run under openroad only to read the database (--extract)")
        extract(args)
        return
    if not args.out:
        fail("--out is required")
    if args.width < 200:
        fail("--width must be at least 200 pixels")

    out = Path(args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    with tempfile.TemporaryDirectory(dir=out.parent, prefix=".layout_map_") as scratch:
        data_file = Path(scratch) / "layout.json"
        command = [args.openroad, "-python", "-no_splash", "-threads", "1", "-exit",
                   str(Path(__file__).resolve()), "--extract", str(data_file)]
        for option in ("odb", "paths", "highlight", "units", "regions_odb", "partition_masters", "trunk_rule"):
            value = getattr(args, option)
            if value:
                command += ["--" + option.replace("_", "-"), str(Path(value).resolve())
                            if option in ("odb", "paths", "regions_odb") else value]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad did not read the database: {error}")
        if run.returncode != 0 or not data_file.is_file():
            messages = [line for line in (run.stdout + run.stderr).splitlines() if "ORD-0039" not in line]
            sys.stderr.write("\n".join(messages[-20:]) + "\n")
            fail(f"openroad ended with status {run.returncode} reading {args.odb}")
        data = json.loads(data_file.read_text())

    if args.window:
        window = [int(round(value * data["dbu"])) for value in args.window]
        x0, y0, x1, y1 = data["die"]
        if not (x0 <= window[0] < window[2] <= x1 and y0 <= window[1] < window[3] <= y1):
            fail(f"window {' '.join(str(value) for value in args.window)} um is not inside the die")
        data["die"] = window

    height, legend = render(data, out, args.width)
    if not out.is_file():
        fail(f"KLayout wrote no {out}")
    print(f"layout_map: {out} {args.width}x{height}, {out.stat().st_size // 1024} kB")
    for label, _, _ in legend:
        print(f"  {label}")


if __name__ == "__main__":
    main()
