#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone_patch.py: changed register cones between two netlists
# -----------------------------------------------------------------------------
"""Finds the registers that a patched netlist adds or changes against the
release, and writes the fan-in cones to copy into the routed database.

    cone_patch.py patch --released R.v --patched P.v --liberty ... --json OUT
    cone_patch.py compare --released DB.v --patched P.v --liberty ...

Registers are matched by name, gates and nets are not. Each register's
next-state function is compared over its cone's leaves (register outputs,
ports, macro pins and constants) by random simulation, with the same value
on each leaf in both netlists. A register that the layout lacks passes only
if its output loads nothing in the patched netlist. The exit status is 1 on
a mismatch and 2 when the netlists can't be read or the patch can't be made.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOP = "gadwall"
WIDTH = 32768
# Leaves take 1 with these odds, one odds per round for every leaf and then
# one drawn per leaf, so that wide decodes and sparse enables both toggle.
BIASES = [(1, 2), (1, 8), (7, 8), (1, 32), (31, 32), (1, 128), (127, 128)]
MIXED_ROUNDS = 6


BRACES = re.compile(r"[{}]")


class PatchError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            start = match.end()
            depth, index = 1, start
            for brace in BRACES.finditer(text, start):
                depth += 1 if brace.group() == "{" else -1
                if not depth:
                    index = brace.start()
                    break
            body = text[start:index]
            cell = {"pins": {}, "functions": {}, "clocks": set(),
                    "sequential": bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or
                                  "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[pin.end():]
                segment = segment[:re.search(r'\bpin\s*\(|\Z', segment).start()]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                if not direction:
                    continue
                cell["pins"][pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if function and direction.group(1) == "output":
                    cell["functions"][pin.group(1)] = function.group(1)
                if re.search(r'\bclock\s*:\s*true', segment):
                    cell["clocks"].add(pin.group(1))
            cells[match.group(1)] = cell
    return cells


def python_function(text):
    """Liberty function as a Python expression on integers."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if re.search(r"[^\w\s~&|^()]", text):
        raise PatchError(f"unsupported Liberty function {text}")
    return text


# =============================================================================
# Netlists
# =============================================================================
def read_netlist(path, liberty_paths, cells):
    """Flat view of a netlist: cells with pins on net numbers, ports, names."""
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "netlist.json"
        commands = [f"read_liberty -lib {p}" for p in liberty_paths]
        commands += [f"read_verilog -defer {path}", f"hierarchy -top {TOP}", f"write_json {out}"]
        run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                             capture_output=True, text=True, env={"PATH": "/usr/local/bin:/usr/bin:/bin",
                                                                  "TMPDIR": "/tmp"})
        if run.returncode != 0:
            raise PatchError(f"yosys could not read {path}: {run.stderr.strip()[-400:]}")
        design = json.loads(out.read_text())
    modules = design["modules"]
    netlist = {"cells": [], "ports": {}, "names": {}}
    counter = [0]

    def new_net():
        counter[0] += 1
        return counter[0]

    def expand(module_name, path, bits_of_port):
        module = modules[module_name]
        local = {}

        def net(bit):
            if isinstance(bit, str):
                return bit
            if bit not in local:
                local[bit] = new_net()
            return local[bit]

        for port, bits in bits_of_port.items():
            for bit, outer in zip(module["ports"][port]["bits"], bits):
                if isinstance(bit, str):
                    continue
                if bit in local and local[bit] != outer and not isinstance(outer, str):
                    netlist["cells"].append({"name": f"{path}/=alias", "type": "=alias",
                                             "pins": {"A": local[bit], "Y": outer}})
                local.setdefault(bit, outer)
        for name, info in module["netnames"].items():
            if info.get("hide_name"):
                continue
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                full = f"{path}/{name}" if path else name
                label = full if len(info["bits"]) == 1 else f"{full}[{index + info.get('offset', 0)}]"
                netlist["names"].setdefault(net(bit), label)
        for name, cell in module["cells"].items():
            full = f"{path}/{name}" if path else name
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                inner = {pin: [net(b) for b in bits] for pin, bits in cell["connections"].items()}
                expand(kind, full, inner)
                continue
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = net(bit)
            entry = {"name": full.replace("\\", ""), "type": kind, "pins": pins}
            if kind not in cells:
                entry["type"] = kind
                entry["macro"] = True
                entry["directions"] = {}
                for pin, direction in cell.get("port_directions", {}).items():
                    width = len(cell["connections"][pin])
                    for index in range(width):
                        entry["directions"][pin if width == 1 else f"{pin}[{index}]"] = direction
            netlist["cells"].append(entry)

    top = modules[TOP]
    top_bits = {}
    for port, info in top["ports"].items():
        bits = []
        for index, bit in enumerate(info["bits"]):
            number = new_net() if not isinstance(bit, str) else bit
            bits.append(number)
            label = port if len(info["bits"]) == 1 else f"{port}[{index + info.get('offset', 0)}]"
            netlist["ports"][label] = (info["direction"], number)
        top_bits[port] = bits
    expand(TOP, "", top_bits)
    return netlist


def register_base(name):
    return name.split("$_", 1)[0].replace("\\", "")


class View:
    """Drivers, loads and the cell roles of one flat netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for index, cell in enumerate(netlist["cells"]):
            for pin, net in cell["pins"].items():
                if isinstance(net, str):
                    continue
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise PatchError(f"net {self.name(net)} has two drivers")
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            if self.is_register(cell):
                base = register_base(cell["name"])
                if base in self.registers:
                    raise PatchError(f"two registers named {base}")
                self.registers[base] = index
        self.port_of = {net: name for name, (direction, net) in netlist["ports"].items()
                        if direction == "input" and not isinstance(net, str)}

    def name(self, net):
        return self.netlist["names"].get(net, f"#{net}").replace("\\", "")

    def direction(self, cell, pin):
        if cell["type"] == "=alias":
            return "output" if pin == "Y" else "input"
        if cell.get("macro"):
            return cell["directions"].get(pin, "input")
        return self.cells[cell["type"]]["pins"].get(pin.split("[")[0], "input")

    def is_register(self, cell):
        library = self.cells.get(cell["type"])
        return bool(library and library["sequential"] and any(p in library["pins"] for p in ("Q", "Q_N")))

    def kind(self, net):
        """What drives a net: const, port, register, macro, gate or none."""
        if isinstance(net, str):
            return ("const", "1" if net == "1" else "0")
        if net in self.port_of:
            return ("port", self.port_of[net])
        if net not in self.driver:
            return ("none", None)
        index, pin = self.driver[net]
        cell = self.netlist["cells"][index]
        if cell.get("macro"):
            return ("macro", f"{cell['name']}/{pin}")
        if cell["type"] != "=alias" and self.cells[cell["type"]]["sequential"]:
            if self.is_register(cell):
                return ("register", f"{register_base(cell['name'])}/{pin}")
            return ("sequential", f"{cell['name']}/{pin}")
        return ("gate", index)

    def data_pins(self, cell):
        library = self.cells[cell["type"]]
        return sorted(p for p, d in library["pins"].items()
                      if d == "input" and p not in library["clocks"] and p in cell["pins"])


# =============================================================================
# Simulation
# =============================================================================
class Simulator:
    def __init__(self, view, leaf_values):
        self.view = view
        self.leaf_values = leaf_values
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind, key = self.view.kind(current)
            if kind == "const":
                self.values[current] = MASK if key == "1" else 0
            elif kind in ("port", "register", "macro", "sequential"):
                self.values[current] = self.leaf_values(f"{kind}:{key}")
            elif kind == "none":
                self.values[current] = 0
            else:
                cell = self.view.netlist["cells"][key]
                _, out_pin = self.view.driver[current]
                if cell["type"] == "=alias":
                    inputs = {"A": cell["pins"]["A"]}
                    function = "A"
                else:
                    function = self.view.cells[cell["type"]]["functions"].get(out_pin)
                    if function is None:
                        raise PatchError(f"no function for {cell['type']}/{out_pin}")
                    inputs = {p: n for p, n in cell["pins"].items()
                              if self.view.direction(cell, p) == "input"}
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                code = self.compiled.get(function)
                if code is None:
                    code = self.compiled[function] = compile(python_function(function), function, "eval")
                self.values[current] = eval(code, {}, {p: self.values[n] for p, n in inputs.items()}) & MASK
                stack.pop()
        return self.values[net]


MASK = (1 << WIDTH) - 1


def leaf_source(round_number):
    cache = {}

    def values(key):
        if key not in cache:
            seed = int.from_bytes(hashlib.sha256(f"{round_number}:{key}".encode()).digest()[:8], "big")
            generator = random.Random(seed)
            if round_number < len(BIASES):
                ones, total = BIASES[round_number]
            else:
                ones, total = generator.choice(BIASES)
            low = min(ones, total - ones)
            steps = (total // low).bit_length() - 1
            word = MASK
            for _ in range(steps):
                word &= generator.getrandbits(WIDTH)
            cache[key] = word if ones == low else MASK & ~word
        return cache[key]
    return values


def register_signatures(view, names, round_number):
    simulator = Simulator(view, leaf_source(round_number))
    signatures = {}
    for base in names:
        cell = view.netlist["cells"][view.registers[base]]
        for pin in view.data_pins(cell):
            if pin in ("SCD", "SCE"):
                continue
            signatures[(base, pin)] = simulator.value(cell["pins"][pin])
    return signatures


def compare_registers(released, patched, names):
    changed = set()
    for round_number in range(len(BIASES) + MIXED_ROUNDS):
        left = register_signatures(released, names, round_number)
        right = register_signatures(patched, names, round_number)
        for key, value in right.items():
            if left.get(key) != value:
                changed.add(key)
    return changed


def unloaded_registers(view, names):
    """Registers whose outputs reach no register, macro or output port.

    Their loads are followed through combinational gates and aliases; a
    sequential cell, a macro pin or an output port anywhere on the way is a
    real load."""
    outputs = {net for direction, net in view.netlist["ports"].values()
               if direction == "output" and not isinstance(net, str)}
    unloaded = []
    for base in names:
        cell = view.netlist["cells"][view.registers[base]]
        queue = [net for pin, net in cell["pins"].items()
                 if view.direction(cell, pin) == "output" and not isinstance(net, str)]
        seen = set(queue)
        live = False
        while queue and not live:
            net = queue.pop()
            if net in outputs:
                live = True
                break
            for index, _ in view.loads.get(net, []):
                load = view.netlist["cells"][index]
                if load.get("macro") or (load["type"] != "=alias" and view.cells[load["type"]]["sequential"]):
                    live = True
                    break
                for pin, inner in load["pins"].items():
                    if view.direction(load, pin) == "output" and not isinstance(inner, str) and inner not in seen:
                        seen.add(inner)
                        queue.append(inner)
        if not live:
            unloaded.append(base)
    return unloaded


def clock_source(view, cell):
    """The port behind a register's clock pin, through buffers only."""
    clocks = view.cells[cell["type"]]["clocks"]
    net = cell["pins"][sorted(clocks)[0]]
    while True:
        kind, key = view.kind(net)
        if kind == "port":
            return key
        if kind != "gate":
            raise PatchError(f"clock of {cell['name']} comes from {kind} {key}, not a port")
        gate = view.netlist["cells"][key]
        if gate["type"] != "=alias":
            library = view.cells[gate["type"]]
            inputs = [p for p, d in library["pins"].items() if d == "input"]
            if len(inputs) != 1 or list(library["functions"].values()) != inputs:
                raise PatchError(f"clock of {cell['name']} passes {gate['type']} {gate['name']}")
            net = gate["pins"][inputs[0]]
        else:
            net = gate["pins"]["A"]


# =============================================================================
# Cones
# =============================================================================
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def build_patch(released, patched, scan_map, keep_out, prefix):
    common = sorted(set(released.registers) & set(patched.registers))
    removed = sorted(set(released.registers) - set(patched.registers))
    added = sorted(set(patched.registers) - set(released.registers))
    if removed:
        raise PatchError(f"registers of the release missing from the patched netlist: {removed}")
    changed_pins = compare_registers(released, patched, common)
    changed = sorted({base for base, _ in changed_pins})
    for base in added + changed:
        for pattern in keep_out:
            if re.fullmatch(pattern.replace("*", ".*"), base):
                raise PatchError(f"register {base} lies in {pattern}, whose cones are not copied")

    cells = []
    copied = {}
    references = {}
    serial = [0]

    def module_of(name):
        return name.rsplit("/", 1)[0] if "/" in name else ""

    # Released gates by output function and input nets. A cone gate whose
    # inputs are released nets, and whose function a released gate already
    # computes from them, is taken from that gate's output.
    released_gates = {}
    for cell in released.netlist["cells"]:
        if cell["type"] == "=alias" or cell.get("macro") or released.cells[cell["type"]]["sequential"]:
            continue
        inputs = tuple(sorted((pin, str(net)) for pin, net in cell["pins"].items()
                              if released.direction(cell, pin) != "output"))
        for pin, net in cell["pins"].items():
            if released.direction(cell, pin) == "output" and not isinstance(net, str):
                function = released.cells[cell["type"]]["functions"].get(pin)
                if function is None:
                    continue
                released_gates.setdefault((function, inputs), (cell["name"], pin, net))
    released_nets = {}
    reused = []

    def released_net(result):
        if "tie" in result:
            return str(result["tie"])
        if "register" in result and result["register"] in released.registers:
            cell = released.netlist["cells"][released.registers[result["register"]]]
            net = cell["pins"].get(result["pin"])
            return None if net is None or isinstance(net, str) else str(net)
        if "port" in result and result["port"] in released.netlist["ports"]:
            return str(released.netlist["ports"][result["port"]][1])
        if "cell" in result:
            return released_nets[result["cell"]]
        return None

    def reference(net, owner):
        if net in references:
            return references[net]
        kind, key = patched.kind(net)
        if kind == "const":
            result = {"tie": int(key)}
        elif kind == "port":
            result = {"port": key}
        elif kind == "macro":
            result = {"macro": key}
        elif kind == "register":
            base, pin = key.rsplit("/", 1)
            result = {"register": base, "pin": pin}
        elif kind == "gate":
            cell = patched.netlist["cells"][key]
            _, out_pin = patched.driver[net]
            function = "A" if cell["type"] == "=alias" else patched.cells[cell["type"]]["functions"][out_pin]
            if function == "A":
                result = reference(cell["pins"]["A"], owner)
            elif function in ("0", "1"):
                result = {"tie": int(function)}
            else:
                for pattern in keep_out:
                    if re.fullmatch(pattern.replace("*", ".*"), cell["name"]):
                        raise PatchError(f"the cone of {owner} reaches {cell['name']} in {pattern}")
                inputs = {pin: reference(inner, owner) for pin, inner in cell["pins"].items()
                          if patched.direction(cell, pin) != "output"}
                nets = tuple(sorted((pin, released_net(inner)) for pin, inner in inputs.items()))
                match = released_gates.get((function, nets)) if all(n is not None for _, n in nets) else None
                if match:
                    gate, gate_pin, gate_net = match
                    result = {"cell": escape(gate), "pin": gate_pin}
                    released_nets[result["cell"]] = str(gate_net)
                    reused.append(f"{cell['name']} {cell['type']} = {gate}/{gate_pin}")
                    references[net] = result
                    return result
                serial[0] += 1
                number = serial[0]
                module = module_of(cell["name"])
                net_name = escape(f"{module}/{prefix}_net_{number}" if module else f"{prefix}_net_{number}")
                result = {"net": net_name}
                references[net] = result
                pins = {}
                for pin, inner in cell["pins"].items():
                    if patched.direction(cell, pin) == "output":
                        pins[pin] = result if inner == net else None
                    else:
                        pins[pin] = inputs[pin]
                name = escape(f"{module}/{prefix}_cell_{number}" if module else f"{prefix}_cell_{number}")
                cells.append({"name": name, "master": cell["type"], "pins": pins,
                              "source": cell["name"], "module": module})
                copied[cell["name"]] = name
        else:
            raise PatchError(f"the cone of {owner} reaches {kind} {key}")
        references[net] = result
        return result

    flops = []
    for base in added:
        cell = patched.netlist["cells"][patched.registers[base]]
        master = scan_map.get(cell["type"])
        if master is None:
            raise PatchError(f"no scan flop for {cell['type']} of {base}")
        pins = {pin: reference(cell["pins"][pin], base) for pin in patched.data_pins(cell)}
        outputs = {}
        for pin, net in cell["pins"].items():
            if patched.direction(cell, pin) == "output" and not isinstance(net, str):
                outputs[pin] = escape(patched.name(net))
        flops.append({"name": escape(cell["name"]), "base": base, "master": master,
                      "pins": pins, "outputs": outputs, "clock": clock_source(patched, cell)})
    reconnect = []
    for base in changed:
        cell = patched.netlist["cells"][patched.registers[base]]
        for pin in patched.data_pins(cell):
            if (base, pin) not in changed_pins:
                continue
            reconnect.append({"register": base, "pin": pin, "net": reference(cell["pins"][pin], base)})

    return {"added": added, "changed": changed, "cells": cells, "flops": flops,
            "reconnect": reconnect, "common": len(common), "reused": reused}


# =============================================================================
# Commands
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["patch", "compare"])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty views of macros")
    parser.add_argument("--json")
    parser.add_argument("--scan-map", nargs="*", default=[], help="FLOP=SCAN_FLOP")
    parser.add_argument("--keep-out", nargs="*", default=[], help="cells whose cones are not copied")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        views = args.liberty + args.macros
        released = View(read_netlist(args.released, views, cells), cells)
        patched = View(read_netlist(args.patched, views, cells), cells)
        if args.command == "compare":
            names = sorted(patched.registers)
            absent = sorted(set(names) - set(released.registers))
            # The floorplan's eliminate_dead_logic removes a register whose
            # output loads nothing, as it did in the release. Only such a
            # register may be absent; any other is a real difference.
            unloaded = unloaded_registers(patched, absent)
            missing = [name for name in absent if name not in unloaded]
            extra = sorted(set(released.registers) - set(names))
            changed = sorted({f"{base} {pin}" for base, pin in
                              compare_registers(released, patched, sorted(set(names) & set(released.registers)))})
            print(f"cone_patch: {len(names)} registers compared, {len(missing)} missing, "
                  f"{len(unloaded)} absent without loads, {len(extra)} extra, {len(changed)} with another next state")
            for name in unloaded:
                print(f"  absent {name}: its output reaches no register, macro or output port in the patched "
                      f"netlist, so the floorplan's eliminate_dead_logic removes it")
            for label, items in (("missing", missing), ("extra", extra), ("changed", changed)):
                for name in items:
                    print(f"  {label} {name}")
            print(f"cone_patch: {'PASS' if not (missing or extra or changed) else 'FAIL'}")
            return 0 if not (missing or extra or changed) else 1
        scan_map = dict(item.split("=", 1) for item in args.scan_map)
        patch = build_patch(released, patched, scan_map, args.keep_out, args.prefix)
    except PatchError as error:
        print(f"cone_patch: FAIL {error}")
        return 2
    Path(args.json).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"cone_patch: {patch['common']} registers matched, {len(patch['added'])} added, "
          f"{len(patch['changed'])} changed, {len(patch['cells'])} gates copied, "
          f"{len(patch['reused'])} taken from released gates")
    for label in ("added", "changed", "reused"):
        for name in patch[label]:
            print(f"  {label} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
