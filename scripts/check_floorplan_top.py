#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan_top.py: block top held to its floorplan targets
# -----------------------------------------------------------------------------
"""Checks the placed block top against its floorplan targets.

Run it as `openroad -python check_floorplan_top.py --odb PLACED.odb --plan
plan.json --config flow/gadwall/config.mk`. Every finding is printed, and
the exit status is 1 if there is one.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import odb

ASPECT = 2.7
ASPECT_TOLERANCE = 0.01
UNIT = 30.24
CHANNEL_MAX = 50.0
GATE_REACH = 100.0
ENABLE_REACH = 150.0
TOP_LAYER = "TopMetal2"
BOTTOM_LAYER = "Metal2"

# Edge of each port group, by name pattern.
PORT_EDGES = [
    (r"smp_.*|clk_smp|rst_smp_n", "north"),
    (r"mem_.*|clk_mem|rst_mem_n|rb_in.*", "west"),
    (r"rb_out.*", "east"),
    (r"axi_.*|clk_cfg|rst_cfg_n|scan_.*|test_mode", "south"),
]


def config_value(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.match(rf"\s*export\s+{name}\s*[:?]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    findings = []
    plan = json.loads(Path(args.plan).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def on_grid(value, pitch):
        return abs(value / pitch - round(value / pitch)) < 1e-6

    # outline
    die = block.getDieArea()
    width, height = um(die.dx()), um(die.dy())
    aspect = width / height
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        findings.append(f"outline {width:.2f} x {height:.2f} um is {aspect:.3f}:1, not {ASPECT}:1 within 1 %")
    if width < height:
        findings.append("outline is not landscape")
    for axis, size in (("x", width), ("y", height)):
        if not on_grid(size, UNIT):
            findings.append(f"outline {axis} of {size:.2f} um is not a whole number of {UNIT} um units")

    # partitions on the site and row grid, channels between them
    core = block.getCoreArea()
    row = block.getRows()[0]
    site_width, row_height = um(row.getSite().getWidth()), um(row.getSite().getHeight())
    master = plan["partition"]["master"]
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) != 4:
        findings.append(f"{len(partitions)} partitions placed, expected 4")
    for inst in partitions:
        box = inst.getBBox()
        x, y = um(box.xMin() - core.xMin()), um(box.yMin() - core.yMin())
        if not on_grid(x, site_width) or not on_grid(y, row_height):
            findings.append(f"{inst.getName()} origin is off the site and row grid by ({x % site_width:.3f}, "
                            f"{y % row_height:.3f}) um")
        if inst.getOrient() != "R0":
            findings.append(f"{inst.getName()} is in orientation {inst.getOrient()}, not R0")
    for west, east in zip(partitions, partitions[1:]):
        gap = um(east.getBBox().xMin() - west.getBBox().xMax())
        if gap > CHANNEL_MAX or gap < 0:
            findings.append(f"channel between {west.getName()} and {east.getName()} is {gap:.2f} um")
    row_bottom = min(um(inst.getBBox().yMin()) for inst in partitions) if partitions else 0.0
    row_west = um(partitions[0].getBBox().xMin()) if partitions else width

    # SRAM column of the FIFO: one column in the west region, pins facing north
    sram_master = plan["sram"]["master"]
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
    if len(srams) != 4:
        findings.append(f"{len(srams)} FIFO SRAMs placed, expected 4")
    columns = {inst.getBBox().xMin() for inst in srams}
    if len(columns) > 1:
        findings.append(f"FIFO SRAMs stand in {len(columns)} columns")
    for inst in srams:
        box = inst.getBBox()
        if um(box.xMax()) > plan["west_region"] or um(box.xMax()) > row_west:
            findings.append(f"{inst.getName()} leaves the west region")
        pin = inst.findITerm("A_CLK").getBBox()
        if pin.yMin() < (box.yMin() + box.yMax()) / 2:
            findings.append(f"{inst.getName()} pins face south (orientation {inst.getOrient()})")

    # ports on their edges
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            findings.append(f"port {name} is not placed")
            continue
        box = pins[0].getBBox()
        edges = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                 "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
        expected = next((edge for pattern, edge in PORT_EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))),
                        None)
        if expected is None:
            findings.append(f"port {name} has no planned edge")
        elif not edges[expected]:
            findings.append(f"port {name} is not on the {expected} edge")
        channel = re.match(r"smp_ch(\d)_", name)
        if channel and partitions:
            target = partitions[int(channel.group(1))].getBBox()
            if not target.xMin() <= box.xMin() <= target.xMax():
                findings.append(f"port {name} is not above {partitions[int(channel.group(1))].getName()}")
        if re.match(r"rb_(in|out)", name) and um(box.yMax()) > row_bottom:
            findings.append(f"port {name} is not at the south end of its edge")

    # regional gates near the trunk root, enable flops near their gates
    root_x, root_y = plan["root"]
    for role, names in plan["gates"].items():
        gate = block.findInst(names["gate"])
        if gate is None:
            findings.append(f"regional gate {names['gate']} is missing")
            continue
        box = gate.getBBox()
        gate_x, gate_y = um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2
        if math.hypot(gate_x - root_x, gate_y - root_y) > GATE_REACH:
            findings.append(f"regional gate {role} is more than {GATE_REACH} um from the root")
        enable = block.findInst(names["enable"]) if names["enable"] else None
        if enable is None:
            findings.append(f"enable flop of regional gate {role} is missing")
            continue
        box = enable.getBBox()
        if math.hypot(um(box.xMin() + box.xMax()) / 2 - gate_x, um(box.yMin() + box.yMax()) / 2 - gate_y) > ENABLE_REACH:
            findings.append(f"enable flop of regional gate {role} is more than {ENABLE_REACH} um from it")

    # routing and supply layers
    top = config_value(args.config, "MAX_ROUTING_LAYER")
    bottom = config_value(args.config, "MIN_ROUTING_LAYER")
    if top != TOP_LAYER:
        findings.append(f"signals route up to {top}, not {TOP_LAYER}")
    if bottom != BOTTOM_LAYER:
        findings.append(f"signals route from {bottom}, not {BOTTOM_LAYER}")
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        layers = {box.getTechLayer().getName() for pin in (bterm.getBPins() if bterm else []) for box in pin.getBoxes()}
        if layers != {TOP_LAYER}:
            findings.append(f"supply pins of {net} are on {sorted(layers) or 'no layer'}, not {TOP_LAYER}")

    for finding in findings:
        print(f"check_floorplan_top: FAIL {finding}")
    print(f"check_floorplan_top: outline {width:.2f} x {height:.2f} um ({aspect:.3f}:1), "
          f"{len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
