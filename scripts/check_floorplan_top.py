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
SCAN_FIRST_BIT = 40
SCAN_CHAINS = 8
SCAN_MAX = 400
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


# =============================================================================
# Scan chains
# =============================================================================
def clock_root(iterm):
    """The clock port that reaches a clock pin, through buffers and gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        iterm = upstream
    return None


def next_scan_flops(net):
    """Scan flops whose SCD hangs on a net, through buffers that repair added."""
    found, seen, stack = [], set(), [net]
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getMTerm().getName()
            inst = iterm.getInst()
            if name == "SCD":
                found.append(inst)
            elif name == "A" and not inst.getMaster().isSequential():
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                if len(outputs) == 1 and not any(other.getMTerm().getName() != "A" and other.isInputSignal()
                                                 for other in inst.getITerms()):
                    stack.append(outputs[0].getNet())
    return found


def reaches_port(net, port):
    seen, stack = set(), [net]
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "A" and not iterm.getInst().getMaster().isSequential():
                stack += [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
    return False


def check_chains(block, limit):
    findings = []
    for bit in range(SCAN_FIRST_BIT, SCAN_FIRST_BIT + SCAN_CHAINS):
        scan_in, scan_out = block.findBTerm(f"scan_in[{bit}]"), block.findBTerm(f"scan_out[{bit}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            findings.append(f"chain {bit} has no scan_in or scan_out port")
            continue
        members, clocks = [], set()
        following = next_scan_flops(scan_in.getNet())
        while len(following) == 1 and len(members) <= 10 * limit:
            flop = following[0]
            members.append(flop)
            clocks.add(clock_root(flop.findITerm("CLK")))
            following = next_scan_flops(flop.findITerm("Q").getNet())
        if following:
            findings.append(f"chain {bit} forks after {len(members)} flops")
            continue
        if not members:
            findings.append(f"chain {bit} holds no flop")
            continue
        if len(members) > limit:
            findings.append(f"chain {bit} holds {len(members)} flops, over {limit}")
        if len(clocks) != 1 or None in clocks:
            findings.append(f"chain {bit} is clocked from {sorted(str(clock) for clock in clocks)}, not one clock port")
        last = members[-1]
        if re.search(r"stage1_q", last.getName()):
            findings.append(f"chain {bit} ends on synchronizer stage {last.getName()}")
        if not reaches_port(last.findITerm("Q").getNet(), f"scan_out[{bit}]"):
            findings.append(f"chain {bit} does not reach scan_out[{bit}]")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--scan-max", type=int, default=SCAN_MAX)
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

    # the top's own scan chains
    findings += check_chains(block, args.scan_max)

    for finding in findings:
        print(f"check_floorplan_top: FAIL {finding}")
    print(f"check_floorplan_top: outline {width:.2f} x {height:.2f} um ({aspect:.3f}:1), "
          f"{len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
