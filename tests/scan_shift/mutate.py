#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate.py: broken scan chains made from an intact netlist
# -----------------------------------------------------------------------------
"""Writes a copy of a gate-level netlist with one scan chain fault.

The chains are followed from pin to pin through buffers and delay cells, so
that a fault lands on the intended flop after hold repair and routing have
put cells between the flops. Usage: mutate.py FAULT INPUT OUTPUT [ARGUMENT...]

  open BIT              scan_out[BIT] left floating
  cross CHAIN CHAIN     the first flops of two chains take each other's input
  bypass CHAIN          the second flop of a chain takes the chain's input
  join FROM TO          chain TO starts from the end of chain FROM
  skip PATTERN          the flop named by PATTERN drops off its chain, and its
                        scan input is tied high
"""

import re
import sys

STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);",
                       re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


class MutationError(Exception):
    pass


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = []
        for match in STATEMENT.finditer(text):
            master, name = match.group(1), match.group(2).strip()
            if master in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells.append({"master": master, "name": name, "pins": pins,
                               "span": match.span()})
        self.loads = {}
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                self.loads.setdefault(net, []).append((cell, pin))
        self.edits = []

    def scan_loads(self, net):
        """Scan flops whose SCD is reached from net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(cell["master"]) and pin == "SCD":
                    found.append(cell)
                elif PASS_THROUGH.match(cell["master"]) and pin == "A":
                    pending.append(cell["pins"]["X"])
        return found

    def only(self, cells, what):
        if len(cells) != 1:
            raise MutationError(f"{what}: {len(cells)} flops found, 1 expected")
        return cells[0]

    def first_flop(self, chain):
        return self.only(self.scan_loads(f"scan_in_buffered_{chain}"), f"first flop of chain {chain}")

    def next_flop(self, cell):
        return self.only(self.scan_loads(cell["pins"]["Q"]), f"flop after {cell['name']}")

    def connect(self, cell, pin, net):
        self.edits.append((cell, pin, net))

    def write(self, path):
        text = self.text
        for cell, pin, net in sorted(self.edits, key=lambda edit: -edit[0]["span"][0]):
            start, end = cell["span"]
            body = text[start:end]
            written = net + " " if net.startswith("\\") else net
            body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({written})", body)
            if count != 1:
                raise MutationError(f"pin {pin} of {cell['name']} not found once")
            text = text[:start] + body + text[end:]
        open(path, "w").write(text)


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    fault, source, target, arguments = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        netlist = Netlist(open(source).read())
        if fault == "open":
            bit = int(arguments[0])
            pattern = re.compile(rf"^( *assign scan_out\[{bit}\] = ).*;$", re.M)
            text, count = pattern.subn(r"\g<1>1'bz;", netlist.text)
            if count != 1:
                raise MutationError(f"no assignment of scan_out[{bit}]")
            open(target, "w").write(text)
            return 0
        if fault == "cross":
            first, second = (netlist.first_flop(int(chain)) for chain in arguments[:2])
            netlist.connect(first, "SCD", second["pins"]["SCD"])
            netlist.connect(second, "SCD", first["pins"]["SCD"])
        elif fault == "bypass":
            first = netlist.first_flop(int(arguments[0]))
            netlist.connect(netlist.next_flop(first), "SCD", first["pins"]["SCD"])
        elif fault == "join":
            buffer = [cell for cell in netlist.cells if cell["name"] == f"scan_out_gate_{arguments[0]}"]
            if len(buffer) != 1:
                raise MutationError(f"no scan_out_gate_{arguments[0]}")
            netlist.connect(netlist.first_flop(int(arguments[1])), "SCD", buffer[0]["pins"]["A"])
        elif fault == "skip":
            named = [cell for cell in netlist.cells
                     if SCAN_FLOP.match(cell["master"]) and re.search(arguments[0], cell["name"])]
            flop = netlist.only(named, f"flop matching {arguments[0]}")
            netlist.connect(netlist.next_flop(flop), "SCD", flop["pins"]["SCD"])
            netlist.connect(flop, "SCD", "1'b1")
        else:
            raise MutationError(f"no fault named {fault}")
        netlist.write(target)
    except (MutationError, OSError, IndexError, ValueError, KeyError) as error:
        print(f"mutate: {fault}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
