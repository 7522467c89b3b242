#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py: placed channel held to its floorplan and scan plan
# -----------------------------------------------------------------------------
"""Run as: openroad -python scripts/check_floorplan.py --odb PLACED.odb --config CONFIG.mk [--final]"""

import argparse
import os
import re
import subprocess
import sys

import odb

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
NORTH_PORTS = re.compile(r"^(smp_data\[\d+\]|smp_valid)$")
SUPPLY_LAYER = "TopMetal1"
SETTINGS = [
    "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SRAM_MASTER", "CHANNEL_HALO", "FILL_CELLS",
    "CHANNEL_UTIL_TARGET", "CHANNEL_UTIL_MARGIN", "CHANNEL_GROWTH_MIN", "CHANNEL_GROWTH_MAX",
    "SCAN_CHAINS", "SCAN_MAX_LENGTH", "CLOCK_GATE_CELL", "CLOCK_GATE_TEST_PIN",
]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# ============================================================================
# Flow settings
# ============================================================================


def flow_settings(config, overrides):
    """The settings as the flow sees them, from ORFS's own make."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={config}", "WORK_HOME=build/gadwall_channel", *overrides]
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, capture_output=True, text=True)
    if output.returncode != 0:
        sys.exit(f"check_floorplan: make failed on {config}\n{output.stderr}")
    settings = {}
    for line in output.stdout.splitlines():
        match = re.match(r"^(\w+): (.*)$", line)
        if match and match.group(1) in SETTINGS:
            settings[match.group(1)] = match.group(2).strip()
    missing = [name for name in SETTINGS if not settings.get(name)]
    if missing:
        sys.exit(f"check_floorplan: the flow sets no {', '.join(missing)}")
    return settings


# ============================================================================
# Checks
# ============================================================================


def check_utilization(block, settings, final):
    dbu = block.getDbUnitsPerMicron()
    fill = set(settings["FILL_CELLS"].split())
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += area
        elif master.getName() not in fill and master.getType() != "CORE_SPACER":
            cells += area

    target = float(settings["CHANNEL_UTIL_TARGET"])
    margin = float(settings["CHANNEL_UTIL_MARGIN"])
    placed = 100.0 * (cells + macros) / core_area
    if final:
        check("utilization", target - margin <= placed <= target + margin,
              f"{placed:.2f} % on the final layout against {target:g} +- {margin:g} %")
        return

    # Before the clock tree, the window is what the final target allows once
    # the tree and repair add their growth to the standard cells.
    growth_low = float(settings["CHANNEL_GROWTH_MIN"]) / 100.0
    growth_high = float(settings["CHANNEL_GROWTH_MAX"]) / 100.0
    macro_pct = 100.0 * macros / core_area
    low = macro_pct + (target - margin - macro_pct) / (1.0 + growth_high)
    high = macro_pct + (target + margin - macro_pct) / (1.0 + growth_low)
    final_low = macro_pct + (placed - macro_pct) * (1.0 + growth_low)
    final_high = macro_pct + (placed - macro_pct) * (1.0 + growth_high)
    check("utilization", low <= placed <= high,
          f"{placed:.2f} % placed (window {low:.2f} to {high:.2f} %), "
          f"{final_low:.1f} to {final_high:.1f} % projected against {target:g} +- {margin:g} %")


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dy() / die.dx()
    check("outline", die.dx() < die.dy() and abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE,
          f"{die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um, {ratio:.4f}:1 against {ASPECT}:1 +- 1 %")


def check_banks(block, settings):
    tech = block.getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    core = block.getCoreArea()
    banks = {}
    problems = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["SRAM_MASTER"]:
            continue
        match = re.search(r"u_bank(\d+)", inst.getName())
        if not match:
            problems.append(f"{inst.getName()} has no bank number")
            continue
        banks[int(match.group(1))] = inst
    if sorted(banks) != [0, 1, 2, 3]:
        problems.append(f"banks {sorted(banks)} found, expected 0 to 3")
    for bank, inst in banks.items():
        box = inst.getBBox()
        if inst.getOrient() != "MX":
            problems.append(f"bank {bank} in {inst.getOrient()}")
        if box.xMin() != core.xMin():
            problems.append(f"bank {bank} at x {box.xMin() / 1000}, not on the west core edge")
        if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED"):
            problems.append(f"bank {bank} is {inst.getPlacementStatus()}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"bank {bank} off the manufacturing grid")
        if box.yMin() < core.yMin() or box.yMax() > core.yMax() or box.xMax() > core.xMax():
            problems.append(f"bank {bank} outside the core")
    order = sorted(banks, key=lambda bank: banks[bank].getBBox().yMin())
    if order != [3, 2, 1, 0]:
        problems.append(f"banks from south to north are {order}, expected [3, 2, 1, 0]")
    for lower, upper in zip(order, order[1:]):
        if banks[lower].getBBox().yMax() > banks[upper].getBBox().yMin():
            problems.append(f"banks {lower} and {upper} overlap")
    check("banks", not problems, "; ".join(problems) or "one column on the west edge, MX, 3 2 1 0 from the south")
    return banks


def check_keepouts(block, banks, settings):
    dbu = block.getDbUnitsPerMicron()
    halo_x, halo_y = (round(float(value) * dbu) for value in settings["CHANNEL_HALO"].split())
    zones = []
    for inst in banks.values():
        box = inst.getBBox()
        zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
                break
    check("keep-outs", not intruders,
          f"{len(intruders)} cells inside a bank's halo" + (f", first {intruders[0]}" if intruders else ""))


def routing_levels(block, settings):
    tech = block.getTech()
    low = tech.findLayer(settings["MIN_ROUTING_LAYER"])
    high = tech.findLayer(settings["MAX_ROUTING_LAYER"])
    if low is None or high is None:
        return None, None
    return low.getRoutingLevel(), high.getRoutingLevel()


def check_pins(block, settings):
    die = block.getDieArea()
    low, high = routing_levels(block, settings)
    track = 480
    problems = []
    count = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        north = bool(NORTH_PORTS.match(port.getName()))
        pins = port.getBPins()
        if not pins:
            problems.append(f"{port.getName()} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if north and box.yMax() != die.yMax():
                    problems.append(f"{port.getName()} not on the north edge")
                if not north and box.yMin() != die.yMin():
                    problems.append(f"{port.getName()} not on the south edge")
                if ((box.xMin() + box.xMax()) // 2 - die.xMin()) % track:
                    problems.append(f"{port.getName()} off the track grid")
                if low is None or not low <= layer.getRoutingLevel() <= high:
                    problems.append(f"{port.getName()} on {layer.getName()}")
    check("pins", not problems,
          "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
          if problems else f"{count} pins on their edges and tracks")


def wire_levels(wire):
    """Routing levels of a signal wire's paths."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            levels.add(decoder.getLayer().getRoutingLevel())
        opcode = decoder.next()
    return levels


def check_layers(block, settings):
    tech = block.getTech()
    low, high = routing_levels(block, settings)
    problems = []
    if settings["MIN_ROUTING_LAYER"] != "Metal2" or settings["MAX_ROUTING_LAYER"] != "Metal5":
        problems.append(f"signals set to {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                        "expected Metal2 to Metal5")

    # signal wires, once there are any
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        if max(wire_levels(net.getWire()), default=0) > high:
            problems.append(f"{net.getName()} routed above {settings['MAX_ROUTING_LAYER']}")

    # supplies up to their pin layer and no higher
    supply = tech.findLayer(SUPPLY_LAYER)
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            problems.append(f"no {name} net")
            continue
        layers = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getRoutingLevel())
        if supply.getRoutingLevel() not in layers:
            problems.append(f"{name} has no {SUPPLY_LAYER} strap")
        if layers and max(layers) > supply.getRoutingLevel():
            problems.append(f"{name} reaches above {SUPPLY_LAYER}")
        pin_layers = {box.getTechLayer().getName() for port in net.getBTerms()
                      for pin in port.getBPins() for box in pin.getBoxes()}
        if pin_layers != {SUPPLY_LAYER}:
            problems.append(f"{name} pins on {sorted(pin_layers)}")
    check("layers", not problems, "; ".join(problems) or
          f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, supplies to {SUPPLY_LAYER}")


def buffered_nets(port):
    """The port's net and every net behind buffers that it drives."""
    nets = set()
    front = [port.getNet()] if port is not None and port.getNet() is not None else []
    while front:
        net = front.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for pin in net.getITerms():
            inst = pin.getInst()
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if (pin.isInputSignal() and len(inputs) == 1 and len(outputs) == 1
                    and not inst.getMaster().isSequential() and outputs[0].getNet() is not None):
                front.append(outputs[0].getNet())
    return nets


def shift_loads(net, end, flops, enable_nets):
    """Whether the net reaches the end port, and the scan flops it shifts into.

    Buffers are followed, and the scan_out gate, whose other input is on
    scan_en."""
    seen = set()
    front = [net]
    reached_end = False
    following = []
    while front:
        net = front.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        reached_end |= any(port.getName() == end for port in net.getBTerms())
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if pin.getMTerm().getName() == "SCD" and inst.getName() in flops:
                following.append(inst)
            elif (len(outputs) == 1 and not inst.getMaster().isSequential()
                  and outputs[0].getNet() is not None
                  and all(other.getMTerm().getName() == pin.getMTerm().getName()
                          or (other.getNet() is not None and other.getNet().getName() in enable_nets)
                          for other in inputs)):
                front.append(outputs[0].getNet())
    return reached_end, following


def check_scan(block, settings):
    enable_nets = buffered_nets(block.findBTerm("scan_en"))
    flops = {}
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == settings["CLOCK_GATE_CELL"]:
            pin = inst.findITerm(settings["CLOCK_GATE_TEST_PIN"])
            if pin.getNet() is None or pin.getNet().getName() not in enable_nets:
                problems.append(f"clock gate {inst.getName()} test pin not on scan_en")
        elif master.isSequential() and not master.isBlock():
            enable = inst.findITerm("SCE")
            if enable is None:
                problems.append(f"{inst.getName()} is no scan flop")
                continue
            if enable.getNet() is None or enable.getNet().getName() not in enable_nets:
                problems.append(f"{inst.getName()} SCE not on scan_en")
            flops[inst.getName()] = inst

    # Each chain is followed from its scan_in port, through any buffers that
    # repair put on a shift net, from SCD pin to SCD pin until its scan_out.
    chains = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_MAX_LENGTH"])
    visited = set()
    lengths = []
    for chain in range(chains):
        end = f"scan_out[{chain}]"
        net = block.findBTerm(f"scan_in[{chain}]").getNet() if block.findBTerm(f"scan_in[{chain}]") else None
        length = 0
        reached_end = False
        while net is not None and not reached_end:
            reached_end, following = shift_loads(net, end, flops, enable_nets)
            following = [inst for inst in following if inst.getName() not in visited]
            if reached_end or len(following) != 1:
                if not reached_end:
                    problems.append(f"chain {chain} splits or stops after {length} flops")
                break
            visited.add(following[0].getName())
            length += 1
            net = following[0].findITerm("Q").getNet()
        if not reached_end:
            problems.append(f"chain {chain} does not reach {end}")
        lengths.append(length)
    if len(visited) != len(flops):
        problems.append(f"{len(flops) - len(visited)} scan flops on no chain")
    if lengths and max(lengths) > limit:
        problems.append(f"a chain of {max(lengths)} flops, over {limit}")
    check("scan", not problems, "; ".join(problems[:4]) or
          f"{len(flops)} flops in {chains} chains of {min(lengths)} to {max(lengths)}, enables on scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a flow setting")
    parser.add_argument("--final", action="store_true",
                        help="hold a routed database to the final utilization window")
    args = parser.parse_args()

    settings = flow_settings(args.config, args.set)
    if not os.path.exists(args.odb):
        sys.exit(f"check_floorplan: no database {args.odb}")
    database = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = database.getChip().getBlock()

    check_utilization(block, settings, args.final)
    check_outline(block)
    banks = check_banks(block, settings)
    check_keepouts(block, banks, settings)
    check_pins(block, settings)
    check_layers(block, settings)
    check_scan(block, settings)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
