#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trunk_report.py: clock trunk of the block top against its targets
# -----------------------------------------------------------------------------
"""Measures the clock trunk of the block top and judges it at the slow corner.

Run it from the project's root as `python3 scripts/trunk_report.py`, with
--odb for a database other than the one after the clock tree and --spef for
the extracted parasitics of a routed database. Without --spef the wires are
placement estimates. The partition's flops and banks are measured on its
final layout with its own extraction (--partition-odb, by default the
partition's 6_final.odb where it exists), and --partition-only reports that
level alone. Each corner of each level is measured by openroad in a session
of its own, and the first corner given is judged. The exit status is 1 when
a target is missed and 2 when the report can't be made.
"""

import argparse
import contextlib
import json
import os
import re
import statistics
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

# Memories of the Gadwall-PDD specification, section 6
BANKS = 4                       # envelope banks in each partition, 16 in the block
FIFO_SRAMS = 4                  # stream FIFO, port A on clk_mem, port B on clk_smp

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
def cell_libraries(corner):
    cell, suffix = CORNERS[corner]
    files = [PLATFORM / "lib" / f"{cell}.lib",
             PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{SRAM}_{suffix}.lib"]
    for path in files:
        if not path.is_file():
            raise ReportError(f"no Liberty file {path}")
    return files


def liberty_files(corner, views):
    view = views / f"{PARTITION}_{corner}.lib"
    if not view.is_file():
        raise ReportError(f"no Liberty file {view}")
    return cell_libraries(corner) + [view]


def partition_layout(args):
    """The partition's final database, SDC and SPEF, or None where it has no
    final database and none was named."""
    odb = args.partition_odb or PARTITION_RESULTS / "6_final.odb"
    if args.partition_odb is None and not odb.is_file():
        return None
    layout = {"odb": odb,
              "sdc": args.partition_sdc or odb.with_suffix(".sdc"),
              "spef": args.partition_spef or odb.with_suffix(".spef")}
    for path in layout.values():
        if not path.is_file():
            raise ReportError(f"no file {path}")
    return layout


def spef_link(spef, folder):
    """A link to the SPEF in the scratch folder, where corner_spef.tcl then
    writes its scaled copies, never beside the flow's results."""
    folder.mkdir(parents=True, exist_ok=True)
    link = folder / spef.name
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(spef.resolve())
    return link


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


def session(args, script, env, out, what):
    """Runs one openroad session and reads the JSON that it writes."""
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads),
               str(Path(__file__).with_name(script))]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReportError(f"openroad did not finish {what}: {error}")
    out.with_suffix(".log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not out.is_file():
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-5:])
        raise ReportError(f"openroad failed on {what}:\n{tail}")
    try:
        return json.loads(out.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"unreadable measurement of {what}: {error}")


def measure(args, corner, views, scratch, spef):
    out = scratch / f"{corner}.json"
    env = dict(os.environ,
               TRUNK_CORNER=corner,
               TRUNK_LIBS=" ".join(str(path) for path in liberty_files(corner, views)),
               TRUNK_ODB=str(args.odb), TRUNK_SDC=str(args.sdc), TRUNK_RC=str(args.rc),
               TRUNK_PARASITICS=str(spef or ""),
               TRUNK_PARTITION=PARTITION, TRUNK_OUT=str(out),
               TRUNK_SPEF=str(scratch / f"{corner}_estimate.spef"), PLATFORM_DIR=str(PLATFORM))
    data = session(args, "trunk_measure.tcl", env, out, f"the top's {corner} corner")
    data["sdc_limits"] = sdc_slew_limits(Path(f"{out}.sdc"))
    return data


def measure_partition(args, corner, layout, scratch, spef):
    out = scratch / f"partition_{corner}.json"
    env = dict(os.environ,
               TRUNK_CORNER=corner,
               TRUNK_LIBS=" ".join(str(path) for path in cell_libraries(corner)),
               TRUNK_ODB=str(layout["odb"]), TRUNK_SDC=str(layout["sdc"]),
               TRUNK_PARASITICS=str(spef), TRUNK_SRAM=SRAM, TRUNK_OUT=str(out))
    data = session(args, "partition_clock.tcl", env, out, f"the partition's {corner} corner")
    for key in ("flops", "banks"):
        if not isinstance(data.get(key), list) or not data[key]:
            raise ReportError(f"the partition's {corner} corner has no {key}")
    for entry in data["flops"] + data["banks"]:
        if not all(isinstance(entry.get(key), (int, float)) for key in ("early", "late")):
            raise ReportError(f"no early and late arrival in {entry}")
    banks = {}
    for entry in data["banks"]:
        banks.setdefault(entry["bank"], {})[entry["term"]] = entry
    if len(banks) != BANKS:
        raise ReportError(f"found {len(banks)} banks in the partition, {BANKS} expected")
    for bank, terms in banks.items():
        if sorted(terms) != ["A_CLK", "B_CLK"]:
            raise ReportError(f"bank {bank} has clock pins {', '.join(sorted(terms))}, A_CLK and B_CLK expected")
    data["by_bank"] = banks
    data["parasitics"] = f"read from SPEF {layout['spef']} at the {corner} corner's capacitance"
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


def span(sinks):
    """Skew over (latency, label) pairs, with its earliest and latest sink."""
    first = min(sinks)
    last = max(sinks)
    return last[0] - first[0], f"{first[0]:.3f} at {first[1]} to {last[0]:.3f} at {last[1]}"


def fifo_pins(entries, term, clock):
    pins = [entry for entry in entries if entry["pin"].endswith(f"/{term}")]
    if len(pins) != FIFO_SRAMS or len(pins) != len(entries):
        raise ReportError(f"{clock} reaches {len(entries)} SRAM clock pins, {len(pins)} of them {term}, "
                          f"{FIFO_SRAMS} {term} pins expected")
    return pins


def partition_rows(part):
    """Rows of the partition's own clock over its flops and banks, from its
    clock port."""
    rows = []
    flops = [(nominal(entry), entry["pin"]) for entry in part["flops"]]
    banks = [(nominal(entry), entry["pin"]) for entry in part["banks"]]
    skew, where = span(flops + banks)
    rows.append(("clk_smp skew inside a partition, flops and banks", f"{LIMITS['partition_skew']:.2f}", skew,
                 skew <= LIMITS["partition_skew"], f"{len(flops)} flop and {len(banks)} bank clock pins, {where}"))
    skew, where = span(flops)
    rows.append(("clk_smp skew inside a partition, flops", "info", skew, None, where))
    skew, where = span(banks)
    rows.append(("clk_smp skew inside a partition, banks", "info", skew, None, where))

    # bank insertion and lead
    first = min(part["banks"], key=lambda entry: entry["late"])
    last = max(part["banks"], key=lambda entry: entry["late"])
    rows.append(("bank insertion, earliest pin", "info", first["late"], None, f"late, at {first['pin']}"))
    rows.append(("bank insertion, latest pin", "info", last["late"], None, f"late, at {last['pin']}"))
    median = statistics.median(time for time, _ in flops)
    latest = max(time for time, _ in flops)
    leads = [median - time for time, _ in banks]
    rows.append(("bank lead on the flops' median", "info", sum(leads) / len(leads), None,
                 f"mean of {len(leads)} pins, least {min(leads):.3f}, most {max(leads):.3f}, "
                 f"flops' median {median:.3f}"))
    leads = [latest - time for time, _ in banks]
    rows.append(("bank lead on the latest flop", "info", max(leads), None,
                 f"most, least {min(leads):.3f}, latest flop {latest:.3f}"))
    for bank, terms in sorted(part["by_bank"].items()):
        a_clk, b_clk = terms["A_CLK"], terms["B_CLK"]
        lead = median - (nominal(a_clk) + nominal(b_clk)) / 2
        rows.append((f"insertion at {bank}", "info", max(a_clk["late"], b_clk["late"]), None,
                     f"A_CLK {a_clk['early']:.3f} / {a_clk['late']:.3f}, B_CLK {b_clk['early']:.3f} / "
                     f"{b_clk['late']:.3f} early / late, {lead:.3f} ahead of the flops' median"))
    return rows


def figures(data, corner, views, part):
    """Rows of (target, limit text, figure, passed, note) for one corner. The
    partition's flops and banks come from its final layout (part), or where
    it has none, its flops from the view's clock tree path arcs."""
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
    fifo = fifo_pins(smp["macros"], "B_CLK", "clk_smp")
    top = smp["flops"] + fifo
    worst = max(top, key=lambda entry: entry["late"])
    rows.append(("clk_smp insertion, top flops and SRAMs", f"{LIMITS['smp_insertion']:.2f}", worst["late"],
                 worst["late"] <= LIMITS["smp_insertion"], f"late, at {short(worst['pin'])}"))
    latest_port = max(gate["port"]["late"] for gate in branches)
    inside = latest_port + high * LATE_DERATE
    rows.append(("clk_smp insertion, partition flops", f"{LIMITS['smp_insertion']:.2f}", inside,
                 inside <= LIMITS["smp_insertion"],
                 f"estimate: latest port plus {high:.3f} internal, derated, {basis}" if estimate else
                 f"latest port plus {high:.3f} internal, derated"))
    if part:
        last = max(part["banks"], key=lambda entry: entry["late"])
        inside = latest_port + last["late"]
        rows.append(("clk_smp insertion, partition banks", f"{LIMITS['smp_insertion']:.2f}", inside,
                     inside <= LIMITS["smp_insertion"],
                     f"latest port plus {last['late']:.3f} internal at {last['pin']}, both late"))

    # clk_smp skew inside a partition
    view_note = f"estimate: {basis}" if estimate else "from the view's clock tree path arcs"
    if part:
        rows += partition_rows(part)
        rows.append(("clk_smp skew inside a partition, view arcs", "info", high - low, None,
                     f"flops alone, late, {view_note}"))
    else:
        rows.append(("clk_smp skew inside a partition, flops", f"{LIMITS['partition_skew']:.2f}", high - low,
                     high - low <= LIMITS["partition_skew"],
                     f"flops alone, late, {view_note}, banks left out without a final partition layout"))

    # clk_smp skew across the block
    cfg = data["clk_cfg"]["flops"]
    flops = [(nominal(entry), short(entry["pin"])) for entry in smp["flops"] + cfg]
    srams = [(nominal(entry), entry["pin"]) for entry in fifo]
    arcs = []
    for gate in branches:
        port = nominal(gate["port"])
        arcs += [(port + low, f"{gate['partition']} earliest flop"), (port + high, f"{gate['partition']} latest flop")]
    counted = f"{len(smp['flops'])} + {len(cfg)} top flops, {len(srams)} FIFO SRAM B_CLK pins"
    if part:
        inside = []
        for gate in branches:
            port = nominal(gate["port"])
            inside += [(port + nominal(entry), f"{gate['partition']}/{short(entry['pin'])}")
                       for entry in part["flops"]]
            inside += [(port + nominal(entry), f"{gate['partition']}/{entry['pin']}") for entry in part["banks"]]
        skew, where = span(flops + srams + inside)
        rows.append(("clk_smp skew across the block, clk_cfg included", f"{LIMITS['block_skew']:.2f}", skew,
                     skew <= LIMITS["block_skew"],
                     f"{counted}, the partitions' {len(part['flops'])} flops and {len(part['banks'])} bank pins "
                     f"each, {where}"))
        skew, where = span(flops + arcs)
        rows.append(("clk_smp skew across the block, flops", "info", skew, None,
                     f"partitions' flops from the view's clock tree path arcs, {where}"))
    else:
        skew, where = span(flops + srams + arcs)
        rows.append(("clk_smp skew across the block, clk_cfg included", f"{LIMITS['block_skew']:.2f}", skew,
                     skew <= LIMITS["block_skew"],
                     f"{counted} and the partitions' flops" + (" (estimate)" if estimate else "")
                     + f", banks left out, no final partition layout, {where}"))
    flop_mean = sum(nominal(entry) for entry in smp["flops"]) / len(smp["flops"])
    for entry in fifo:
        rows.append((f"clk_smp at SRAM {short(entry['pin'])}", "info", nominal(entry) - flop_mean, None,
                     "offset from the mean of the top's clk_smp flops"))

    # clk_mem
    mem = data["clk_mem"]
    if not mem["flops"]:
        raise ReportError("clk_mem reaches no flop of the top")
    ports = fifo_pins(mem["macros"], "A_CLK", "clk_mem")
    middle = max(entry["x"] for entry in mem["flops"] + ports) / 2
    worst = max(mem["flops"] + ports, key=lambda entry: entry["late"])
    rows.append(("clk_mem insertion", f"{LIMITS['mem_insertion']:.2f}", worst["late"],
                 worst["late"] <= LIMITS["mem_insertion"], f"late, at {short(worst['pin'])}"))
    flops = [(nominal(entry), short(entry["pin"])) for entry in mem["flops"]]
    srams = [(nominal(entry), entry["pin"]) for entry in ports]
    skew, where = span(flops + srams)
    rows.append(("clk_mem skew, flops and SRAMs", f"{LIMITS['mem_skew']:.2f}", skew, skew <= LIMITS["mem_skew"],
                 f"{len(flops)} flops and {len(srams)} FIFO SRAM A_CLK pins, {where}"))
    skew, where = span(flops)
    rows.append(("clk_mem skew, flops", "info", skew, None, f"{len(flops)} flops, {where}"))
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
@contextlib.contextmanager
def scratch_folder(path):
    if path:
        path.mkdir(parents=True, exist_ok=True)
        yield path
    else:
        with tempfile.TemporaryDirectory() as folder:
            yield Path(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", type=Path, default=RESULTS / "4_cts.odb")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/gadwall.sdc"))
    parser.add_argument("--rc", type=Path, default=Path("flow/gadwall/set_rc.tcl"))
    parser.add_argument("--views", type=Path, default=None)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--partition-odb", type=Path)
    parser.add_argument("--partition-sdc", type=Path)
    parser.add_argument("--partition-spef", type=Path)
    parser.add_argument("--partition-only", action="store_true")
    parser.add_argument("--corners", "--corner", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--json", type=Path)
    parser.add_argument("--scratch", type=Path, help="folder kept with each session's files and log")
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
        for corner in args.corners:
            if corner not in CORNERS:
                raise ReportError(f"no corner {corner}")
        layout = partition_layout(args)
        if args.partition_only and layout is None:
            raise ReportError(f"no file {PARTITION_RESULTS / '6_final.odb'}")
        if not args.partition_only:
            views = args.views or default_views()
            for path in (args.odb, args.sdc, args.rc) + ((args.spef,) if args.spef else ()):
                if not path.is_file():
                    raise ReportError(f"no file {path}")
        results = {}
        with scratch_folder(args.scratch) as scratch:
            top_spef = spef_link(args.spef, scratch / "top") if args.spef and not args.partition_only else None
            part_spef = spef_link(layout["spef"], scratch / "partition") if layout else None
            for corner in args.corners:
                part = measure_partition(args, corner, layout, scratch, part_spef) if layout else None
                if args.partition_only:
                    results[corner] = (None, part, partition_rows(part), [], None)
                    continue
                data = measure(args, corner, views, scratch, top_spef)
                rows, over, statement = slew_rows(data, corner, views)
                results[corner] = (data, part, figures(data, corner, views, part) + rows, over, statement)
    except (ReportError, OSError, KeyError, ValueError, TypeError) as error:
        print(f"trunk_report: ERROR {error}")
        return 2

    # The one extraction serves every corner, at each corner's capacitance.
    if args.spef and not args.partition_only:
        print(f"trunk_report: parasitics read from {args.spef} at each corner's capacitance")
    elif not args.partition_only:
        routed = any(data["routed"] for data, *_ in results.values())
        print("trunk_report: no SPEF given (--spef), so the wires are placement estimates"
              + (", although the database is routed" if routed else ""))
    if layout:
        print(f"trunk_report: {PARTITION} measured on its final layout {layout['odb']} with {layout['spef']}, "
              "from an ideal edge at its clock port")
    else:
        print(f"trunk_report: the partition's banks are left out, since it has no final layout "
              f"({PARTITION_RESULTS / '6_final.odb'}), and its flops follow the view's clock tree path arcs")

    failed = 0
    judged = args.corners[0]
    for corner, (data, part, rows, over, statement) in results.items():
        role = "judged" if corner == judged else "for reference"
        if data:
            print(f"trunk_report: {args.odb}, {corner} corner ({role}), {data['parasitics']}")
        else:
            print(f"trunk_report: {layout['odb']}, {corner} corner ({role})")
        if part:
            print(f"  partition: {part['parasitics']}")
        if statement:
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
    print("  Latencies are midway between early and late, skews are taken over latencies,")
    print("  and insertion is the late arrival.")
    if args.partition_only:
        print("  Every arrival counts from the partition's clock port.")
    elif layout:
        print("  The partitions' flops and banks follow their clock ports by the arrivals")
        print("  measured on the partition's final layout.")
    else:
        print("  The partitions' flops follow their clock ports by the internal latency of the view.")
    if args.json:
        report = {}
        for corner, (data, part, rows, over, statement) in results.items():
            entry = {"rows": [list(row) for row in rows]}
            if data:
                entry.update(parasitics=data["parasitics"], slew_limits=statement, slew_over=over)
            if part:
                entry["partition"] = {"database": str(layout["odb"]), "parasitics": part["parasitics"],
                                      "flops": len(part["flops"]), "banks": part["banks"]}
            report[corner] = entry
        args.json.write_text(json.dumps(report, indent=2) + "\n")
    print(f"trunk_report: {'FAIL' if failed else 'PASS'} ({failed} targets missed at the {judged} corner)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
