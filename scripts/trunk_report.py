#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trunk_report.py: clock trunk of the block top against its targets
# -----------------------------------------------------------------------------
"""Measures the clock trunk of the block top and judges it at the slow corner.

Run it from the project's root as `python3 scripts/trunk_report.py`, with
--odb for a database other than the one after the clock tree and --spef for
the extracted parasitics of a routed database. Without --spef the wires are
placement estimates. Each corner is measured by openroad in a session of its
own, and the first corner given is judged. The exit status is 1 when a
target is missed and 2 when the report can't be made.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PARTITION = "gadwall_channel"
RESULTS = Path("build/gadwall/results/ihp-sg13g2/gadwall/base")
PARTITION_RESULTS = Path("build/gadwall_channel/results/ihp-sg13g2/gadwall_channel/base")

CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
}

# Targets of the Gadwall-PDD specification, section 8, in ns.
LIMITS = {
    "gate_min": 1.5,            # clk_smp at a regional gate clock pin, least
    "gate_max": 2.0,            # and most
    "gate_spread": 0.2,         # the five gates within
    "branch_max": 0.86,         # gate clock pin to partition clock port
    "port_spread": 0.1,         # the four partition ports within
    "smp_insertion": 5.1,       # clk_smp at any flop or SRAM clock pin, late
    "partition_skew": 0.6,      # clk_smp inside one partition
    "block_skew": 0.8,          # clk_smp across the block, clk_cfg sinks included
    "mem_insertion": 2.7,       # clk_mem at any flop or SRAM clock pin, late
    "mem_skew": 0.6,            # clk_mem across its flops
    "mem_clusters": 0.3,        # clk_mem west and east clusters within
}
LATE_DERATE = 1.05

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);')
SLEW_REPORT_LIMIT = 20


class ReportError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================
def liberty_files(corner, views):
    cell, suffix = CORNERS[corner]
    files = [PLATFORM / "lib" / f"{cell}.lib",
             PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{SRAM}_{suffix}.lib",
             views / f"{PARTITION}_{corner}.lib"]
    for path in files:
        if not path.is_file():
            raise ReportError(f"no Liberty file {path}")
    return files


def internal_latency(corner, views):
    """Partition latency from its view's clock tree path arcs, and its basis."""
    text = (views / f"{PARTITION}_{corner}.lib").read_text()
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"{kind}_clock_tree_path;.*?values\(\"([0-9.]+)", text, re.S)
        if match:
            found[kind] = float(match.group(1))
    record = views / f"{PARTITION}_{corner}_clock.json"
    basis = "clock tree path arcs of the partition's view"
    estimate = False
    if record.is_file():
        note = json.loads(record.read_text())
        if not note.get("clock_tree"):
            basis = "planned, the partition's database has no clock tree yet"
            estimate = True
    if len(found) != 2:
        raise ReportError(f"the {corner} view of the partition has no clock tree path arcs")
    return found["min"], found["max"], basis, estimate


def default_views():
    if (PARTITION_RESULTS / f"{PARTITION}.lef").is_file():
        return PARTITION_RESULTS
    return Path("build/gadwall/partition_views")


def measure(args, corner, views, scratch):
    out = Path(scratch) / f"{corner}.json"
    env = dict(os.environ,
               TRUNK_CORNER=corner,
               TRUNK_LIBS=" ".join(str(path) for path in liberty_files(corner, views)),
               TRUNK_ODB=str(args.odb), TRUNK_SDC=str(args.sdc), TRUNK_RC=str(args.rc),
               TRUNK_PARASITICS=str(args.spef or ""),
               TRUNK_PARTITION=PARTITION, TRUNK_OUT=str(out),
               TRUNK_SPEF=str(Path(scratch) / f"{corner}_estimate.spef"), PLATFORM_DIR=str(PLATFORM))
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads),
               str(Path(__file__).with_name("trunk_measure.tcl"))]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReportError(f"openroad did not finish the {corner} corner: {error}")
    log = Path(scratch) / f"{corner}.log"
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not out.is_file():
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-5:])
        raise ReportError(f"openroad failed on the {corner} corner:\n{tail}")
    try:
        data = json.loads(out.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"unreadable measurement of the {corner} corner: {error}")
    data["sdc_limits"] = sdc_slew_limits(Path(f"{out}.sdc"))
    return data


# =============================================================================
# Slew limits
# =============================================================================
def liberty_limits(path):
    """Cells of a library, each with the max_transition of its pins and buses,
    and the library's default_max_transition (None where it sets none)."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    default = None
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[1][1]] = {}
        elif attribute is None:
            if stack:
                stack.pop()
        elif attribute == "default_max_transition" and len(stack) == 1:
            default = float(value.strip().strip('"'))
        elif (attribute == "max_transition" and len(stack) >= 3 and stack[1][0] == "cell"
              and stack[-1][0] in ("pin", "bus")):
            cells[stack[1][1]][stack[-1][1]] = float(value.strip().strip('"'))
    if not cells:
        raise ReportError(f"no cell found in the Liberty file {path}")
    return {cell: (pins, default) for cell, pins in cells.items()}


def sdc_slew_limits(path):
    """Clock-path slew limits of each clock and the design's own limit, as
    the tool writes the SDC back."""
    if not path.is_file():
        raise ReportError(f"openroad wrote no SDC to {path}")
    clocks = {}
    design = None
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_max_transition":
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
        if not values:
            raise ReportError(f"no value in the SDC line: {line}")
        value = float(values[0])
        if "-data_path" in words:
            continue
        if "-clock_path" in words:
            names = re.findall(r"get_clocks\s+\{?([^}\]]*)", line)
            if not names:
                raise ReportError(f"no clock in the SDC line: {line}")
            for name in names[0].split():
                clocks[name] = min(value, clocks.get(name, value))
        elif "[current_design]" in line:
            design = value if design is None else min(design, value)
        else:
            raise ReportError(f"a slew limit on objects the report does not judge: {line}")
    return {"clocks": clocks, "design": design}


def slew_rows(data, corner, views):
    """Rows of the clock-network slews, the pins over their limit, and the
    statement of where the limits come from."""
    libraries = {}
    for path in liberty_files(corner, views):
        libraries.update(liberty_limits(path))
    sdc = data["sdc_limits"]
    checked = {"trunk": [], "tree": []}
    unlimited = []
    for entry in data["slews"]:
        if entry["master"] not in libraries:
            raise ReportError(f"no Liberty cell {entry['master']} for {entry['pin']}")
        pins, default = libraries[entry["master"]]
        bus = entry["mterm"].split("[")[0]
        limits = [(value, basis) for value, basis in
                  ((sdc["clocks"].get(entry["clock"]), "SDC clock-path limit"),
                   (sdc["design"], "SDC design limit"),
                   (pins.get(entry["mterm"], pins.get(bus, default)), "Liberty max_transition"))
                  if value is not None]
        if not limits:
            unlimited.append(entry)
            continue
        limit, basis = min(limits)
        checked[entry["kind"]].append(dict(entry, limit=limit, basis=basis))
    if not checked["trunk"] or not checked["tree"]:
        raise ReportError("no slew found on the clock trunk or the clock tree")

    rows = []
    over = []
    for kind, entries in checked.items():
        tightest = min(entries, key=lambda entry: entry["limit"] - entry["slew"])
        slowest = max(entries, key=lambda entry: entry["slew"])
        failing = [entry for entry in entries if entry["slew"] > entry["limit"]]
        over += failing
        rows.append((f"slew on the clock {kind}", f"{tightest['limit']:.3f}", tightest["slew"], not failing,
                     f"{len(entries)} pins, {len(failing)} over their limit, least margin at "
                     f"{tightest['pin']} ({tightest['basis']}), worst slew {slowest['slew']:.3f} "
                     f"at {slowest['pin']}"))
    if unlimited:
        worst = max(unlimited, key=lambda entry: entry["slew"])
        rows.append(("clock pins without a slew limit", "none", worst["slew"], None,
                     f"{len(unlimited)} pins, worst at {worst['pin']}, neither the SDC nor the Liberty sets one"))
    if sdc["clocks"] or sdc["design"] is not None:
        parts = [f"{name} {value:.3f} ns" for name, value in sorted(sdc["clocks"].items())]
        if sdc["design"] is not None:
            parts.append(f"the whole design {sdc['design']:.3f} ns")
        statement = ("slew limits set in the SDC: " + ", ".join(parts)
                     + ", each pin held to the lower of these and its Liberty max_transition")
    else:
        statement = ("no clock-path slew limit is set in the SDC, so every clock pin is judged "
                     "against its Liberty max_transition")
    return rows, over, statement


# =============================================================================
# Figures
# =============================================================================
def nominal(entry):
    return (entry["early"] + entry["late"]) / 2


def short(pin):
    return pin.rsplit("/", 1)[0]


def figures(data, corner, views):
    """Rows of (target, limit text, figure, passed, note) for one corner."""
    rows = []
    low, high, basis, estimate = internal_latency(corner, views)
    gates = data["gates"]
    branches = [gate for gate in gates if "port" in gate]
    if len(gates) != 5 or len(branches) != 4:
        raise ReportError(f"found {len(gates)} regional gates, {len(branches)} with a partition branch")

    # regional gates
    latencies = [nominal(gate["gate"]) for gate in gates]
    for gate, value in zip(gates, latencies):
        rows.append((f"clk_smp at {short(gate['gate']['pin'])}",
                     f"{LIMITS['gate_min']:.2f} to {LIMITS['gate_max']:.2f}", value,
                     LIMITS["gate_min"] <= value <= LIMITS["gate_max"], ""))
    spread = max(latencies) - min(latencies)
    rows.append(("regional gates within", f"{LIMITS['gate_spread']:.2f}", spread,
                 spread <= LIMITS["gate_spread"], ""))

    # partition branches and ports
    ports = []
    for gate in sorted(branches, key=lambda gate: gate["partition"]):
        branch = nominal(gate["port"]) - nominal(gate["gate"])
        ports.append(nominal(gate["port"]))
        rows.append((f"gate to {gate['partition']} clock port", f"{LIMITS['branch_max']:.2f}", branch,
                     branch <= LIMITS["branch_max"], f"port at {nominal(gate['port']):.3f}"))
    spread = max(ports) - min(ports)
    rows.append(("partition clock ports within", f"{LIMITS['port_spread']:.2f}", spread,
                 spread <= LIMITS["port_spread"], ""))

    # clk_smp insertion
    smp = data["clk_smp"]
    if not smp["flops"]:
        raise ReportError("clk_smp reaches no flop of the top")
    top = smp["flops"] + smp["macros"]
    worst = max(top, key=lambda entry: entry["late"])
    rows.append(("clk_smp insertion, top flops and SRAMs", f"{LIMITS['smp_insertion']:.2f}", worst["late"],
                 worst["late"] <= LIMITS["smp_insertion"], f"late, at {short(worst['pin'])}"))
    inside = max(gate["port"]["late"] for gate in branches) + high * LATE_DERATE
    rows.append(("clk_smp insertion, partition flops", f"{LIMITS['smp_insertion']:.2f}", inside,
                 inside <= LIMITS["smp_insertion"],
                 f"estimate: latest port plus {high:.3f} internal, derated, {basis}" if estimate else
                 f"latest port plus {high:.3f} internal, derated"))

    # skews
    rows.append(("clk_smp skew inside a partition", f"{LIMITS['partition_skew']:.2f}", high - low,
                 high - low <= LIMITS["partition_skew"],
                 f"estimate: {basis}" if estimate else "from the view's clock tree path arcs"))
    cfg = data["clk_cfg"]["flops"]
    values = [nominal(entry) for entry in smp["flops"] + cfg]
    values += [port + low for port in ports] + [port + high for port in ports]
    skew = max(values) - min(values)
    rows.append(("clk_smp skew across the block, clk_cfg included", f"{LIMITS['block_skew']:.2f}", skew,
                 skew <= LIMITS["block_skew"],
                 f"{len(smp['flops'])} + {len(cfg)} top flops and the partitions' flops"
                 + (" (estimate)" if estimate else "")))
    flop_mean = sum(nominal(entry) for entry in smp["flops"]) / len(smp["flops"])
    for entry in smp["macros"]:
        rows.append((f"clk_smp at SRAM {short(entry['pin'])}", "info", nominal(entry) - flop_mean, None,
                     "offset from the mean of the top's clk_smp flops"))

    # clk_mem
    mem = data["clk_mem"]
    middle = max(entry["x"] for entry in mem["flops"] + mem["macros"]) / 2
    worst = max(mem["flops"] + mem["macros"], key=lambda entry: entry["late"])
    rows.append(("clk_mem insertion", f"{LIMITS['mem_insertion']:.2f}", worst["late"],
                 worst["late"] <= LIMITS["mem_insertion"], f"late, at {short(worst['pin'])}"))
    values = [nominal(entry) for entry in mem["flops"]]
    skew = max(values) - min(values)
    rows.append(("clk_mem skew", f"{LIMITS['mem_skew']:.2f}", skew, skew <= LIMITS["mem_skew"],
                 f"{len(values)} flops"))
    west = [nominal(entry) for entry in mem["flops"] if entry["x"] < middle]
    east = [nominal(entry) for entry in mem["flops"] if entry["x"] >= middle]
    if not west or not east:
        raise ReportError("clk_mem has no west or no east cluster")
    apart = abs(sum(west) / len(west) - sum(east) / len(east))
    rows.append(("clk_mem west and east clusters within", f"{LIMITS['mem_clusters']:.2f}", apart,
                 apart <= LIMITS["mem_clusters"],
                 f"means {sum(west) / len(west):.3f} ({len(west)}) and {sum(east) / len(east):.3f} ({len(east)})"))

    return rows


# =============================================================================
# Report
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", type=Path, default=RESULTS / "4_cts.odb")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/gadwall.sdc"))
    parser.add_argument("--rc", type=Path, default=Path("flow/gadwall/set_rc.tcl"))
    parser.add_argument("--views", type=Path, default=None)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--corners", "--corner", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for item in args.limit:
            name, _, value = item.partition("=")
            if name not in LIMITS:
                raise ReportError(f"no limit named {name}; limits are {', '.join(LIMITS)}")
            LIMITS[name] = float(value)
        views = args.views or default_views()
        for path in (args.odb, args.sdc, args.rc) + ((args.spef,) if args.spef else ()):
            if not path.is_file():
                raise ReportError(f"no file {path}")
        results = {}
        with tempfile.TemporaryDirectory() as scratch:
            for corner in args.corners:
                if corner not in CORNERS:
                    raise ReportError(f"no corner {corner}")
                data = measure(args, corner, views, scratch)
                rows, over, statement = slew_rows(data, corner, views)
                results[corner] = (data, figures(data, corner, views) + rows, over, statement)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"trunk_report: ERROR {error}")
        return 2

    # The one extraction serves every corner, at each corner's capacitance.
    if args.spef:
        print(f"trunk_report: parasitics read from {args.spef} at each corner's capacitance")
    else:
        routed = any(data["routed"] for data, *_ in results.values())
        print("trunk_report: no SPEF given (--spef), so the wires are placement estimates"
              + (", although the database is routed" if routed else ""))

    failed = 0
    judged = args.corners[0]
    for corner, (data, rows, over, statement) in results.items():
        role = "judged" if corner == judged else "for reference"
        print(f"trunk_report: {args.odb}, {corner} corner ({role}), {data['parasitics']}")
        print(f"  {statement}")
        print(f"  {'target':<50} {'limit':>12} {'figure':>8}  result  note")
        for target, limit, value, passed, note in rows:
            if passed is None:
                result = "info"
            elif corner != judged:
                result = "ref"
            else:
                result = "PASS" if passed else "FAIL"
                failed += not passed
            print(f"  {target:<50} {limit:>12} {value:8.3f}  {result:<6}  {note}")
        for entry in sorted(over, key=lambda entry: entry["limit"] - entry["slew"])[:SLEW_REPORT_LIMIT]:
            print(f"  over its slew limit: {entry['pin']} {entry['slew']:.3f} ns against "
                  f"{entry['limit']:.3f} ns ({entry['basis']})")
        if len(over) > SLEW_REPORT_LIMIT:
            print(f"  and {len(over) - SLEW_REPORT_LIMIT} more pins over their slew limit")
    print("  Latencies are midway between early and late, insertion is the late arrival,")
    print("  and the partitions' flops follow their clock ports by the internal latency of the view.")
    if args.json:
        args.json.write_text(json.dumps({corner: {"parasitics": data["parasitics"],
                                                  "slew_limits": statement,
                                                  "rows": [list(row) for row in rows],
                                                  "slew_over": over}
                                         for corner, (data, rows, over, statement) in results.items()},
                                        indent=2) + "\n")
    print(f"trunk_report: {'FAIL' if failed else 'PASS'} ({failed} targets missed at the {judged} corner)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
