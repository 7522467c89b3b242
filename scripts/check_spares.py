#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py: spare islands of a final layout against their plan
# -----------------------------------------------------------------------------
"""Run as: openroad -python -exit -no_init scripts/check_spares.py --odb FINAL.odb --plan PLAN"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

ROLES = {
    "inv_0":   "sg13g2_inv_2",
    "inv_1":   "sg13g2_inv_2",
    "nand2_0": "sg13g2_nand2_2",
    "nand2_1": "sg13g2_nand2_2",
    "nor2_0":  "sg13g2_nor2_2",
    "nor2_1":  "sg13g2_nor2_2",
    "and2":    "sg13g2_and2_2",
    "or2":     "sg13g2_or2_2",
    "a21oi":   "sg13g2_a21oi_2",
    "o21ai":   "sg13g2_o21ai_1",
    "xor2":    "sg13g2_xor2_1",
    "mux2":    "sg13g2_mux2_2",
    "buf":     "sg13g2_buf_4",
    "dlygate": "sg13g2_dlygate4sd3_1",
    "flop_0":  "sg13g2_sdfrbp_1",
    "flop_1":  "sg13g2_sdfrbp_1",
    "tielo":   "sg13g2_tielo",
    "tiehi":   "sg13g2_tiehi",
}
FLOPS       = ("flop_0", "flop_1")
TIES        = {"tielo": ("L_LO", "lo"), "tiehi": ("L_HI", "hi")}
LOGIC       = [role for role in ROLES if role not in FLOPS and role not in TIES]
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}

ISLAND_SPREAD = 40.0
PLAN_OFFSET   = 30.0
MAX_DISTANCE  = 250.0
LISTED        = 10

SPARE_NAME  = re.compile(r"^spare_island(\d+)_(.+)$")
DECIMAL     = re.compile(r"^(0|[1-9]\d*)$")
PLAN_COLUMN = ("island", "x_um", "y_um", "clock", "region")


class Findings:
    """Failed items, each with the island it belongs to, if any."""

    def __init__(self):
        self.entries = []

    def add(self, item, message, island=None):
        self.entries.append((item, message, island))

    def items(self, island=None, everywhere=False):
        found = []
        for item, _, where in self.entries:
            if (everywhere or where == island) and item not in found:
                found.append(item)
        return found


# =============================================================================
# Inputs
# =============================================================================
def read_plan(path):
    """Plan rows as dicts, or a message saying why the plan cannot be used."""
    if not Path(path).is_file():
        return None, f"plan {path} not found"
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        return None, f"plan {path} could not be read ({error})"
    rows, seen = [], set()
    for number, line in enumerate(text.splitlines(), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != len(PLAN_COLUMN):
            return None, f"plan line {number} has {len(fields)} columns, not {len(PLAN_COLUMN)} ({text})"
        if not DECIMAL.match(fields[0]):
            return None, f"plan line {number} island '{fields[0]}' is no plain decimal number"
        try:
            x, y = float(fields[1]), float(fields[2])
        except ValueError:
            return None, f"plan line {number} place '{fields[1]} {fields[2]}' is not in um"
        if not (math.isfinite(x) and math.isfinite(y)):
            return None, f"plan line {number} place '{fields[1]} {fields[2]}' is not in um"
        island = int(fields[0])
        if island in seen:
            return None, f"plan line {number} repeats island {island}"
        seen.add(island)
        rows.append({"island": island, "x": x, "y": y, "clock": fields[3], "region": fields[4]})
    if not rows:
        return None, f"plan {path} lists no island"
    return rows, None


def read_used(path):
    """Spare names that an ECO connects as logic, or a message saying why not."""
    if not Path(path).is_file():
        return None, f"used list {path} not found"
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        return None, f"used list {path} could not be read ({error})"
    names = []
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) > 1:
            return None, f"used list line {number} holds {len(fields)} names, not 1 ({line.strip()})"
        if fields[0] in names:
            return None, f"used list line {number} repeats {fields[0]}"
        names.append(fields[0])
    return names, None


def read_block(path):
    if not Path(path).is_file():
        return None, f"database {path} not found"
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        return None, f"database {path} could not be read ({error})"
    if database.getChip() is None or database.getChip().getBlock() is None:
        return None, f"database {path} holds no block"
    return database.getChip().getBlock(), None


# =============================================================================
# Netlist helpers
# =============================================================================
def pin_name(pin):
    return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"


def net_name(pin):
    return pin.getNet().getName() if pin.getNet() is not None else "no net"


def driver(net):
    """The input port or output pin that drives a net, or None."""
    for port in net.getBTerms():
        if port.getIoType() in ("INPUT", "INOUT"):
            return port
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def single_stage(inst):
    """The only signal input of a buffer or inverter, else None."""
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return None
    inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
    outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None


def clock_path(net):
    """Nets from a clock pin back to its port, and the port, or where the trace stopped."""
    names = []
    while net is not None and net.getName() not in names:
        names.append(net.getName())
        source = driver(net)
        if source is None:
            return names, None, f"net {net.getName()} has no driver"
        if isinstance(source, odb.dbBTerm):
            return names, source.getName(), None
        inst = source.getInst()
        if inst.getMaster().getName() in CLOCK_GATES:
            net = inst.findITerm("CLK").getNet()
            continue
        stage = single_stage(inst)
        if stage is None:
            return names, None, f"{inst.getName()} ({inst.getMaster().getName()}) drives net {net.getName()}"
        net = stage.getNet()
    return names, None, "the trace ends on an open input or a loop"


def enable_nets(block, spares):
    """Nets that reach SCE pins of flops outside the islands, directly or through buffers.

    Inverters are not followed, since an inverted copy of scan_en is no enable.
    """
    front = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName() in spares or master.isBlock() or not master.isSequential():
            continue
        pin = inst.findITerm("SCE")
        if pin is not None and pin.getNet() is not None:
            front.append(pin.getNet())
    nets = set()
    while front:
        net = front.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        source = driver(net)
        if isinstance(source, odb.dbITerm):
            inst = source.getInst()
            stage = single_stage(inst)
            if stage is not None and "_inv_" not in inst.getMaster().getName() and stage.getNet() is not None:
                front.append(stage.getNet())
    return nets


def on_enable_tree(net, enables):
    """Whether a net is, or is buffered from, a net that reaches other flops' SCE.

    Repair may give the spare flops a fanout branch of their own, so the
    net itself need not reach another flop.
    """
    seen = set()
    while net is not None and net.getName() not in seen:
        if net.getName() in enables:
            return True
        seen.add(net.getName())
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            return False
        inst = source.getInst()
        stage = single_stage(inst)
        if stage is None or "_inv_" in inst.getMaster().getName():
            return False
        net = stage.getNet()
    return False


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# =============================================================================
# Island checks
# =============================================================================
def collect(block, findings):
    """Spare cells by island number and role."""
    islands = defaultdict(dict)
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_island"):
            continue
        match = SPARE_NAME.match(name)
        if match is None or not DECIMAL.match(match.group(1)):
            findings.add("cells", f"{name} does not follow spare_island<N>_<role>")
            continue
        islands[int(match.group(1))][match.group(2)] = inst
    return islands


def resolve_used(names, islands, findings):
    """Roles of the listed spares by island number."""
    used = defaultdict(set)
    for name in names:
        match = SPARE_NAME.match(name)
        if match is None or not DECIMAL.match(match.group(1)):
            findings.add("used", f"{name} is no spare cell name (spare_island<N>_<role>)")
            continue
        number, role = int(match.group(1)), match.group(2)
        if role not in islands.get(number, {}):
            findings.add("used", f"{name} matches no spare cell", number if number in islands else None)
        elif role not in ROLES:
            findings.add("used", f"{name} is no island role", number)
        elif role in TIES:
            # The tie cell drives the island's tie net, which every unused input still needs.
            findings.add("used", f"{name} is a tie cell, which stays on the island's tie net", number)
        else:
            used[number].add(role)
    return used


def check_cells(number, cells, findings):
    """Roles and masters, and the cells whose pins can be judged."""
    usable = {}
    for role, master in ROLES.items():
        inst = cells.get(role)
        if inst is None:
            findings.add("cells", f"spare_island{number}_{role} missing", number)
        elif inst.getMaster().getName() != master:
            findings.add("cells", f"{inst.getName()} is {inst.getMaster().getName()}, not {master}", number)
        else:
            usable[role] = inst
            if not inst.isPlaced():
                findings.add("cells", f"{inst.getName()} is not placed", number)
    for role, inst in sorted(cells.items()):
        if role not in ROLES:
            findings.add("cells", f"{inst.getName()} ({inst.getMaster().getName()}) is no island role", number)
    return usable


def check_ties(block, number, usable, used, findings):
    expected = {"lo": set(), "hi": set()}
    taken = {usable[role].getName() for role in used if role in usable}
    for role, (output, level) in TIES.items():
        if role in usable:
            expected[level].add(f"{usable[role].getName()}/{output}")
    for role in LOGIC:
        if role in usable and role not in used:
            expected["lo"] |= {pin_name(pin) for pin in usable[role].getITerms() if pin.isInputSignal()}
    for role in FLOPS:
        if role in usable and role not in used:
            expected["lo"].add(f"{usable[role].getName()}/D")
        if role in usable:
            expected["hi"].add(f"{usable[role].getName()}/RESET_B")

    for level in ("lo", "hi"):
        name = f"spare_island{number}_{level}"
        net = block.findNet(name)
        if net is None:
            findings.add("ties", f"no net {name}", number)
            continue
        present = {pin_name(pin) for pin in net.getITerms()
                   if pin.getInst().getName() not in taken or pin.getMTerm().getName() == "RESET_B"}
        for pin in sorted(expected[level] - present):
            inst_name, terminal = pin.rsplit("/", 1)
            actual = block.findInst(inst_name).findITerm(terminal)
            findings.add("ties", f"{pin} is on {net_name(actual)}, not {name}", number)
        for pin in sorted(present - expected[level]):
            findings.add("ties", f"{name} also reaches {pin}", number)
        for port in net.getBTerms():
            findings.add("ties", f"{name} also reaches port {port.getName()}", number)


def open_output(pin):
    net = pin.getNet()
    if net is None:
        return True
    return not net.getBTerms() and [pin_name(other) for other in net.getITerms()] == [pin_name(pin)]


def check_outputs(number, usable, used, findings):
    pins = [pin for role in LOGIC if role in usable and role not in used
            for pin in usable[role].getITerms() if pin.isOutputSignal()]
    pins += [usable[role].findITerm("Q_N") for role in FLOPS if role in usable and role not in used]
    for pin in pins:
        if not open_output(pin):
            net = pin.getNet()
            loads = [pin_name(other) for other in net.getITerms() if pin_name(other) != pin_name(pin)]
            loads += [f"port {port.getName()}" for port in net.getBTerms()]
            findings.add("outputs", f"{pin_name(pin)} is not open, net {net.getName()} reaches "
                         f"{', '.join(loads[:3])}" + (f" and {len(loads) - 3} more" if len(loads) > 3 else ""),
                         number)


def tie_net(net):
    if net.getName().startswith("spare_island") and net.getName().endswith(("_lo", "_hi")):
        return True
    source = driver(net)
    return isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName() in TIE_MASTERS


def check_flops(number, clock, usable, used, enables, findings):
    # A used flop keeps its clock, scan enable and scan data.
    for role in FLOPS:
        if role not in usable:
            continue
        inst = usable[role]
        name = inst.getName()

        # clock
        net = inst.findITerm("CLK").getNet()
        if net is None:
            findings.add("flops", f"{name}/CLK is unconnected", number)
        elif tie_net(net):
            findings.add("flops", f"{name}/CLK is on tie net {net.getName()}", number)
        else:
            path, port, stop = clock_path(net)
            if port is None:
                findings.add("flops", f"{name}/CLK net {net.getName()} does not trace to a clock port: {stop}",
                             number)
            elif clock != port and clock not in path:
                findings.add("flops", f"{name}/CLK is clocked from {port}, not {clock}", number)

        # scan enable
        net = inst.findITerm("SCE").getNet()
        if net is None:
            findings.add("flops", f"{name}/SCE is unconnected", number)
        elif tie_net(net) or not on_enable_tree(net, enables):
            findings.add("flops", f"{name}/SCE is on {net.getName()}, which is not on the scan enable tree",
                         number)

        # scan data
        net = inst.findITerm("SCD").getNet()
        if net is None:
            findings.add("flops", f"{name}/SCD is unconnected", number)
        elif driver(net) is None:
            findings.add("flops", f"{name}/SCD is on {net.getName()}, which has no driver", number)
        elif tie_net(net):
            findings.add("flops", f"{name}/SCD is on tie net {net.getName()}", number)


def check_used(number, usable, used, findings):
    """Inputs of the listed spares, and a line on each for the report."""
    lines = []
    for role in sorted(used):
        if role not in usable:
            continue
        inst = usable[role]
        inputs = []
        for pin in inst.getITerms():
            if not pin.isInputSignal():
                continue
            net = pin.getNet()
            inputs.append(f"{pin.getMTerm().getName()} {net_name(pin)}")
            # A used flop's reset stays tied high, and the tie check judges it.
            if role in FLOPS and pin.getMTerm().getName() == "RESET_B":
                continue
            if net is None:
                findings.add("used", f"{pin_name(pin)} is unconnected", number)
            elif tie_net(net):
                findings.add("used", f"{pin_name(pin)} is still on tie net {net.getName()}", number)
            elif net.getSigType() in ("POWER", "GROUND"):
                findings.add("used", f"{pin_name(pin)} is on supply net {net.getName()}", number)
            elif driver(net) is None:
                findings.add("used", f"{pin_name(pin)} is on {net.getName()}, which has no driver", number)
        loads = 0
        for pin in inst.getITerms():
            if pin.isOutputSignal() and pin.getNet() is not None:
                loads += len(pin.getNet().getITerms()) - 1 + len(pin.getNet().getBTerms())
        lines.append(f"{inst.getName()} ({inst.getMaster().getName()}): {', '.join(inputs)}; "
                     f"{loads} load{'' if loads == 1 else 's'}")
    return lines


def check_supplies(number, cells, findings):
    for role, inst in cells.items():
        if role not in ROLES:
            continue
        for pin in inst.getITerms():
            kind = pin.getMTerm().getSigType()
            supply = {"POWER": "VDD", "GROUND": "VSS"}.get(kind)
            if supply is not None and net_name(pin) != supply:
                findings.add("supplies", f"{pin_name(pin)} ({kind.lower()}) is on {net_name(pin)}, not {supply}",
                             number)


def check_dont_touch(number, usable, findings):
    for role, inst in usable.items():
        wanted = role not in FLOPS
        if inst.isDoNotTouch() != wanted:
            findings.add("dont_touch", f"{inst.getName()} is {'not ' if wanted else ''}dont_touch", number)


def check_grouping(number, row, usable, dbu, findings):
    """The island centre, or None when no cell of the island is placed."""
    places = {inst.getName(): centre(inst, dbu) for inst in usable.values() if inst.isPlaced()}
    if not places:
        return None
    middle = (sum(x for x, _ in places.values()) / len(places), sum(y for _, y in places.values()) / len(places))
    for name, place in sorted(places.items()):
        spread = math.dist(place, middle)
        if spread > ISLAND_SPREAD:
            findings.add("grouping", f"{name} is {spread:.2f} um from its island centre, over {ISLAND_SPREAD:g} um",
                         number)
    offset = math.dist(middle, (row["x"], row["y"]))
    if offset > PLAN_OFFSET:
        findings.add("plan offset", f"island {number} centre ({middle[0]:.2f}, {middle[1]:.2f}) um is "
                     f"{offset:.2f} um from its plan ({row['x']:.2f}, {row['y']:.2f}), over {PLAN_OFFSET:g} um",
                     number)
    return middle


# =============================================================================
# Distance rule
# =============================================================================
def check_distance(block, centres, limit, findings):
    """The worst distance from a flop or clock gate to its nearest island."""
    dbu = block.getDbUnitsPerMicron()
    worst = None
    count = 0
    far = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not (master.isSequential() or master.getName() in CLOCK_GATES):
            continue
        count += 1
        if not inst.isPlaced():
            findings.add("distance", f"{inst.getName()} is not placed")
            continue
        if not centres:
            continue
        place = centre(inst, dbu)
        distance, island = min((math.dist(place, middle), number) for number, middle in centres.items())
        entry = (distance, inst.getName(), master.getName(), island)
        if worst is None or entry > worst:
            worst = entry
        if distance > limit:
            far.append(entry)
    if count == 0:
        findings.add("distance", "no flop or clock gate found, so the distance rule cannot be judged")
    elif not centres:
        findings.add("distance", "no island is placed, so the distance rule cannot be judged")
    for distance, name, master, island in sorted(far, reverse=True):
        findings.add("distance", f"{name} ({master}) is {distance:.2f} um from the nearest island ({island}), "
                     f"over {limit:g} um")
    return worst, count


# =============================================================================
# Report
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", help="spare cells connected as logic, one a line")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE,
                        help="largest distance in um from a flop or clock gate to an island")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    def finish(status):
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        sys.exit(status)

    plan, problem = read_plan(args.plan)
    if plan is None:
        say(f"check_spares: FAIL plan ({problem})")
        finish(1)
    names = []
    if args.used:
        names, problem = read_used(args.used)
        if names is None:
            say(f"check_spares: FAIL used ({problem})")
            finish(1)
    block, problem = read_block(args.odb)
    if block is None:
        say(f"check_spares: FAIL database ({problem})")
        finish(1)
    dbu = block.getDbUnitsPerMicron()
    findings = Findings()

    # islands against the plan
    islands = collect(block, findings)
    planned = {row["island"] for row in plan}
    if len(islands) != len(plan):
        findings.add("count", f"{len(islands)} islands in the layout, {len(plan)} in the plan")
    for number in sorted(set(islands) - planned):
        cells = len(islands[number])
        findings.add("count", f"island {number} ({cells} cell{'s' if cells > 1 else ''}) is not in the plan")
    for number in sorted(planned - set(islands)):
        findings.add("count", f"island {number} of the plan has no cells", number)

    used = resolve_used(names, islands, findings)
    spares = {inst.getName() for cells in islands.values() for inst in cells.values()}
    enables = enable_nets(block, spares)
    centres, table, taken = {}, [], []
    for row in plan:
        number = row["island"]
        cells = islands.get(number, {})
        if not cells:
            table.append((row, None, 0))
            continue
        usable = check_cells(number, cells, findings)
        check_ties(block, number, usable, used[number], findings)
        check_outputs(number, usable, used[number], findings)
        check_flops(number, row["clock"], usable, used[number], enables, findings)
        taken += check_used(number, usable, used[number], findings)
        check_supplies(number, cells, findings)
        check_dont_touch(number, usable, findings)
        middle = check_grouping(number, row, usable, dbu, findings)
        if middle is not None:
            centres[number] = middle
        table.append((row, middle, len(cells)))
    worst, count = check_distance(block, centres, args.max_distance, findings)

    say(f"check_spares: {block.getName()}, {len(plan)} islands planned in {args.plan}")
    width = max(len("region"), *(len(row["region"]) for row in plan))
    say(f"{'island':>6}  {'region':<{width}} {'centre x':>9} {'centre y':>9} {'offset':>7} {'cells':>5}  result")
    for row, middle, cells in table:
        number = row["island"]
        failed = findings.items(number)
        result = "FAIL " + ", ".join(failed) if failed else "PASS"
        if middle is None:
            where = f"{'-':>9} {'-':>9} {'-':>7}"
        else:
            offset = math.dist(middle, (row["x"], row["y"]))
            where = f"{middle[0]:9.2f} {middle[1]:9.2f} {offset:7.2f}"
        say(f"{number:>6}  {row['region']:<{width}} {where} {cells:>5}  {result}")
    if args.used:
        say(f"check_spares: {len(taken)} used spare{'' if len(taken) == 1 else 's'} listed in {args.used}")
        for line in taken:
            say(f"  used {line}")
    if worst is not None:
        distance, name, master, island = worst
        say(f"check_spares: worst distance {distance:.2f} um, {name} ({master}) to island {island}, "
            f"limit {args.max_distance:g} um")

    listed = defaultdict(int)
    for item, message, _ in findings.entries:
        listed[item] += 1
        if listed[item] <= LISTED:
            say(f"FAIL {item}: {message}")
    for item, total in listed.items():
        if total > LISTED:
            say(f"FAIL {item}: {total - LISTED} more findings not listed")

    failed = findings.items(everywhere=True)
    if failed:
        total = len(findings.entries)
        say(f"check_spares: FAIL {', '.join(failed)} ({total} finding{'s' if total > 1 else ''})")
        finish(1)
    say(f"check_spares: PASS {len(plan)} islands of {len(ROLES)} cells"
        + (f", {len(taken)} used" if args.used else "")
        + f", {count} flops and clock gates within {args.max_distance:g} um of an island")
    finish(0)


if __name__ == "__main__":
    main()
