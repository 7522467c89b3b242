#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_strict.py: report of the strict antenna deck's markers
# -----------------------------------------------------------------------------
# Reads the report database that antenna_strict.sh writes and lists each gate
# that breaks a rule, with the cumulative ratio of the first layer over the
# limit and the worst one. With --odb (run under openroad -python), each
# marker is named by the instance that holds it and, for a hardened block,
# the three input pins nearest to it. Any marker fails the check, and so does a
# report database that is missing, holds a category that the deck does not
# write, or an item whose values cannot be read.
import argparse
import math
import re
import sys
import xml.etree.ElementTree as ET

# Category of the deck and the value that holds its cumulative ratio
RATIOS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}
# Categories without a ratio: poly and contact ratios, the diode rules, and
# the checks with a diode, which the strict deck never selects
PLAIN = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {
    name.replace("Ant.b_", "Ant.e_").replace("Ant.d_", "Ant.f_") for name in RATIOS}

POLYGON = re.compile(r"^polygon: \(([-0-9.,; ]+)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def read_items(path):
    """Items of the report database: (category, points, values)."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna_strict: report database {path} not read: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name)
    unknown = sorted(name for name in categories if name not in RATIOS and name not in PLAIN)
    if unknown:
        sys.exit(f"antenna_strict: categories not known to this report: {', '.join(unknown)}")
    missing = sorted(name for name in RATIOS if name not in categories)
    if missing:
        sys.exit(f"antenna_strict: the deck wrote no category {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna_strict: {path} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in RATIOS and category not in PLAIN:
            sys.exit(f"antenna_strict: item of unknown category '{category}'")
        points = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                points = [tuple(float(c) for c in pair.split(",")) for pair in match.group(1).split(";")]
                continue
            match = VALUE.match(text)
            if not match:
                sys.exit(f"antenna_strict: value not read in a {category} item: {text}")
            try:
                number = float(match.group(2))
            except ValueError:
                number = math.nan
            if not math.isfinite(number):
                sys.exit(f"antenna_strict: value not read in a {category} item: {text}")
            values[match.group(1)] = number
        if points is None:
            sys.exit(f"antenna_strict: a {category} item has no polygon")
        if category in RATIOS and RATIOS[category] not in values:
            sys.exit(f"antenna_strict: a {category} item has no {RATIOS[category]}")
        found.append((category, points, values))
    return found


def gates(items):
    """One record a gate polygon: its categories in the deck's order."""
    order = list(RATIOS) + sorted(PLAIN)
    records = {}
    for category, points, values in items:
        key = tuple(points)
        record = records.setdefault(key, {"points": points, "hits": []})
        ratio = values.get(RATIOS.get(category, ""), None)
        record["hits"].append((order.index(category), category, ratio))
    for record in records.values():
        record["hits"].sort()
    return list(records.values())


class Namer:
    """Names a point by the instance that holds it, from the database."""

    def __init__(self, odb_path):
        import odb  # only under openroad -python
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, odb_path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.insts = []
        for inst in self.block.getInsts():
            box = inst.getBBox()
            self.insts.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst))

    def name(self, x, y):
        px, py = round(x * self.dbu), round(y * self.dbu)
        holders = [entry[4] for entry in self.insts
                   if entry[0] <= px <= entry[2] and entry[1] <= py <= entry[3]]
        if not holders:
            return "no instance"
        inst = holders[0]
        master = inst.getMaster()
        if not master.isBlock():
            nets = sorted(f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}"
                          for iterm in inst.getITerms()
                          if iterm.isInputSignal() and iterm.getNet() is not None)
            return f"{inst.getName()} ({master.getName()}; {', '.join(nets)})"
        pins = []
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            found, ix, iy = iterm.getAvgXY()
            if found:
                pins.append((abs(ix - px) + abs(iy - py), iterm.getMTerm().getName(), iterm.getNet().getName()))
        if not pins:
            return f"{inst.getName()} ({master.getName()})"
        nearest = ", ".join(f"{pin} on {net} {distance / self.dbu:.1f} um"
                            for distance, pin, net in sorted(pins)[:3])
        return f"{inst.getName()} ({master.getName()}), nearest inputs {nearest}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True, help="layout named in the report")
    parser.add_argument("--odb", help="database that names the instances")
    args = parser.parse_args()

    records = gates(read_items(args.lyrdb))
    namer = Namer(args.odb) if args.odb else None
    lines = [f"# Strict antenna deck on {args.label}: a driver or diode counts only from the metal that joins it.",
             "# Limits as the kit's rule values give them (Ant_b for metal, Ant_d for vias).",
             f"gates over a limit: {len(records)}"]
    worst = 0.0
    for record in sorted(records, key=lambda r: r["points"]):
        xs = [p[0] for p in record["points"]]
        ys = [p[1] for p in record["points"]]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        first = record["hits"][0]
        ratios = [hit[2] for hit in record["hits"] if hit[2] is not None]
        high = max(ratios) if ratios else None
        if high is not None:
            worst = max(worst, high)
        text = f"gate at ({x:.3f}, {y:.3f}) um: {first[1]}"
        if first[2] is not None:
            text += f" {first[2]:.1f}, worst {high:.1f}"
        text += f" ({len(record['hits'])} rules)"
        if namer:
            text += f": {namer.name(x, y)}"
        lines.append(text)
    lines.append(f"worst ratio: {worst:.1f}")
    verdict = "PASS" if not records else "FAIL"
    lines.append(f"antenna_strict {args.label}: {verdict}, {len(records)} gates over a limit")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:] if len(lines) < 40 else lines[2:30] + ["..."] + lines[-2:]))
    sys.exit(0 if not records else 1)


if __name__ == "__main__":
    main()
