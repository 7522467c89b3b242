#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_net_caps.py: total and coupling capacitance of named nets
# -----------------------------------------------------------------------------
"""Reads a SPEF file and prints, for each net named in the first column of
the list, its total capacitance and the part of it that couples to other
nets, in pF, tab-separated."""

import argparse
import sys
from pathlib import Path


def read_caps(spef, wanted):
    """{net: (total, coupling)} for the wanted nets."""
    names = {}
    caps = {}
    net = None
    section = None
    with spef.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                if words[1] in wanted:
                    names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                section = None
                net = names.get(words[1], words[1] if words[1] in wanted else None)
                if net is not None:
                    caps[net] = [float(words[2]), 0.0]
                continue
            if net is None:
                continue
            if words[0] in ("*CAP", "*RES", "*CONN"):
                section = words[0]
            elif words[0] == "*END":
                net = None
            elif section == "*CAP" and len(words) == 4:
                caps[net][1] += float(words[3])
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("nets", type=Path)
    args = parser.parse_args()
    try:
        wanted = [line.split("\t")[0] for line in args.nets.read_text().splitlines() if line.strip()]
        caps = read_caps(args.spef, set(wanted))
    except (OSError, ValueError, IndexError) as error:
        print(f"spef_net_caps: FAIL {error}", file=sys.stderr)
        return 1
    missing = [name for name in wanted if name not in caps]
    if missing:
        print(f"spef_net_caps: FAIL {len(missing)} nets not in {args.spef}: {' '.join(missing[:5])}", file=sys.stderr)
        return 1
    for name in wanted:
        total, coupling = caps[name]
        print(f"{name}\t{total:.4f}\t{coupling:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
