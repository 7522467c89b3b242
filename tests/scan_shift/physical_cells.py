#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# physical_cells.py: physical-only kit cells taken out of a netlist
# -----------------------------------------------------------------------------
"""Removes fill, decap, antenna, tap and end-cap instances from a netlist.

A master is removed by the class that the kit's LEF gives it, and only when
none of its LEF pins is an output, so that no cell with logic can be lost.
Usage: physical_cells.py --lef LEF [--lef LEF ...] INPUT OUTPUT
"""

import argparse
import re
import sys
from collections import Counter

# LEF class to kind
KINDS = {
    ("CORE", "SPACER"):      "fill and decap",
    ("CORE", "ANTENNACELL"): "antenna diode",
    ("CORE", "WELLTAP"):     "tap",
    ("ENDCAP", None):        "end cap",
}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")


def lef_masters(paths):
    """Kind and output pins of every physical-only master in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "kind": None, "outputs": []}
            elif master and words[0] == "CLASS" and master["kind"] is None and pin is None:
                major = words[1]
                minor = words[2] if len(words) > 2 and words[2] != ";" else None
                master["kind"] = KINDS.get((major, minor)) or KINDS.get((major, None))
            elif master and words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND") and pin["direction"] in ("OUTPUT", "INOUT"):
                    master["outputs"].append(pin["name"])
                pin = None
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                if master["kind"]:
                    masters[master["name"]] = master
                master = None
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        masters = lef_masters(args.lef)
        lines = open(args.input).read().splitlines(keepends=True)
    except OSError as error:
        print(f"physical_cells: {error}")
        return 2
    for master in masters.values():
        if master["outputs"]:
            print(f"physical_cells: {master['name']} has the LEF class of {master['kind']} cells "
                  f"but drives {', '.join(master['outputs'])}, so it cannot be removed")
            return 2

    # Statements of a removed master are skipped up to their semicolon
    removed = Counter()
    kept = []
    skipping = False
    for line in lines:
        if not skipping:
            match = STATEMENT.match(line)
            if match and match.group(1) in masters:
                removed[match.group(1)] += 1
                skipping = True
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        kept.append(line)
    if skipping:
        print(f"physical_cells: unterminated instance at the end of {args.input}")
        return 2
    open(args.output, "w").writelines(kept)

    # Census by kind
    for kind in KINDS.values():
        names = sorted(name for name in removed if masters[name]["kind"] == kind)
        total = sum(removed[name] for name in names)
        detail = ", ".join(f"{name} {removed[name]}" for name in names)
        print(f"removed {kind}: {total}" + (f" ({detail})" if detail else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
