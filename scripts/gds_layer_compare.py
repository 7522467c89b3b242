#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_layer_compare.py: layer-by-layer compare of two GDS files
# -----------------------------------------------------------------------------
"""Compares two layouts below a top cell, layer by layer."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb

KIT_LAYERS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SOURCE     = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
NUMBERED   = re.compile(r"^(\d+)/(\d+)$")
LISTED     = 3


# =============================================================================
# Inputs
# =============================================================================
def read_kit_layers(path):
    """Kit layer names by (layer, datatype), or a message saying why not."""
    if not Path(path).is_file():
        return None, f"kit layer table {path} not found"
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return None, f"kit layer table {path} could not be read ({error})"
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = SOURCE.match(entry.findtext("source") or "")
        if name and match:
            names[(int(match[1]), int(match[2]))] = name.strip()
    if not names:
        return None, f"kit layer table {path} names no layer"
    return names, None


def read_layout(path, top):
    """The layout and its top cell, or a message saying why not."""
    if not Path(path).is_file():
        return None, None, f"layout {path} not found"
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return None, None, f"layout {path} could not be read ({str(error).splitlines()[0]})"
    cell = layout.cell(top)
    if cell is None:
        return None, None, f"cell {top} not found in {path}"
    return layout, cell, None


def parse_expect(text, kit_names):
    """Layer keys and kit base names allowed to change, or a message."""
    keys, bases = set(), set()
    by_name = {name: key for key, name in kit_names.items()}
    known_bases = {name.split(".")[0] for name in kit_names.values()}
    for token in filter(None, (part.strip() for part in text.split(","))):
        numbered = NUMBERED.match(token)
        if numbered:
            keys.add((int(numbered[1]), int(numbered[2])))
        elif token in by_name:
            keys.add(by_name[token])
        elif token in known_bases:
            bases.add(token)
        else:
            return None, None, f"--expect names {token}, which is no layer of the kit"
    return keys, bases, None


# =============================================================================
# Per-cell geometry
# =============================================================================
def hierarchy(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in (top.cell_index(), *top.called_cells())}


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def placements(layout, cell):
    """Instances of a cell by child name, placement and array."""
    names = {}
    found = {}
    counts = Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        index = array.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        trans = array.cplx_trans if array.is_complex() else array.trans
        key = (names[index], str(trans), str(array.a), str(array.b), array.na, array.nb)
        counts[key] += 1
        found.setdefault(key, inst)
    return counts, found


def text_keys(texts):
    return Counter((text.string, str(text.trans)) for text in texts.each())


def own_differs(cell_before, layer_before, cell_after, layer_after):
    shapes_before = cell_before.shapes(layer_before) if layer_before is not None else None
    shapes_after = cell_after.shapes(layer_after) if layer_after is not None else None
    empty_before = shapes_before is None or shapes_before.is_empty()
    empty_after = shapes_after is None or shapes_after.is_empty()
    if empty_before and empty_after:
        return False
    if empty_before != empty_after:
        return True
    if not (kdb.Region(shapes_before) ^ kdb.Region(shapes_after)).is_empty():
        return True
    return text_keys(kdb.Texts(shapes_before)) != text_keys(kdb.Texts(shapes_after))


def flat_inside(layout, cell, layer, area):
    """Merged polygons and texts of a cell and its children inside an area."""
    if layer is None:
        return kdb.Region(), Counter()
    polygons = kdb.Region(kdb.RecursiveShapeIterator(layout, cell, layer, area, True)) & area
    texts = kdb.Texts(kdb.RecursiveShapeIterator(layout, cell, layer, area, True)).interacting(area)
    return polygons, text_keys(texts)


def instance_area(instances, layer):
    area = kdb.Region()
    if layer is None:
        return area
    for inst in instances:
        box = inst.bbox(layer)
        if not box.empty():
            area.insert(box)
    return area


# =============================================================================
# Compare
# =============================================================================
def compare(before, top_before, after, top_after, keys):
    """Cells that differ on each layer, and the cells found on one side only.

    Own shapes are compared per cell. Where the instance lists of a cell
    differ, the cell is compared flat, but only inside the boxes of the
    instances that are not in both, so a few added vias in the top do not
    cost a flat XOR of the whole die.
    """
    cells_before = hierarchy(before, top_before)
    cells_after = hierarchy(after, top_after)
    index_before = layer_indexes(before)
    index_after = layer_indexes(after)
    changed = defaultdict(list)

    for name in sorted(set(cells_before) & set(cells_after)):
        cell_before, cell_after = cells_before[name], cells_after[name]

        # instances in one list only
        counts_before, found_before = placements(before, cell_before)
        counts_after, found_after = placements(after, cell_after)
        extra_before = [found_before[key] for key in counts_before - counts_after]
        extra_after = [found_after[key] for key in counts_after - counts_before]

        for key in keys:
            layer_before, layer_after = index_before.get(key), index_after.get(key)
            if own_differs(cell_before, layer_before, cell_after, layer_after):
                changed[key].append(name)
                continue
            if not (extra_before or extra_after):
                continue
            area = instance_area(extra_before, layer_before) + instance_area(extra_after, layer_after)
            if area.is_empty():
                continue
            area.merge()
            polygons_before, texts_before = flat_inside(before, cell_before, layer_before, area)
            polygons_after, texts_after = flat_inside(after, cell_after, layer_after, area)
            if not (polygons_before ^ polygons_after).is_empty() or texts_before != texts_after:
                changed[key].append(name)

    only_before = sorted(set(cells_before) - set(cells_after))
    only_after = sorted(set(cells_after) - set(cells_before))
    return changed, only_before, only_after, cells_before, cells_after


def shape_count(cells, layout, key):
    index = layer_indexes(layout).get(key)
    if index is None:
        return 0
    return sum(cell.shapes(index).size() for cell in cells.values())


def instance_count(cells):
    return sum(cell.child_instances() for cell in cells.values())


# =============================================================================
# Report
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", help="comma-separated layers allowed to change (Metal2, Metal2.pin or 10/0)")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--layer-table", default=str(KIT_LAYERS), help="the kit's KLayout layer properties")
    args = parser.parse_args()

    lines = []
    started = time.time()

    def say(text):
        print(text)
        lines.append(text)

    def finish(status):
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        sys.exit(status)

    def fail(problem):
        say(f"gds_layer_compare: FAIL {problem}")
        finish(1)

    # inputs
    kit_names, problem = read_kit_layers(args.layer_table)
    if kit_names is None:
        fail(problem)
    expected_keys, expected_bases = set(), set()
    if args.expect is not None:
        expected_keys, expected_bases, problem = parse_expect(args.expect, kit_names)
        if problem:
            fail(problem)
    before, top_before, problem = read_layout(args.before, args.top)
    if before is None:
        fail(problem)
    after, top_after, problem = read_layout(args.after, args.top)
    if after is None:
        fail(problem)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ ({before.dbu:g} um before, {after.dbu:g} um after)")
    read_time = time.time() - started

    keys = sorted(set(layer_indexes(before)) | set(layer_indexes(after)))
    changed, only_before, only_after, cells_before, cells_after = compare(before, top_before, after, top_after, keys)

    def name(key):
        return kit_names.get(key, f"{key[0]}/{key[1]}")

    def allowed(key):
        return key in expected_keys or name(key).split(".")[0] in expected_bases

    # layer table
    say(f"gds_layer_compare: {args.top} of {args.before} (before) and {args.after} (after)")
    say(f"gds_layer_compare: {len(set(cells_before) & set(cells_after))} cells in both, "
        f"{len(only_before)} before only, {len(only_after)} after only")
    say(f"gds_layer_compare: {instance_count(cells_before)} instances before, {instance_count(cells_after)} after, "
        "shapes and instances counted once per cell")
    width = max([len("layer")] + [len(name(key)) for key in keys])
    say(f"{'layer':<{width}} {'gds':>7} {'before':>9} {'after':>9}  {'status':<10} cells")
    compared = 0
    for key in keys:
        count_before = shape_count(cells_before, before, key)
        count_after = shape_count(cells_after, after, key)
        if count_before or count_after:
            compared += 1
        cells = changed.get(key, [])
        if cells:
            status = "UNEXPECTED" if args.expect is not None and not allowed(key) else "changed"
            where = ", ".join(cells[:LISTED]) + (f" and {len(cells) - LISTED} more" if len(cells) > LISTED else "")
        else:
            status = "equal" if count_before or count_after else "empty"
            where = ""
        say(f"{name(key):<{width}} {f'{key[0]}/{key[1]}':>7} {count_before:>9} {count_after:>9}  {status:<10} {where}"
            .rstrip())
    for label, names in (("before", only_before), ("after", only_after)):
        if names:
            say(f"gds_layer_compare: cells only {label}: " + ", ".join(names[:10])
                + (f" and {len(names) - 10} more" if len(names) > 10 else ""))

    # verdict
    seconds = time.time() - started
    say(f"gds_layer_compare: read in {read_time:.1f} s, compared in {seconds - read_time:.1f} s")
    if compared == 0:
        fail(f"no layer holds shapes below {args.top} in either file, so nothing was compared")
    names = [name(key) for key in keys if key in changed]
    unexpected = [name(key) for key in keys if key in changed and not allowed(key)]
    summary = f"{len(names)} of {compared} layers changed" + (f": {', '.join(names)}" if names else "")
    if args.expect is not None and unexpected:
        fail(f"{summary}; outside --expect: {', '.join(unexpected)}")
    verdict = "PASS" if args.expect is not None else "DONE"
    say(f"gds_layer_compare: {verdict} {summary}")
    finish(0)


if __name__ == "__main__":
    main()
