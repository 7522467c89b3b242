#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py: pin and supply tables of the routed top
# -----------------------------------------------------------------------------
"""Prints the top's pins by interface, and its supply straps, as reStructuredText.

Run it from the project's root as `python3 scripts/pin_table.py`. Every pin
of the DEF is held to the floorplan's plan first. The exit status is 1 when
they differ and 2 when an input can't be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

RESULTS = Path("build/gadwall/results/ihp-sg13g2/gadwall/base")
PLAN = Path("build/gadwall/plan/plan.json")
TOLERANCE_UM = 0.0005

# Interfaces: name, ports as printed, and a pattern for the port names with
# bus indices removed
INTERFACES = [
    ("samples, channel 0",  "smp_ch0_data, smp_ch0_valid",   r"smp_ch0_\w+"),
    ("samples, channel 1",  "smp_ch1_data, smp_ch1_valid",   r"smp_ch1_\w+"),
    ("samples, channel 2",  "smp_ch2_data, smp_ch2_valid",   r"smp_ch2_\w+"),
    ("samples, channel 3",  "smp_ch3_data, smp_ch3_valid",   r"smp_ch3_\w+"),
    ("trigger marker",      "smp_trig_valid, smp_trig_lane", r"smp_trig_\w+"),
    ("sample clock",        "clk_smp",                       r"clk_smp"),
    ("sample reset",        "rst_smp_n",                     r"rst_smp_n"),
    ("memory writer",       "mem_data, mem_valid, mem_ready", r"mem_\w+"),
    ("memory clock",        "clk_mem",                       r"clk_mem"),
    ("memory reset",        "rst_mem_n",                     r"rst_mem_n"),
    ("read-back input",     "rb_in",                         r"rb_in"),
    ("read-back output",    "rb_out",                        r"rb_out"),
    ("register interface",  "axi_*",                         r"axi_\w+"),
    ("configuration clock", "clk_cfg",                       r"clk_cfg"),
    ("configuration reset", "rst_cfg_n",                     r"rst_cfg_n"),
    ("test controls",       "test_mode, scan_en",            r"test_mode|scan_en"),
    ("scan inputs",         "scan_in",                       r"scan_in"),
    ("scan outputs",        "scan_out",                      r"scan_out"),
]

# DEF orientations as (x, y) -> (x', y')
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


# =============================================================================
# DEF
# =============================================================================
def read_def(path):
    """Die box and pins {name: {use, direction, shapes [(layer, x0, y0, x1, y1)]}} in um."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        raise InputError(f"the die of {path} is not a rectangle")
    die_box = (*corners[0], *corners[1])

    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        name, pin = parse_pin(tokens, scale)
        if name in pins:
            raise InputError(f"pin {name} is listed twice")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise InputError(f"PINS declares {section.group(1)} pins, {len(pins)} were read")
    return die_box, pins


def parse_pin(tokens, scale):
    if tokens[0] != "-" or len(tokens) < 2:
        raise InputError(f"unparsed pin statement: {' '.join(tokens[:8])}")
    name = tokens[1]
    pin = {"use": "SIGNAL", "direction": None, "shapes": []}
    pending = []
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise InputError(f"pin {name} ends early")
        values = tokens[position:position + count]
        position += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise InputError(f"pin {name}: a point was expected")
        return int(x) / scale, int(y) / scale

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise InputError(f"pin {name}: unparsed token {plus}")
        if keyword in ("NET", "DIRECTION", "USE"):
            value = take(1)[0]
            if keyword == "DIRECTION":
                pin["direction"] = value
            elif keyword == "USE":
                pin["use"] = value
        elif keyword == "SPECIAL":
            continue
        elif keyword == "PORT":
            if pending:
                raise InputError(f"pin {name}: a port has shapes but no placement")
        elif keyword == "LAYER":
            layer = take(1)[0]
            while position < len(tokens) and tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            pending.append((layer, *point(), *point()))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise InputError(f"pin {name}: unknown orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in pending:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                pin["shapes"].append((layer, round(x + min(ax, bx), 4), round(y + min(ay, by), 4),
                                      round(x + max(ax, bx), 4), round(y + max(ay, by), 4)))
            pending = []
        else:
            raise InputError(f"pin {name}: unparsed keyword {keyword}")
    if pending or not pin["shapes"]:
        raise InputError(f"pin {name} has shapes without a placement, or no shapes")
    return name, pin


def edge_of(box, die):
    """The one die edge that a pin shape touches, or None."""
    touched = [edge for edge, hit in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                                      ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if hit]
    return touched[0] if len(touched) == 1 else None


# =============================================================================
# Tables
# =============================================================================
def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare_with_plan(die, pins, plan):
    problems = []
    planned = plan.get("pins", {})
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes, one expected")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge = edge_of(pin["shapes"][0][1:], die)
        pin["edge"], pin["layer"], pin["x"], pin["y"] = edge, layer, (x0 + x1) / 2, (y0 + y1) / 2
        if edge is None:
            problems.append(f"{name} at ({pin['x']:.3f}, {pin['y']:.3f}) lies on no single die edge")
        if name not in planned:
            problems.append(f"{name} is not in the plan")
            continue
        want = planned[name]
        if (want["edge"], want["layer"]) != (edge, layer):
            problems.append(f"{name} is on {edge} {layer}, the plan has {want['edge']} {want['layer']}")
        if abs(want["x"] - pin["x"]) > TOLERANCE_UM or abs(want["y"] - pin["y"]) > TOLERANCE_UM:
            problems.append(f"{name} is at ({pin['x']:.3f}, {pin['y']:.3f}), "
                            f"the plan has ({want['x']:.3f}, {want['y']:.3f})")
    for name in sorted(set(planned) - set(signals)):
        problems.append(f"{name} is in the plan but not in the DEF")
    return signals, problems


def interface_rows(signals, problems):
    rows, claimed = [], set()
    for interface, label, pattern in INTERFACES:
        members = [name for name in signals if re.fullmatch(pattern, bus_name(name))]
        claimed.update(members)
        if not members:
            problems.append(f"no pin of the {interface} ({label})")
            continue
        edges = {signals[name]["edge"] for name in members}
        if len(edges) != 1:
            problems.append(f"the {interface} lies on {len(edges)} edges: {sorted(map(str, edges))}")
            continue
        edge = edges.pop()
        axis = "x" if edge in ("north", "south") else "y"
        places = sorted(signals[name][axis] for name in members)
        layers = ", ".join(sorted({signals[name]["layer"] for name in members}))
        span = f"{axis} {places[0]:,.2f}" if len(places) == 1 else f"{axis} {places[0]:,.2f} to {places[-1]:,.2f}"
        rows.append((interface, label, edge, layers, span, f"{len(members):,}"))
    for name in sorted(set(signals) - claimed):
        problems.append(f"{name} belongs to no interface")
    return rows


def supply_rows(die, pins, plan, problems):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = sorted({shape for shape in pin["shapes"]
                         if shape[1] <= die[0] and shape[3] >= die[2]}, key=lambda shape: shape[2])
        if not straps:
            problems.append(f"supply pin {name} has no strap across the die")
            continue
        layers = {shape[0] for shape in straps}
        widths = {round(shape[4] - shape[2], 3) for shape in straps}
        centres = [(shape[2] + shape[4]) / 2 for shape in straps]
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        tm2 = plan.get("tm2", {})
        if len(layers) != 1 or len(widths) != 1 or len(pitches) > 1:
            problems.append(f"supply pin {name} has straps of layers {sorted(layers)}, "
                            f"widths {sorted(widths)} and pitches {sorted(pitches)}")
            continue
        width, pitch = widths.pop(), pitches.pop() if pitches else 0.0
        if tm2 and (abs(width - tm2["width"]) > TOLERANCE_UM or (pitch and abs(pitch - tm2["pitch"]) > TOLERANCE_UM)):
            problems.append(f"supply pin {name}: straps {width} um at {pitch} um, "
                            f"the plan has {tm2['width']} um at {tm2['pitch']} um")
        rows.append((name, pin["use"].lower(), layers.pop(), f"{len(straps)}", f"{width:.2f}", f"{pitch:.2f}",
                     f"y {centres[0]:,.2f} to {centres[-1]:,.2f}"))
    if not rows:
        problems.append("no supply pin in the DEF")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default=str(RESULTS / "6_final.def"))
    parser.add_argument("--plan", default=str(PLAN))
    args = parser.parse_args()

    try:
        die, pins = read_def(args.def_path)
        plan = json.loads(Path(args.plan).read_text())
    except (InputError, OSError, ValueError) as error:
        print(f"pin_table: ERROR {error}", file=sys.stderr)
        return 2

    signals, problems = compare_with_plan(die, pins, plan)
    interfaces = interface_rows(signals, problems)
    supplies = supply_rows(die, pins, plan, problems)
    if problems:
        for problem in problems[:40]:
            print(f"pin_table: FAIL {problem}", file=sys.stderr)
        print(f"pin_table: FAIL, {len(problems)} difference{'s' if len(problems) > 1 else ''}", file=sys.stderr)
        return 1

    print(f".. Generated by scripts/pin_table.py from {args.def_path} and its plan; edit the script, not the table.")
    print()
    print(table(("Interface", "Ports", "Edge", "Layer", "Span (um)", "Pins"), interfaces))
    print()
    print(f".. Generated by scripts/pin_table.py from {args.def_path}.")
    print()
    print(table(("Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres (um)"), supplies))
    print(f"pin_table: {len(signals)} signal pins and {len(supplies)} supply pins match the plan", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
