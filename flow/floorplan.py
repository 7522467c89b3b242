#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py: channel outline, bank column and pin plan
# -----------------------------------------------------------------------------
import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE = 0.48
ROW = 3.78
TRACK = 0.48
LANES = 16
LANE_BITS = 12

# ============================================================================
# Inputs
# ============================================================================


def read_macro(lef_path, master):
    """Size of the macro and the edges that hold its signal pins."""
    text = Path(lef_path).read_text()
    body = re.search(rf"MACRO {re.escape(master)}\b(.*?)END {re.escape(master)}\b", text, re.S)
    if not body:
        sys.exit(f"floorplan: {master} not found in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    width, height = float(size.group(1)), float(size.group(2))

    edges = set()
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body.group(1), re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
            y_low, y_high = float(rect.group(2)), float(rect.group(4))
            edges.add("south" if y_low <= 0.0 else "north" if y_high >= height else "inside")
    return width, height, edges


def read_ports(netlist_path, top):
    """Port name to (direction, width) of the top module, in file order."""
    text = Path(netlist_path).read_text()
    start = re.search(rf"^module\s+\\?{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {netlist_path}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                             text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    return ports


def read_cell_area(stat_path, master):
    """Standard-cell and macro area of the synthesized netlist, in um2."""
    total = macro = None
    for line in Path(stat_path).read_text().splitlines():
        area = re.search(r"Chip area for top module .*:\s*([\d.]+)", line)
        if area:
            total = float(area.group(1))
        count = re.match(rf"\s*(\d+)\s+([\d.Ee+]+)\s+{re.escape(master)}\s*$", line)
        if count:
            macro = float(count.group(2))
    if total is None or macro is None:
        sys.exit(f"floorplan: no chip or macro area in {stat_path}")
    return total - macro, macro


# ============================================================================
# Geometry
# ============================================================================


def snap(value, pitch, offset=0.0):
    return round(round((value - offset) / pitch) * pitch + offset, 3)


def spread(names, low, high):
    """Even positions for the names on the track grid between low and high."""
    if len(names) == 1:
        return [snap((low + high) / 2, TRACK)]
    step = (high - low) / (len(names) - 1)
    places = [snap(low + index * step, TRACK) for index in range(len(names))]
    if len(set(places)) != len(places):
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low} and {high} um")
    return places


def bits(name, ports):
    width = ports[name][1]
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def north_pins():
    """Sample lanes in lane order from the west, the valid between lanes 7 and 8."""
    pins = []
    for lane in range(LANES):
        if lane == LANES // 2:
            pins.append("smp_valid")
        pins += [f"smp_data[{LANE_BITS * lane + bit}]" for bit in range(LANE_BITS)]
    return pins


def south_pins(ports):
    """Clock beside the banks, then the output word, control word and test."""
    groups = [
        ["clk_smp", "rst_smp_n"],
        ["out_valid", "out_kind", "out_data"],
        ["ctl_valid", "ctl_start", "ctl_start_lane", "ctl_end_mask", "ctl_stop",
         "ctl_bucket", "ctl_stream", "ctl_clear", "ctl_readback"],
        ["scan_en", "test_mode", "scan_in", "scan_out"],
    ]
    pins = []
    for group in groups:
        for name in group:
            if name not in ports:
                sys.exit(f"floorplan: port {name} missing from the netlist")
            pins += bits(name, ports)
    return pins


def main():
    parser = argparse.ArgumentParser(description="channel partition floorplan plan")
    parser.add_argument("--sites", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--margin-sites", type=int, required=True)
    parser.add_argument("--margin-rows", type=int, required=True)
    parser.add_argument("--bank-channel", type=float, required=True)
    parser.add_argument("--east-column", type=float, required=True)
    parser.add_argument("--halo", type=float, nargs=2, required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--top", default="gadwall_channel")
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # outline and core
    die = (0.0, 0.0, round(args.sites * SITE, 3), round(args.rows * ROW, 3))
    core = (round(args.margin_sites * SITE, 3), round(args.margin_rows * ROW, 3),
            round((args.sites - args.margin_sites) * SITE, 3),
            round((args.rows - args.margin_rows) * ROW, 3))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Bank column. The banks stand against the west edge, bank 3 at the south
    # and bank 0 on top, each mirrored about X so that its pins face the logic
    # channel above it.
    width, height, edges = read_macro(args.lef, args.master)
    if edges != {"south"}:
        sys.exit(f"floorplan: {args.master} has signal pins on {sorted(edges)}, expected the lower edge only")

    # Each bank's mirrored pin edge faces a logic channel, and the next bank
    # starts on the first row above that channel.
    bank_pitch = math.ceil((height + args.bank_channel) / ROW) * ROW
    banks = {}
    for level, bank in enumerate((3, 2, 1, 0)):
        banks[bank] = (core[0], round(core[1] + level * bank_pitch, 3))
    column_top = banks[0][1] + height + args.bank_channel
    column_east = core[0] + width
    east_column = core[2] - column_east
    if column_top > core[3] - 100.0:
        sys.exit(f"floorplan: bank column ends at {column_top:.2f} um and leaves no main logic region")
    if east_column < args.east_column:
        sys.exit(f"floorplan: the column east of the banks is {east_column:.1f} um, less than {args.east_column} um")

    # pins
    ports = read_ports(args.netlist, args.top)
    north = north_pins()
    south = south_pins(ports)
    placed = set(re.sub(r"\[\d+\]$", "", name) for name in north + south)
    unplanned = sorted(set(ports) - placed)
    if unplanned:
        sys.exit(f"floorplan: no edge planned for ports {unplanned}")
    for name in ("smp_data", "smp_valid"):
        if name not in ports:
            sys.exit(f"floorplan: port {name} missing from the netlist")
    if ports["smp_data"][1] != LANES * LANE_BITS:
        sys.exit(f"floorplan: smp_data has {ports['smp_data'][1]} bits, expected {LANES * LANE_BITS}")

    # The samples spread over the full logic width. The south pins start just
    # east of the bank column, clock first, and spread over the east column.
    end_gap = 10.0
    north_x = spread(north, core[0] + end_gap, core[2] - end_gap)
    south_x = spread(south, column_east + args.halo[0] + end_gap, core[2] - end_gap)
    pins = [(name, "north", x) for name, x in zip(north, north_x)]
    pins += [(name, "south", x) for name, x in zip(south, south_x)]

    # utilization seen from synthesis
    cell_area, macro_area = read_cell_area(args.stat, args.master)

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "plan.tcl", "w") as tcl:
        tcl.write("# floorplan plan written by flow/floorplan.py\n")
        tcl.write(f"set ::env(DIE_AREA)  {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        tcl.write(f"set ::env(CORE_AREA) {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        tcl.write("namespace eval ::channel_plan {\n")
        tcl.write(f"  variable pin_layer {args.pin_layer}\n")
        tcl.write(f"  variable die_top   {die[3]:.3f}\n")
        tcl.write("  variable banks {\n")
        for bank in sorted(banks):
            x, y = banks[bank]
            tcl.write(f"    {bank} {{{x:.3f} {y:.3f}}}\n")
        tcl.write("  }\n")
        tcl.write("  variable pins {\n")
        for name, edge, x in pins:
            tcl.write(f"    {{{name}}} {{{edge} {x:.3f}}}\n")
        tcl.write("  }\n")
        tcl.write("}\n")

    summary = {
        "die": die, "core": core, "core_area_um2": round(core_area, 1),
        "bank_pitch_um": round(bank_pitch, 3), "bank_column_top_um": round(column_top, 3),
        "east_column_um": round(east_column, 2), "banks": banks,
        "synth_cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "synth_utilization_pct": round(100.0 * (cell_area + macro_area) / core_area, 2),
        "north_pin_pitch_um": round(north_x[1] - north_x[0], 3),
        "south_pin_pitch_um": round(south_x[1] - south_x[0], 3),
    }
    (out / "plan.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"floorplan: core {core_area:.0f} um2, synthesized utilization "
          f"{summary['synth_utilization_pct']:.1f} %, bank column to {column_top:.1f} um, "
          f"east column {east_column:.1f} um")


if __name__ == "__main__":
    main()
