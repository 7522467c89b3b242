#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_cap_fit.py: wire capacitance per routing layer from a routed level
# -----------------------------------------------------------------------------
# Run as: python3 scripts/layer_cap_fit.py --def 6_final.def --spef 6_final.spef
# The figures of flow/gadwall/set_rc.tcl came from this fit on the R15 top.
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def routed_lengths(def_path):
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"layer_cap_fit: {def_path} has no NETS section")
    lengths = {}
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not match:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        for segment in re.split(r"\+ ROUTED|NEW", block)[1:]:
            words = segment.split()
            if not words or words[0] not in per_layer:
                continue
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    per_layer[words[0]] += (abs(x - last[0]) + abs(y - last[1])) / 1000.0
                last = (x, y)
        lengths[match.group(1).replace("\\", "")] = per_layer
    return lengths


def net_capacitance(spef_path):
    text = open(spef_path).read()
    unit = re.search(r"\*C_UNIT\s+(\S+)\s+(\S+)", text)
    if not unit or unit.group(2).upper() != "PF":
        sys.exit(f"layer_cap_fit: {spef_path} has no C_UNIT in PF")
    scale = float(unit.group(1)) * 1000.0
    header = text.split("*PORTS")[0]
    names = {"*" + m.group(1): m.group(2).replace("\\", "")
             for m in re.finditer(r"^\*(\d+) (\S+)$", header, re.M)}
    return {names.get(m.group(1), m.group(1)).replace("\\", ""): float(m.group(2)) * scale
            for m in re.finditer(r"^\*D_NET (\S+) ([0-9.eE+-]+)", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    caps = net_capacitance(args.spef)
    rows, totals = [], []
    for name, per_layer in lengths.items():
        if name in caps and sum(per_layer.values()) > args.min_length:
            rows.append([per_layer[layer] for layer in LAYERS])
            totals.append(caps[name])
    if len(rows) < 100:
        sys.exit(f"layer_cap_fit: only {len(rows)} nets matched between the DEF and the SPEF")

    matrix = numpy.array(rows)
    fit = numpy.linalg.lstsq(matrix, numpy.array(totals), rcond=None)[0]
    print(f"{len(rows)} routed nets over {args.min_length:.0f} um")
    print(f"{'layer':10s} {'fF/um':>8s} {'wire (um)':>12s}")
    for layer, value, column in zip(LAYERS, fit, matrix.T):
        print(f"{layer:10s} {value:8.4f} {column.sum():12.0f}")
    if any(value <= 0 for value, column in zip(fit, matrix.T) if column.sum() > 10000):
        sys.exit("layer_cap_fit: a well-used layer fitted to no capacitance")


if __name__ == "__main__":
    main()
