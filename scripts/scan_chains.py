#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py: scan chain description and unchained flops of a level
# -----------------------------------------------------------------------------
"""Run as: openroad -python -exit scripts/scan_chains.py --odb FINAL.odb --chains OUT.txt --unchained OUT.txt
[--macro MASTER=CHAINS.txt] [--allow PATTERN=REASON] [--max-length N]"""

import argparse
import fnmatch
import os
import re
import sys

import odb

SCAN_DATA_PIN = "SCD"
SHIFT_OUTPUT_PIN = "Q"
GATED_CLOCK_PIN = "GCLK"
GATE_CLOCK_PIN = "CLK"
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
CHAIN_ROW = re.compile(r"^\s*(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)\s+(\d+)\s*$")
SUPPLY = ("POWER", "GROUND")
SPARE_FLOP = re.compile(r"^spare_island\d+_flop_\d+$")


class ScanError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == direction and iterm.getMTerm().getSigType() not in SUPPLY]


def is_clock_gate(inst):
    return inst.getMaster().findMTerm(GATED_CLOCK_PIN) is not None


def is_flop(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.isBlock() and not is_clock_gate(inst)


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


# ============================================================================
# Level
# ============================================================================


class Level:
    def __init__(self, block, macros, max_length):
        self.block = block
        self.name = block.getName()
        self.macros = macros
        self.max_length = max_length
        self.clock_cache = {}
        self.enable_nets = self.buffered_nets("scan_en")

    def single_output(self, inst):
        master = inst.getMaster()
        if master.isSequential() or master.isBlock():
            return None
        outputs = signal_pins(inst, "OUTPUT")
        return outputs[0] if len(outputs) == 1 else None

    def buffered_nets(self, port):
        """The net of a port and every net that single-input cells repeat it on"""
        bterm = self.block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            return set()
        found = set()
        pending = [bterm.getNet()]
        while pending:
            net = pending.pop()
            if net.getId() in found:
                continue
            found.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                output = self.single_output(inst)
                if output is not None and len(signal_pins(inst, "INPUT")) == 1 and output.getNet() is not None:
                    pending.append(output.getNet())
        return found

    def passes_shift(self, inst, arriving):
        """A buffer, a delay or a gate whose other inputs all carry scan_en"""
        output = self.single_output(inst)
        if output is None or output.getNet() is None:
            return None
        for iterm in signal_pins(inst, "INPUT"):
            if iterm.getMTerm().getName() == arriving.getMTerm().getName():
                continue
            if iterm.getNet() is None or iterm.getNet().getId() not in self.enable_nets:
                return None
        return output.getNet()

    # Next scan element after a net: a flop's scan input, a macro's chain
    # input or a scan_out port.
    def successors(self, start):
        found = []
        seen = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and SCAN_OUT.match(bterm.getName()):
                    found.append(("port", bterm.getName()))
            for iterm in net.getITerms():
                if iterm.getMTerm().getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isBlock():
                    if SCAN_IN.match(pin):
                        found.append(("macro", inst, pin))
                elif is_flop(inst):
                    if pin == SCAN_DATA_PIN:
                        found.append(("flop", inst))
                else:
                    following = self.passes_shift(inst, iterm)
                    if following is not None:
                        pending.append(following)
        return found

    # =========================================================================
    # Clock domains
    # =========================================================================
    def clock_port(self, iterm):
        """The clock port that reaches a pin through buffers and clock gates"""
        seen = set()
        net = iterm.getNet()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            if net.getId() in self.clock_cache:
                return self.clock_cache[net.getId()]
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                self.clock_cache[net.getId()] = ports[0]
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            if is_clock_gate(inst):
                net = inst.findITerm(GATE_CLOCK_PIN).getNet()
            elif self.single_output(inst) is not None and len(signal_pins(inst, "INPUT")) == 1:
                net = signal_pins(inst, "INPUT")[0].getNet()
            else:
                return None
        return None

    def flop_clock(self, inst):
        for iterm in signal_pins(inst, "INPUT"):
            if iterm.getMTerm().getSigType() == "CLOCK":
                return self.clock_port(iterm)
        return None

    # =========================================================================
    # Chains
    # =========================================================================
    def walk(self, port):
        """The elements from a scan_in port to the scan_out port it reaches"""
        elements = []
        visited = set()
        net = self.block.findBTerm(port).getNet()
        while True:
            if net is None:
                return elements, None, "a shift output drives no net"
            following = self.successors(net)
            if not following:
                return elements, None, f"net {plain(net.getName())} reaches no scan element"
            if len(following) > 1:
                names = [item[1] if item[0] == "port" else plain(item[1].getName()) for item in following]
                return elements, None, f"net {plain(net.getName())} forks to {', '.join(names)}"
            kind = following[0][0]
            if kind == "port":
                return elements, following[0][1], None
            inst = following[0][1]
            if inst.getId() in visited:
                return elements, None, f"the chain loops at {plain(inst.getName())}"
            visited.add(inst.getId())
            if kind == "flop":
                elements.append({"kind": "flop", "inst": inst})
                output = inst.findITerm(SHIFT_OUTPUT_PIN)
                net = output.getNet() if output is not None else None
                continue
            entry = following[0][2]
            master = inst.getMaster().getName()
            if master not in self.macros:
                raise ScanError(f"{plain(inst.getName())} ({master}) carries a chain, and no --macro describes {master}")
            chains = self.macros[master]
            if entry not in chains:
                raise ScanError(f"the description of {master} has no chain from {entry}")
            exit_pin, clock, length = chains[entry]
            elements.append({"kind": "macro", "inst": inst, "entry": entry, "exit": exit_pin,
                             "clock_pin": clock, "length": length})
            net = inst.findITerm(exit_pin).getNet() if inst.findITerm(exit_pin) is not None else None

    def element_clock(self, element):
        inst = element["inst"]
        if element["kind"] == "flop":
            return self.flop_clock(inst)
        clock_pin = inst.findITerm(element["clock_pin"])
        return self.clock_port(clock_pin) if clock_pin is not None else None


def read_macro(argument):
    master, _, path = argument.partition("=")
    if not master or not path:
        raise ScanError(f"--macro {argument}: MASTER=DESCRIPTION expected")
    if not os.path.isfile(path):
        raise ScanError(f"no description {path} for {master}")
    chains = {}
    with open(path) as file:
        for line in file:
            match = CHAIN_ROW.match(line)
            if match:
                chains[match.group(2)] = (match.group(3), match.group(4), int(match.group(5)))
    if not chains:
        raise ScanError(f"{path} lists no chains")
    return master, chains


def read_allowances(arguments):
    allowances = []
    for argument in arguments:
        pattern, _, reason = argument.partition("=")
        if not pattern or not reason.strip():
            raise ScanError(f"--allow {argument}: PATTERN=REASON expected")
        allowances.append((pattern, reason.strip()))
    return allowances


# ============================================================================
# Description
# ============================================================================


def describe(level):
    block = level.block
    problems = []
    chains = []
    chained = {}
    broken = {}
    scan_ins = sorted((int(SCAN_IN.match(b.getName()).group(1)), b.getName())
                      for b in block.getBTerms() if SCAN_IN.match(b.getName()))
    scan_outs = {b.getName() for b in block.getBTerms() if SCAN_OUT.match(b.getName())}
    if not scan_ins:
        problems.append(f"{level.name} has no scan_in port")

    for index, port in scan_ins:
        elements, end, problem = level.walk(port)
        if problem:
            problems.append(f"chain from {port}: {problem}")
            for element in elements:
                if element["kind"] == "flop":
                    broken[element["inst"].getId()] = port
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain from {port} ends on {end}, not scan_out[{index}]")
        scan_outs.discard(end)
        clocks = set()
        length = 0
        for element in elements:
            clock = level.element_clock(element)
            if clock is None:
                problems.append(f"chain from {port}: no clock port reaches {plain(element['inst'].getName())}")
                clock = "unknown"
            clocks.add(clock)
            element["clock"] = clock
            if element["kind"] == "flop":
                chained[element["inst"].getId()] = port
                length += 1
            else:
                length += element["length"]
        if not elements:
            problems.append(f"chain from {port} holds no flop")
        if len(clocks) > 1:
            problems.append(f"chain from {port} mixes the clock domains {', '.join(sorted(clocks))}")
        if length > level.max_length:
            problems.append(f"chain from {port} holds {length} flops, over {level.max_length}")
        chains.append({"index": index, "scan_in": port, "scan_out": end,
                       "clock": ",".join(sorted(clocks)) or "none", "length": length, "elements": elements})

    for port in sorted(scan_outs):
        problems.append(f"{port} is reached by no chain")
    return chains, chained, broken, problems


def unchained_flops(level, chained, broken, allowances):
    rows = []
    for inst in level.block.getInsts():
        if not is_flop(inst) or inst.getId() in chained:
            continue
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        allowed = next((reason for pattern, reason in allowances if fnmatch.fnmatchcase(name, pattern)), None)
        if allowed is not None:
            rows.append((name, master, allowed, True))
            continue
        scan_data = inst.findITerm(SCAN_DATA_PIN)
        if scan_data is None:
            reason = "no scan input"
        elif inst.getId() in broken:
            reason = f"on the chain from {broken[inst.getId()]}, which reaches no scan_out port"
        elif scan_data.getNet() is None:
            reason = "scan input unconnected"
        else:
            net = scan_data.getNet()
            source = driver(net)
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if source is not None:
                origin = plain(source.getInst().getName())
            else:
                origin = f"port {ports[0]}" if ports else "no driver"
            reason = f"scan input on net {plain(net.getName())} from {origin}, on no chain"
        rows.append((name, master, reason, False))
    return sorted(rows)


def write_chains(path, level, database, chains, flops, macro_flops, off_chain):
    lines = [f"Scan chains of {level.name} ({os.path.basename(database)})", ""]
    spares = sum(1 for chain in chains for element in chain["elements"]
                 if element["kind"] == "flop" and SPARE_FLOP.match(plain(element["inst"].getName())))
    lines.append(f"{len(chains)} chains, {flops} flops of this level on chains ({spares} of them spares), "
                 f"{macro_flops} in macro chains, {off_chain} flops off chains")
    lines.append("")
    lines.append(f"{'chain':>5}  {'scan_in':<13} {'scan_out':<13} {'clock':<10} {'length':>6}")
    for chain in chains:
        lines.append(f"{chain['index']:>5}  {chain['scan_in']:<13} {chain['scan_out']:<13} "
                     f"{chain['clock']:<10} {chain['length']:>6}")
    for chain in chains:
        lines.append("")
        lines.append(f"Chain {chain['index']}, {chain['scan_in']} to {chain['scan_out']}, "
                     f"in shift order from {chain['scan_in']}")
        position = 0
        for element in chain["elements"]:
            name = plain(element["inst"].getName())
            if element["kind"] == "flop":
                position += 1
                lines.append(f"{position:>13}  {name}" + ("  (spare)" if SPARE_FLOP.match(name) else ""))
            else:
                first = position + 1
                position += element["length"]
                lines.append(f"{first:>5} - {position:<5}  {name} ({element['inst'].getMaster().getName()} "
                             f"chain {element['entry']} to {element['exit']})")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_unchained(path, level, rows):
    lines = [f"Flops of {level.name} off the scan chains", ""]
    if not rows:
        lines.append("none")
    else:
        width = max(len("instance"), *(len(row[0]) for row in rows))
        lines.append(f"{'instance':<{width}}  {'master':<18} reason")
        for name, master, reason, explained in rows:
            lines.append(f"{name:<{width}}  {master:<18} {reason if explained else 'unexplained: ' + reason}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--unchained", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--allow", action="append", default=[])
    parser.add_argument("--max-length", type=int, default=400)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.odb):
            raise ScanError(f"no database {args.odb}")
        macros = dict(read_macro(argument) for argument in args.macro)
        allowances = read_allowances(args.allow)
        database = odb.read_db(odb.dbDatabase.create(), args.odb)
        if database is None or database.getChip() is None or database.getChip().getBlock() is None:
            raise ScanError(f"{args.odb} holds no block")
        level = Level(database.getChip().getBlock(), macros, args.max_length)
        if not level.enable_nets:
            raise ScanError(f"{level.name} has no scan_en net")
        chains, chained, broken, problems = describe(level)
    except ScanError as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    rows = unchained_flops(level, chained, broken, allowances)
    macro_flops = sum(element["length"] for chain in chains for element in chain["elements"]
                      if element["kind"] == "macro")
    write_chains(args.chains, level, args.odb, chains, len(chained), macro_flops, len(rows))
    write_unchained(args.unchained, level, rows)

    for name, master, reason, explained in rows:
        if not explained:
            problems.append(f"{name} ({master}) is off the chains: {reason}")
    for problem in problems[:20]:
        print(f"scan_chains: {problem}")
    if len(problems) > 20:
        print(f"scan_chains: and {len(problems) - 20} more")
    explained = sum(1 for row in rows if row[3])
    print(f"scan_chains: {level.name}: {len(chains)} chains, {len(chained)} flops on chains, "
          f"{macro_flops} in macro chains, {len(rows)} off chains ({explained} explained)")
    print(f"scan_chains: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
