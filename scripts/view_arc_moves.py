#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_arc_moves.py: moved timing view arcs traced to their paths
# -----------------------------------------------------------------------------
"""Run from the project's root, once per level and corner, for example:

    python3 scripts/view_arc_moves.py --corner slow \\
      --old-view OLD.lib --old-odb OLD/6_final.odb --old-spef OLD/6_final.spef --old-sdc OLD.sdc \\
      --new-view NEW.lib --new-odb NEW/6_final.odb --new-spef NEW/6_final.spef --new-sdc NEW.sdc \\
      --work DIR --out DIR/arcs_slow.rst

A top's sessions also read the partition's view of the corner, given with
--old-partition and --new-partition. The exit status is 1 when an input is
missing, an arc cannot be traced, or a traced value is not the view's.
"""

import argparse
import bisect
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"

CORNER_LIBS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "typ":  ("sg13g2_stdcell_typ_1p20V_25C.lib",   "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}

# Liberty timing type: trace kind and the arc's name in the table
TIMING_TYPES = {
    "setup_rising":        ("setup",           "setup, {related} rise"),
    "setup_falling":       ("setup",           "setup, {related} fall"),
    "hold_rising":         ("hold",            "hold, {related} rise"),
    "hold_falling":        ("hold",            "hold, {related} fall"),
    "rising_edge":         ("clock_to_output", "clock to output, {related} rise"),
    "falling_edge":        ("clock_to_output", "clock to output, {related} fall"),
    "combinational":       ("combinational",   "from {related}"),
    "min_clock_tree_path": ("clock_tree",      "clock tree, earliest register"),
    "max_clock_tree_path": ("clock_tree",      "clock tree, latest register"),
}

EDGE_TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise":       "rise",
    "cell_fall":       "fall",
}

DELAY_CELL = re.compile(r"^sg13g2_dlygate")


class Failure(Exception):
    pass


# =============================================================================
# Views
# =============================================================================
def compare_views(old_view, new_view, threshold):
    """Arcs that lib_arcs_compare.py finds moved by more than the threshold."""
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "lib_arcs_compare.py"), str(old_view), str(new_view),
         "--top", "1000000"],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"lib_arcs_compare.py stopped: {(result.stderr or result.stdout).strip()}")

    header = result.stdout.splitlines()[0]
    counts = re.match(r"arcs: (\d+) before, (\d+) after, (\d+) only before, (\d+) only after", header)
    if not counts:
        raise Failure(f"lib_arcs_compare.py printed no arc counts: {header}")

    moved = []
    for line in result.stdout.splitlines()[2:]:
        match = re.match(r"\s+(?:([-+]\d+\.\d+) ps|(other tables))\s+(\S+) from (\S+) \((\S+)\)$", line)
        if not match:
            raise Failure(f"lib_arcs_compare.py line not understood: {line}")
        change, other, pin, related, kind = match.groups()
        if other or abs(float(change)) > threshold:
            moved.append({"pin": pin, "related": None if related == "None" else related, "type": kind,
                          "view_change": None if other else float(change)})
    return header, moved


def read_view(path):
    """{(pin, related, timing type): [{table: [values]}]} of a Liberty view."""
    arcs = {}
    pin = group = table = None
    depth = group_depth = 0
    with open(path) as view:
        for line in view:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*timing\s*\(", line):
                group = {"related": None, "type": None, "tables": {}}
                group_depth = depth
            elif group is not None:
                match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
                if match:
                    group["related"] = match.group(1)
                match = re.match(r"\s*timing_type\s*:\s*(\S+?)\s*;", line)
                if match:
                    group["type"] = match.group(1)
                match = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", line)
                if match:
                    table = match.group(1)
                if "values" in line and table:
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", line.split("values", 1)[1])
                    group["tables"][table] = [float(number) for number in numbers]
            depth += line.count("{") - line.count("}")
            if group is not None and depth == group_depth:
                arcs.setdefault((pin, group["related"], group["type"]), []).append(group["tables"])
                group = table = None
    if depth != 0 or not arcs:
        raise Failure(f"{path} is no Liberty view with timing arcs")
    return arcs


def view_entry(groups, edge, timing_type):
    """First table entry of an edge, the worst over the arc's groups (ns)."""
    values = []
    for tables in groups:
        for table, table_edge in EDGE_TABLES.items():
            if table_edge == edge and table in tables:
                values.append(tables[table][0])
    if not values:
        return None
    return min(values) if timing_type == "min_clock_tree_path" else max(values)


def block(text, start):
    """Text of the group whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    raise Failure("a Liberty group does not close")


class CellLibrary:
    """Delay tables of the standard cells of one corner."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", self.text):
            body = block(self.text, match.end())
            self.templates[match.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        self.tables = {}

    def table(self, cell, output, input_pin, edge):
        key = (cell, output, input_pin, edge)
        if key in self.tables:
            return self.tables[key]
        match = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', self.text)
        if not match:
            raise Failure(f"no cell {cell} in {self.path}")
        cell_text = block(self.text, match.end())
        match = re.search(rf'\bpin\s*\(\s*"?{re.escape(output)}"?\s*\)', cell_text)
        if not match:
            raise Failure(f"no pin {output} on {cell} in {self.path}")
        pin_text = block(cell_text, match.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
            timing_text = block(pin_text, timing.end())
            if not re.search(rf'related_pin\s*:\s*"{re.escape(input_pin)}"', timing_text):
                continue
            match = re.search(rf"\bcell_{edge}\s*\(\s*(\w+)\s*\)", timing_text)
            if not match:
                continue
            table_text = block(timing_text, match.end())
            axes = [[float(value) for value in
                     re.search(rf'index_{n}\s*\(\s*"([^"]+)"', table_text).group(1).split(",")] for n in (1, 2)]
            rows = [[float(value) for value in row.split(",")]
                    for row in re.findall(r'"([^"]+)"', table_text.split("values", 1)[1])]
            variables = self.templates.get(match.group(1), [])
            if variables == ["total_output_net_capacitance", "input_net_transition"]:
                axes.reverse()
                rows = [list(column) for column in zip(*rows)]
            elif variables != ["input_net_transition", "total_output_net_capacitance"]:
                raise Failure(f"the cell_{edge} table of {cell} {input_pin} to {output} has axes {variables}")
            self.tables[key] = (axes[0], axes[1], rows)
            return self.tables[key]
        raise Failure(f"no cell_{edge} table from {input_pin} to {output} of {cell} in {self.path}")

    def delay(self, cell, output, input_pin, edge, slew, load):
        """Table delay (ns) at an input slew (ns) and a load (pF), extrapolated as sta does."""
        slews, loads, rows = self.table(cell, output, input_pin, edge)

        def segment(axis, value):
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        i, x = segment(slews, slew)
        j, y = segment(loads, load)
        return ((1 - x) * (1 - y) * rows[i][j] + (1 - x) * y * rows[i][j + 1]
                + x * (1 - y) * rows[i + 1][j] + x * y * rows[i + 1][j + 1])

    def first_load(self, cell, output, input_pin, edge):
        return self.table(cell, output, input_pin, edge)[1][0]


def output_model(entry, cells):
    """The view's first entry of an output arc from its traced path (ns)."""
    points = entry["report"]["source_path"]
    if len(points) < 3 or points[-1]["instance"] or points[-2]["instance"] != points[-3]["instance"]:
        return None
    driver_output, driver_input = points[-2], points[-3]
    instance = driver_output["instance"]
    output = driver_output["pin"][len(instance) + 1:]
    input_pin = driver_input["pin"][len(instance) + 1:]
    edge = entry["edge"]
    slew = driver_input["slew"] * 1e9
    own_load = driver_output.get("capacitance", 0.0) * 1e12 - entry["port_load"]
    first_load = cells.first_load(driver_output["cell"], output, input_pin, edge)
    return (entry["value"] + cells.delay(driver_output["cell"], output, input_pin, edge, slew, first_load)
            - cells.delay(driver_output["cell"], output, input_pin, edge, slew, own_load))


# =============================================================================
# Tracing
# =============================================================================
def arc_spec(arc):
    kind = TIMING_TYPES[arc["type"]][0]
    if kind == "clock_tree":
        return f"{arc['pin']} clock_tree {arc['type'].split('_')[0]}"
    return f"{arc['pin']} {kind} {arc['related']}"


def trace(build, role, args, arc_file, work):
    """One view_arc_paths.tcl session on a build; its records by arc and edge."""
    name = f"{role}_{args.corner}"
    cell_lib, sram_corner = CORNER_LIBS[args.corner]
    libraries = [FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / cell_lib,
                 PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib" / f"{SRAM}_{sram_corner}.lib"]
    if build["partition"]:
        libraries.append(build["partition"])

    record = work / f"{name}.jsonl"
    log = work / f"{name}.log"
    record.unlink(missing_ok=True)
    environment = dict(os.environ,
                       ARC_ODB=str(build["odb"]), ARC_SPEF=str(build["spef"]), ARC_SDC=str(build["sdc"]),
                       ARC_CORNER=args.corner, ARC_LIBS=" ".join(str(library) for library in libraries),
                       ARC_WORK=str(work / f"work_{name}"), ARC_ARCS_FILE=str(arc_file), ARC_RECORD=str(record),
                       ARC_CLOCK_TREE=args.clock_tree)
    environment.pop("ARC_ARCS", None)
    with open(log, "w") as stream:
        status = subprocess.run(
            ["openroad", "-exit", "-no_init", "-threads", str(args.session_threads),
             str(ROOT / "scripts" / "view_arc_paths.tcl")],
            cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    failures = [line.strip() for line in log.read_text().splitlines() if "view_arc_paths: FAIL" in line]
    if status != 0 or failures or not record.exists():
        reason = failures[0] if failures else f"exit status {status}"
        raise Failure(f"{getattr(args, role + '_name')}: no trace ({reason}), see {log}")

    records = {}
    for line in record.read_text().splitlines():
        entry = json.loads(line)
        related = None if entry["kind"] == "clock_tree" else entry["related"]
        records[(entry["pin"], related, entry["type"], entry["edge"])] = entry
    return records, log


# =============================================================================
# Paths
# =============================================================================
def distance(first, second):
    """Manhattan distance of two path points (um)."""
    return (abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])) * 1e6


def stages(points):
    """Cell and wire stages between consecutive points of a JSON path (ps)."""
    found = []
    for index in range(1, len(points)):
        before, after = points[index - 1], points[index]
        delay = (after["arrival"] - before["arrival"]) * 1e12
        if after["instance"] and after["instance"] == before["instance"]:
            reach = distance(after, points[index + 1]) if index + 1 < len(points) else 0.0
            found.append({"kind": "cell", "instance": after["instance"], "cell": after["cell"], "delay": delay,
                          "load": after.get("capacitance", 0.0) * 1e15, "slew": after.get("slew", 0.0) * 1e12,
                          "reach": reach})
        else:
            found.append({"kind": "wire", "delay": delay})
    return found


def terms(stage_list, macros):
    """Delay cells, macro arcs, other cells and wires of a stage list (count, ps)."""
    groups = {"delay_cells": [], "macros": [], "cells": [], "wires": []}
    for stage in stage_list:
        if stage["kind"] == "wire":
            groups["wires"].append(stage)
        elif DELAY_CELL.match(stage["cell"]):
            groups["delay_cells"].append(stage)
        elif stage["cell"] in macros:
            groups["macros"].append(stage)
        else:
            groups["cells"].append(stage)
    found = {name: (len(members), sum(stage["delay"] for stage in members)) for name, members in groups.items()}
    found["largest"] = max(groups["cells"], key=lambda stage: stage["delay"], default=None)
    return found


def path_figures(entry, macros):
    """Start, end and the terms of one traced value."""
    report = entry["report"]
    kind = entry["kind"]
    figures = {"value": entry["value"] * 1000, "macro_end": False}

    if kind in ("setup", "hold"):
        figures.update(start=entry["pin"], end=entry["endpoint"])
        figures["data"] = terms(stages(report["source_path"]), macros)
        figures["macro_end"] = report["source_path"][-1]["cell"] in macros
        figures["clock"] = entry["clock"] * 1000
        clock_path = stages(report["target_clock_path"])
        figures["clock_stages"] = len([stage for stage in clock_path if stage["kind"] == "cell"])
        figures["margin"] = entry["margin"] * 1000
    elif kind == "clock_to_output":
        figures.update(start=entry["start"], end=entry["pin"])
        clock_path = report.get("source_clock_path", [])
        data_path = report["source_path"]
        if not clock_path:
            raise Failure(f"the path of {entry['pin']} from {entry['related']} has no launch clock")
        figures["clock"] = clock_path[-1]["arrival"] * 1e12
        figures["clock_stages"] = len([stage for stage in stages(clock_path) if stage["kind"] == "cell"])
        figures["register"] = (data_path[0]["arrival"] - clock_path[-1]["arrival"]) * 1e12
        figures["register_load"] = data_path[0].get("capacitance", 0.0) * 1e15
        figures["register_reach"] = distance(data_path[0], data_path[1]) if len(data_path) > 1 else 0.0
        figures["register_slew"] = data_path[0].get("slew", 0.0) * 1e12
        figures["macro_end"] = data_path[0]["cell"] in macros
        figures["data"] = terms(stages(data_path), macros)
    elif kind == "combinational":
        figures.update(start=entry["start"], end=entry["pin"])
        figures["data"] = terms(stages(report["source_path"]), macros)
    else:
        path = report["path"]
        figures.update(start=path[0]["pin"], end=entry["endpoint"])
        figures["data"] = terms(stages(path), macros)
        figures["internal"] = entry.get("internal", 0.0) * 1000
    return figures


def stage_text(stage):
    return (f"{stage['instance']} ({stage['cell']}, {stage['delay']:.0f} ps at {stage['load']:.0f} fF, "
            f"slew {stage['slew']:.0f} ps, next pin {stage['reach']:.0f} um away)")


def cause(kind, old, new, names):
    """Terms of the change, their text and the main one."""
    data_sign = {"setup": 1, "hold": -1}.get(kind, 1)
    clock_sign = {"setup": -1, "hold": 1}.get(kind, 1)
    contributions = []

    # Data or clock path stages
    place = "clock path" if kind == "clock_tree" else "data path"
    for name, label in (("delay_cells", "delay cells"), ("macros", "partition arcs"), ("cells", "buffers and gates"),
                        ("wires", "wires")):
        if name == "macros" and not (old["data"][name][0] or new["data"][name][0]):
            continue
        count_old, delay_old = old["data"][name]
        count_new, delay_new = new["data"][name]
        change = data_sign * (delay_new - delay_old)
        text = f"{label} of the {place}"
        if name != "wires":
            text += f", {count_old} to {count_new}"
        text += f" ({change:+.0f} ps"
        if name == "cells":
            build = "new" if delay_new >= delay_old else "old"
            largest = (new if build == "new" else old)["data"]["largest"]
            if largest:
                text += f"; largest stage in {names[build]}: {stage_text(largest)}"
        text += ")"
        group = f"{label} on the {place}" if kind != "clock_tree" else "clock tree to the register"
        if name == "delay_cells" and count_new != count_old:
            group = f"delay cells {'taken off' if count_new < count_old else 'put on'} the {place}"
        contributions.append((change, text, group))

    # Clock arrival at the register
    if kind in ("setup", "hold", "clock_to_output"):
        role = "capturing" if kind in ("setup", "hold") else "launching"
        change = clock_sign * (new["clock"] - old["clock"])
        contributions.append((change, f"clock at the {role} register {old['clock']:.0f} to {new['clock']:.0f} ps, "
                              f"{old['clock_stages']} to {new['clock_stages']} stages ({change:+.0f} ps)",
                              f"clock arrival at the {role} register"))
    if kind == "clock_tree":
        change = new["internal"] - old["internal"]
        contributions.append((change, f"internal latency of the macro ({change:+.0f} ps)",
                              "internal latency of the macro"))
    register = "partition" if old["macro_end"] or new["macro_end"] else "register"
    if kind in ("setup", "hold"):
        change = new["margin"] - old["margin"]
        contributions.append((change, f"{kind} time of the {register} ({change:+.0f} ps)",
                              f"{kind} time of the {register}"))
    if kind == "clock_to_output":
        change = new["register"] - old["register"]
        contributions.append((change, f"{register} clock to output at {old['register_load']:.0f} to "
                              f"{new['register_load']:.0f} fF, next pin {old['register_reach']:.0f} to "
                              f"{new['register_reach']:.0f} um away ({change:+.0f} ps)",
                              f"clock to output of the {register}"))

    total = new["value"] - old["value"]
    contributions.sort(key=lambda item: abs(item[0]), reverse=True)
    shown = [text for change, text, group in contributions
             if abs(change) >= 10 and abs(change) >= 0.05 * abs(total)][:3] or [contributions[0][1]]
    main = contributions[0][2]
    if old["end"] != new["end"] or old["start"] != new["start"]:
        shown.insert(0, "other endpoint" if old["start"] == new["start"] else "other start")
    return "; ".join(shown), main


# =============================================================================
# Table
# =============================================================================
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def pin_list(pins):
    """Pins with bus bits gathered, as smp_data[94, 110]."""
    buses = {}
    for pin in pins:
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses.setdefault(base, set())
        if bit is not None:
            buses[base].add(bit)
    return ", ".join(f"{base}[{', '.join(str(bit) for bit in sorted(bits))}]" if bits else base
                     for base, bits in buses.items())


def change_text(value):
    return "other tables" if value is None else f"{value:+.1f}"


# =============================================================================
# Main
# =============================================================================
def existing(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path.resolve()


def main():
    parser = argparse.ArgumentParser(description="Moved timing view arcs traced to their paths.")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_LIBS))
    for build in ("old", "new"):
        parser.add_argument(f"--{build}-view", required=True)
        parser.add_argument(f"--{build}-odb", required=True)
        parser.add_argument(f"--{build}-spef", required=True)
        parser.add_argument(f"--{build}-sdc", required=True)
        parser.add_argument(f"--{build}-partition", help="the partition's view of the corner, for a top")
    parser.add_argument("--old-name", default="old build")
    parser.add_argument("--new-name", default="new build")
    parser.add_argument("--clock-tree", choices=("flops", "model"), default="model",
                        help="clock tree arcs as write_timing_model writes them, or as the partition's views measure "
                             "the flops")
    parser.add_argument("--threshold", type=float, default=50.0, help="ps")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps between traced value and view")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    args.session_threads = max(1, args.threads // 2)

    try:
        # Inputs
        builds = {}
        for name in ("old", "new"):
            builds[name] = {key: existing(getattr(args, f"{name}_{key}")) for key in ("view", "odb", "spef", "sdc")}
            partition = getattr(args, f"{name}_partition")
            builds[name]["partition"] = existing(partition) if partition else None
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Moved arcs
        header, moved = compare_views(builds["old"]["view"], builds["new"]["view"], args.threshold)
        print(f"view_arc_moves: {header}")
        print(f"view_arc_moves: {len(moved)} arcs moved by more than {args.threshold:g} ps "
              f"at the {args.corner} corner")
        unknown = sorted({arc["type"] for arc in moved} - set(TIMING_TYPES))
        if unknown:
            raise Failure(f"no trace for timing type {', '.join(unknown)}")
        counts = [int(count) for count in re.findall(r"\d+", header)]
        one_view = ""
        if counts[2] or counts[3]:
            one_view = (f" {counts[2]} arcs of the old view and {counts[3]} of the new are in one view only "
                        f"and are not traced.")
        if not moved:
            text = (f"No arc moved by more than {args.threshold:g} ps at the {args.corner} corner "
                    f"({header}).{one_view}\n")
            if args.out:
                Path(args.out).write_text(text)
            print(text)
            return 0
        arc_file = work / f"arcs_{args.corner}.txt"
        arc_file.write_text("".join(f"{spec}\n" for spec in dict.fromkeys(arc_spec(arc) for arc in moved)))

        # Traces of both builds
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {name: pool.submit(trace, builds[name], name, args, arc_file, work) for name in ("old", "new")}
            traced = {name: future.result() for name, future in futures.items()}
        views = {name: read_view(builds[name]["view"]) for name in ("old", "new")}
        cells = CellLibrary(FLOW_HOME / "platforms" / "ihp-sg13g2" / "lib" / CORNER_LIBS[args.corner][0])
        macros = set()
        for name in ("old", "new"):
            if builds[name]["partition"]:
                macros |= set(re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', builds[name]["partition"].read_text()))

        # One row per arc
        rows = []
        groups = {}
        disagreements = []
        details = []
        largest_offset = 0.0
        names = {"old": args.old_name, "new": args.new_name}
        for arc in sorted(moved, key=lambda arc: -abs(arc["view_change"] or 1e9)):
            key = (arc["pin"], arc["related"], arc["type"])
            kind = TIMING_TYPES[arc["type"]][0]
            name = TIMING_TYPES[arc["type"]][1].format(related=arc["related"])

            # Edge whose first view entry moved most
            edges = []
            for edge in ("rise", "fall"):
                old_value = view_entry(views["old"].get(key, []), edge, arc["type"])
                new_value = view_entry(views["new"].get(key, []), edge, arc["type"])
                if old_value is not None and new_value is not None:
                    edges.append((abs(new_value - old_value), edge, old_value, new_value))
            if not edges:
                raise Failure(f"{arc['pin']} {name} has no first table entry in both views")
            _, edge, old_view, new_view = max(edges)

            entries = {}
            for build in ("old", "new"):
                entry = traced[build][0].get(key + (edge,))
                if entry is None:
                    raise Failure(f"{names[build]}: the trace has no {edge} value of {arc['pin']} {name}")
                entries[build] = entry
            old, new = (path_figures(entries[build], macros) for build in ("old", "new"))

            # Traced values against the view
            values = {"old": old["value"], "new": new["value"]}
            if kind in ("clock_to_output", "combinational"):
                for build in ("old", "new"):
                    model = output_model(entries[build], cells)
                    values[build] = None if model is None else model * 1000
            traced_change = None
            if None in values.values():
                disagreements.append(f"{arc['pin']} {name} ({edge}): the port's driver is not on the traced path")
            else:
                traced_change = values["new"] - values["old"]
                offsets = [abs(values["old"] - old_view * 1000), abs(values["new"] - new_view * 1000)]
                largest_offset = max([largest_offset] + offsets)
                if max(offsets) > args.tolerance:
                    disagreements.append(f"{arc['pin']} {name} ({edge}): traced {values['old']:.2f} and "
                                         f"{values['new']:.2f} ps, view {old_view * 1000:.2f} and "
                                         f"{new_view * 1000:.2f} ps")

            text, main = cause(kind, old, new, names)
            rows.append([arc["pin"], name, change_text(arc["view_change"]), change_text(traced_change), edge,
                         f"{old['start']} to {old['end']}", f"{new['start']} to {new['end']}", text])
            details.append({"pin": arc["pin"], "arc": name, "type": arc["type"], "related": arc["related"],
                            "view_change": arc["view_change"], "traced_change": traced_change, "edge": edge,
                            "main": main, "cause": text, "old": old, "new": new})
            groups.setdefault(main, []).append((arc, new["value"] - old["value"] if traced_change is None
                                               else traced_change))

        # Summary by the main term
        summary = []
        for main, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            changes = [change for _, change in members]
            summary.append([main, len(members), f"{min(changes):+.0f} to {max(changes):+.0f}",
                            pin_list(dict.fromkeys(arc["pin"] for arc, _ in members))])
        text = "\n\n".join([
            f"{len(moved)} arcs moved by more than {args.threshold:g} ps at the {args.corner} corner "
            f"({header}).{one_view}",
            rst_table(["Main term", "Arcs", "Traced (ps)", "Pins"], summary),
            rst_table(["Pin", "Arc", "View (ps)", "Traced (ps)", "Edge", f"Path, {args.old_name}",
                       f"Path, {args.new_name}", "Cause"], rows)]) + "\n"
        (work / f"arcs_{args.corner}.json").write_text(json.dumps(details, indent=1) + "\n")
        if args.out:
            Path(args.out).write_text(text)
        print(text)

        print(f"view_arc_moves: logs {traced['old'][1]} and {traced['new'][1]}")
        if disagreements:
            for line in disagreements:
                print(f"view_arc_moves: traced value not the view's: {line}")
            raise Failure(f"{len(disagreements)} arcs traced to other values than the views' "
                          f"(tolerance {args.tolerance:g} ps)")
    except Failure as failure:
        print(f"view_arc_moves: FAIL {failure}")
        return 1
    print(f"view_arc_moves: {len(rows)} arcs traced in both builds, each value within {largest_offset:.3f} ps "
          f"of the view's first table entry")
    return 0


if __name__ == "__main__":
    sys.exit(main())
