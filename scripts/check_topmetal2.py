#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_topmetal2.py: wide TopMetal2 spacing on a final GDS
# -----------------------------------------------------------------------------
"""Checks the wide TopMetal2 spacing rule on a flattened final GDS."""

import argparse
import sys
import time
from pathlib import Path

import klayout.db as kdb

# Kit layers
TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)

# Rule TM2.bR, distances in um
WIDE      = 5.0
SPACING   = 5.0
RUN       = 50.0


def edge_pair_text(pair, dbu):
    box = pair.bbox()
    return (f"at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um, "
            f"{pair.distance() * dbu:.3f} um apart, "
            f"marker ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})-({box.right * dbu:.3f}, {box.top * dbu:.3f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--allow-empty", action="store_true",
                        help="pass a layout without TopMetal2, as a partition has")
    args = parser.parse_args()

    findings, notes = [], []
    started = time.time()

    def finish(summary):
        summary = f"{summary}, {len(findings)} findings"
        for finding in findings:
            print(f"check_topmetal2: FAIL {finding}")
        print(f"check_topmetal2: {summary}")
        if args.report:
            report = [f"TopMetal2 spacing of {args.gds}, cell {args.top}",
                      f"rule TM2.bR: {SPACING} um beside lines wider than {WIDE} um, for runs over {RUN} um",
                      ""]
            report += notes + [f"FAIL {finding}" for finding in findings] + [summary]
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(report) + "\n")
        sys.exit(1 if findings else 0)

    # read TopMetal2 and the inductor marker only
    if not Path(args.gds).is_file():
        findings.append(f"layout {args.gds} not found")
        finish("not checked")
    options = kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    for index, info in enumerate((TOPMETAL2, INDUCTOR)):
        options.layer_map.map(kdb.LayerInfo(*info), index)
    options.create_other_layers = False
    layout = kdb.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        findings.append(f"layout {args.gds} could not be read ({error})")
        finish("not checked")

    cell = layout.cell(args.top)
    if cell is None:
        findings.append(f"cell {args.top} not found in {args.gds}")
        finish("not checked")
    if cell.cell_index() not in [top.cell_index() for top in layout.top_cells()]:
        findings.append(f"cell {args.top} is not a top cell of {args.gds}")
        finish("not checked")

    dbu = layout.dbu

    def shapes(info):
        index = layout.find_layer(kdb.LayerInfo(*info))
        return kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))

    # flattened TopMetal2, inductors left aside as in the kit's deck
    metal = shapes(TOPMETAL2) - shapes(INDUCTOR)
    metal.merge()
    notes.append(f"TopMetal2: {metal.count()} merged polygons, extent {metal.bbox().to_dtype(dbu)}")
    if metal.is_empty():
        if not args.allow_empty:
            findings.append(f"TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) of {args.top} is empty")
        finish("TopMetal2 is empty")

    # wide parts survive an opening by half the width limit
    half = round(WIDE / 2 / dbu)
    candidates = metal.with_bbox_min(round(WIDE / dbu) + 1, None, False)
    wide = candidates.sized(-half).sized(half)
    narrow = metal - wide
    notes.append(f"wide parts: {wide.count()} polygons, {wide.area() * dbu * dbu:.0f} um2")

    # Wide against wide and narrow against wide are checked apart. One
    # separation check of all metal against the wide parts misses two wide
    # lines side by side, because each wide edge shields its own metal edge.
    # A run of exactly 50 um passes.
    spacing = round(SPACING / dbu)
    run = round(RUN / dbu) + 1
    zero = kdb.Region.NeverIncludeZeroDistance
    pairs = wide.space_check(spacing, min_projection=run, zero_distance_mode=zero)
    pairs += narrow.separation_check(wide, spacing, min_projection=run, zero_distance_mode=zero)

    for pair in sorted(pairs.each(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
        findings.append(f"TM2.bR {edge_pair_text(pair, dbu)}")

    finish(f"{metal.count()} TopMetal2 polygons checked in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
