#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_final_top.py: final block top held to outline and routing targets
# -----------------------------------------------------------------------------
"""Checks the final block top against its outline, partition and routing targets."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import odb

ASPECT           = 2.7
ASPECT_TOLERANCE = 0.01
UNIT             = 30.24
CHANNEL_MAX      = 50.0
PARTITION_MASTER = "gadwall_channel"
BOTTOM_LAYER     = "Metal2"
TOP_LAYER        = "TopMetal2"

# Partition origins in um (Gadwall-PDD specification, section 7.3)
ORIGINS = {
    "u_channel0": (1100.16, 340.20),
    "u_channel1": (2144.16, 340.20),
    "u_channel2": (3188.16, 340.20),
    "u_channel3": (4232.16, 340.20),
}

ORIENTATIONS = {
    "R0":    lambda x, y: (x, y),
    "R90":   lambda x, y: (-y, x),
    "R180":  lambda x, y: (-x, -y),
    "R270":  lambda x, y: (y, -x),
    "MY":    lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX":    lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}

# odb wire opcodes, for the patch rectangles that the path iterator skips
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def box_of(item):
    return (item.xMin(), item.yMin(), item.xMax(), item.yMax())


def overlap(first, second):
    """Common part of two boxes, or None when they share no area."""
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(inner, outer, margin=0):
    return (inner[0] >= outer[0] - margin and inner[1] >= outer[1] - margin
            and inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin)


def placed(inst, box):
    """A master box moved to its place in the block."""
    turn = ORIENTATIONS[inst.getOrient()]
    x, y = inst.getOrigin()
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs, ys = [corner[0] + x for corner in corners], [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# =============================================================================
# Wire shapes
# =============================================================================
def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), "via"


def patch_boxes(wire):
    """Patch rectangles, placed at the last point and on the layer of their path.

    The decoder gives the layer and point but cannot return the offsets to
    Python, so these are read from the raw wire data in the same order.
    """
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + step) for step in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point, patches = None, []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            patches.append((decoder.getLayer(), point))
    if len(patches) != len(offsets) or any(point is None for _, point in patches):
        return None
    return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch")
            for (layer, (x, y)), (dx1, dy1, dx2, dy2) in zip(patches, offsets)]


def wire_shapes(net, undecoded):
    """Metal boxes of a net's routing, as (layer, box, kind)."""
    wire = net.getWire()
    if wire is not None:
        paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    yield from via_boxes(item.getTechVia() or item.getVia(), *item.getViaXY())
                else:
                    yield item.getTechLayer(), box_of(item), "segment"
        patches = patch_boxes(wire)
        if patches is None:
            undecoded.append(net.getName())
        else:
            yield from patches
    for swire in net.getSWires():
        for item in swire.getWires():
            if item.isVia():
                yield from via_boxes(item.getTechVia() or item.getBlockVia(), *item.getViaXY())
            else:
                yield item.getTechLayer(), box_of(item), "segment"


# =============================================================================
# Keep-outs of the macros
# =============================================================================
def keepouts(inst):
    """Obstructions and pins of a macro in block coordinates, by layer name."""
    master = inst.getMaster()
    blocked, pins = defaultdict(list), defaultdict(list)
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            blocked[box.getTechLayer().getName()].append(placed(inst, box_of(box)))
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    pins[box.getTechLayer().getName()].append(placed(inst, box_of(box)))
    return blocked, pins


def check_wires(block, macros, require_wires):
    """Layer range of the signal routing and wires above the macros."""
    findings, notes = [], []
    tech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    lowest = tech.findLayer(BOTTOM_LAYER).getRoutingLevel()
    highest = tech.findLayer(TOP_LAYER).getRoutingLevel()

    areas = []
    for inst in macros:
        blocked, pins = keepouts(inst)
        if not blocked:
            findings.append(f"master {inst.getMaster().getName()} of {inst.getName()} has no obstructions, "
                            "so wires above it cannot be judged")
        areas.append((inst, box_of(inst.getBBox()), blocked, pins))
    used = sorted({layer for _, _, blocked, _ in areas for layer in blocked})
    notes.append(f"layers obstructed by the macros: {', '.join(used) or 'none'}")

    signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    routed = unrouted = shapes = 0
    out_of_range, above, undecoded = {}, {}, []
    for net in signal_nets:
        has_wire = net.getWire() is not None or bool(net.getSWires())
        if has_wire:
            routed += 1
        elif len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted += 1
            continue
        for layer, box, kind in wire_shapes(net, undecoded):
            shapes += 1
            name = layer.getName()
            level = layer.getRoutingLevel()

            # Vias down to Metal1 and their patches are pin access.
            if kind == "segment" and level and not lowest <= level <= highest:
                out_of_range.setdefault((net.getName(), name), box)

            for inst, outline, blocked, pins in areas:
                if name not in blocked or overlap(box, outline) is None:
                    continue
                for keepout in blocked[name]:
                    intrusion = overlap(box, keepout)
                    if intrusion is None:
                        continue
                    # A wire ending on a pin may overhang it by up to a wire width.
                    margin = layer.getWidth()
                    if any(inside(intrusion, pin, margin) for pin in pins.get(name, [])):
                        continue
                    above.setdefault((net.getName(), inst.getName(), name), intrusion)
                    break

    notes.append(f"{len(signal_nets)} signal nets, {routed} with wires, {shapes} wire shapes")
    if routed == 0:
        if require_wires:
            findings.append("no signal net has a wire, so the routing checks cannot run")
        else:
            notes.append("no signal net has a wire, routing checks not run")
        return findings, notes
    if unrouted:
        message = f"{unrouted} signal nets with two or more terminals have no wire"
        (findings if require_wires else notes).append(message)
    if undecoded:
        findings.append(f"patches of {len(undecoded)} nets could not be decoded, first {undecoded[0]}")

    def where(box):
        return f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f})-({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um"

    for (net, layer), box in sorted(out_of_range.items()):
        findings.append(f"net {net} routes on {layer}, outside {BOTTOM_LAYER} to {TOP_LAYER}, at {where(box)}")
    for (net, inst, layer), box in sorted(above.items()):
        findings.append(f"net {net} has a {layer} wire above {inst} at {where(box)}")
    return findings, notes


# =============================================================================
# Outline and partitions
# =============================================================================
def check_outline(block):
    findings = []
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    aspect = width / height
    if width < height:
        findings.append(f"outline {width:.2f} x {height:.2f} um is not landscape")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        findings.append(f"outline {width:.2f} x {height:.2f} um is {aspect:.3f}:1, not {ASPECT}:1 within 1 %")
    for axis, size in (("width", width), ("height", height)):
        units = size / UNIT
        if abs(units - round(units)) > 1e-6:
            findings.append(f"outline {axis} {size:.2f} um is {units:.3f} units of {UNIT} um")
    return findings, f"outline {width:.2f} x {height:.2f} um ({aspect:.3f}:1)"


def check_partitions(block):
    findings = []
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    names = sorted(inst.getName() for inst in partitions)
    if names != sorted(ORIGINS):
        findings.append(f"partition instances are {names or 'none'}, expected {sorted(ORIGINS)}")

    # origins and orientation
    for name, (x, y) in ORIGINS.items():
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != PARTITION_MASTER:
            continue
        if not inst.isPlaced():
            findings.append(f"{name} is not placed")
        if inst.getOrient() != "R0":
            findings.append(f"{name} is in orientation {inst.getOrient()}, not R0")
        origin_x, origin_y = inst.getLocation()
        origin_x, origin_y = origin_x - die.xMin(), origin_y - die.yMin()
        if (origin_x, origin_y) != (round(x * dbu), round(y * dbu)):
            findings.append(f"{name} origin is ({origin_x / dbu:.3f}, {origin_y / dbu:.3f}) um, "
                            f"not ({x:.2f}, {y:.2f}) um")

    # channels between neighbours
    row = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
    for west, east in zip(row, row[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if gap < 0 or gap > CHANNEL_MAX:
            findings.append(f"channel between {west.getName()} and {east.getName()} is {gap:.2f} um, "
                            f"not 0 to {CHANNEL_MAX} um")
    return findings, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--require-wires", action=argparse.BooleanOptionalAction, default=True,
                        help="fail on a database without signal wires or with unrouted nets (on by default)")
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        print(f"check_final_top: FAIL database {args.odb} not found")
        sys.exit(1)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:
        print(f"check_final_top: FAIL database {args.odb} could not be read ({error})")
        sys.exit(1)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"check_final_top: FAIL database {args.odb} holds no block")
        sys.exit(1)
    block = db.getChip().getBlock()

    findings, outline = check_outline(block)
    partition_findings, partitions = check_partitions(block)
    findings += partition_findings
    wire_findings, notes = check_wires(block, partitions, args.require_wires)
    findings += wire_findings

    for note in notes:
        print(f"check_final_top: {note}")
    for finding in findings:
        print(f"check_final_top: FAIL {finding}")
    print(f"check_final_top: {outline}, {len(partitions)} partitions, {len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
