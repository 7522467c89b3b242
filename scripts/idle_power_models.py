#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power_models.py: zero-delay cell models from the Liberty functions
# -----------------------------------------------------------------------------
"""Usage: idle_power_models.py LIBERTY OUTPUT NETLIST..."""

import re
import sys

# =============================================================================
# Liberty reader
# =============================================================================
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse_liberty(path):
    with open(path) as handle:
        words = tokens(handle.read())
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        if word == ';':
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ''

        # simple attribute, closed by a semicolon or by the next attribute's name
        if following == ':':
            end = position + 2
            while end < len(words) and words[end] not in (';', '}'):
                if end > position + 2 and words[end + 1:end + 2] == [':']:
                    break
                end += 1
            value = ' '.join(unquote(part) for part in words[position + 2:end])
            stack[-1].attributes[word] = value
            position = end
            continue

        # group or complex attribute
        if following == '(':
            end = words.index(')', position)
            arguments = [unquote(part) for part in words[position + 2:end] if part != ',']
            if end + 1 < len(words) and words[end + 1] == '{':
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, arguments)
                position = end + 1
            continue
        position += 1
    return root


# =============================================================================
# Boolean functions
# =============================================================================
def translate(function, names):
    """Liberty Boolean function to a SystemVerilog expression."""
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return parts[position] if position < len(parts) else None

    def take():
        nonlocal position
        position += 1
        return parts[position - 1]

    def primary():
        part = take()
        if part == '!':
            return f'~{primary()}'
        if part == '(':
            inner = either()
            if take() != ')':
                raise ValueError(f'unbalanced function "{function}"')
            result = f'({inner})'
        elif part in ('0', '1'):
            result = f"1'b{part}"
        elif part in names:
            result = part
        else:
            raise ValueError(f'unknown name {part} in "{function}"')
        while peek() == "'":
            take()
            result = f'~{result}'
        return result

    # adjacency is AND in Liberty
    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return ' ^ '.join(f'({term})' if len(terms) > 1 and '&' in term else term for term in terms)

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(terms)

    result = either()
    if position != len(parts):
        raise ValueError(f'trailing text in "{function}"')
    return result


# =============================================================================
# Cell models
# =============================================================================
def storage_lines(group, names):
    """Process lines of an ff or latch group and the names of its state variables."""
    state, inverse = (group.arguments + ['', ''])[:2]
    lines = [f'  logic {state};']
    if inverse:
        lines.append(f'  logic {inverse};')
    clear = group.value('clear')
    preset = group.value('preset')
    both = {'L': "1'b0", 'H': "1'b1"}.get(group.value('clear_preset_var1', ''))
    if clear and preset and not both:
        raise ValueError('clear and preset without an L or H clear_preset_var1')
    local = names | {state}
    if group.kind == 'ff':
        clock = translate(group.value('clocked_on'), names)
        data = translate(group.value('next_state'), local)
        lines.append(f'  wire {state}_clock = {clock};')
        events = [f'posedge {state}_clock']
        branches = []
        if clear and preset:
            branches.append(f'if ({state}_clear && {state}_preset) {state} <= {both};')
        if clear:
            lines.append(f'  wire {state}_clear = {translate(clear, names)};')
            events.append(f'posedge {state}_clear')
            branches.append(f'if ({state}_clear) {state} <= 1\'b0;')
        if preset:
            lines.append(f'  wire {state}_preset = {translate(preset, names)};')
            events.append(f'posedge {state}_preset')
            branches.append(f'if ({state}_preset) {state} <= 1\'b1;')
        branches.append(f'{state} <= {data};')
        lines.append(f'  always @({" or ".join(events)})')
        lines.append('    ' + '\n    else '.join(branches))
    else:
        enable = translate(group.value('enable'), names)
        data = translate(group.value('data_in'), local)
        branches = []
        if clear and preset:
            branches.append(f'if (({translate(clear, names)}) && ({translate(preset, names)})) {state} = {both};')
        if clear:
            branches.append(f'if ({translate(clear, names)}) {state} = 1\'b0;')
        if preset:
            branches.append(f'if ({translate(preset, names)}) {state} = 1\'b1;')
        branches.append(f'if ({enable}) {state} = {data};')
        lines.append('  always_latch')
        lines.append('    ' + '\n    else '.join(branches))
    if inverse:
        lines.append(f'  assign {inverse} = ~{state};')
    return lines, {state, inverse} - {''}


def clock_gate_lines(cell, pins):
    """Integrated clock gate: enable latched while the clock is low."""
    style = cell.value('clock_gating_integrated_cell')
    if style not in ('latch_posedge', 'latch_posedge_precontrol'):
        raise ValueError(f'clock gate style {style}')
    role = {}
    for pin in pins:
        for flag in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                     'clock_gate_out_pin'):
            if pin.value(flag, 'false') == 'true':
                role[flag] = pin.arguments[0]
    clock = role['clock_gate_clock_pin']
    enable = role['clock_gate_enable_pin']
    if 'clock_gate_test_pin' in role:
        enable = f'{enable} | {role["clock_gate_test_pin"]}'
    return [
        '  logic enable_latched;',
        f'  always_latch if (!{clock}) enable_latched = {enable};',
        f'  assign {role["clock_gate_out_pin"]} = {clock} & enable_latched;',
    ]


def cell_model(cell):
    pins = [pin for pin in cell.find('pin') if pin.value('direction') in ('input', 'output', 'inout')]
    for bundle in cell.find('bus') + cell.find('bundle'):
        raise ValueError(f'bus or bundle {bundle.arguments}')
    names = {pin.arguments[0] for pin in pins}
    ports = [pin.arguments[0] for pin in pins]
    lines = [f'module {cell.arguments[0]} ({", ".join(ports)});']
    for pin in pins:
        direction = pin.value('direction')
        if direction == 'inout':
            raise ValueError(f'inout pin {pin.arguments[0]}')
        lines.append(f'  {direction} {pin.arguments[0]};')

    # ports are traced for the pin activity, the state variables are not
    lines.append('  /* verilator tracing_off */')
    if cell.value('clock_gating_integrated_cell'):
        lines += clock_gate_lines(cell, pins)
        lines += ['  /* verilator tracing_on */', 'endmodule']
        return lines

    if cell.find('statetable'):
        raise ValueError('statetable outside a clock gate')
    storage = set()
    for group in cell.find('ff') + cell.find('latch'):
        group_lines, state_names = storage_lines(group, names)
        lines += group_lines
        storage |= state_names
    for pin in pins:
        if pin.value('direction') != 'output':
            continue
        if pin.value('three_state'):
            raise ValueError(f'three-state output {pin.arguments[0]}')
        function = pin.value('function')
        if function is None:
            raise ValueError(f'output {pin.arguments[0]} without a function')
        lines.append(f'  assign {pin.arguments[0]} = {translate(function, names | storage)};')
    lines += ['  /* verilator tracing_on */', 'endmodule']
    return lines


# =============================================================================
# Cells in use
# =============================================================================
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)


def used_cells(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found |= set(INSTANCE.findall(handle.read()))
    return found - {'module', 'input', 'output', 'inout', 'wire', 'assign'}


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    liberty, output, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = {cell.arguments[0]: cell for library in parse_liberty(liberty).find('library')
             for cell in library.find('cell')}
    if not cells:
        print(f'no cells read from {liberty}', file=sys.stderr)
        return 1
    wanted = sorted(used_cells(netlists) & set(cells))
    if not wanted:
        print('no Liberty cell is instantiated in the netlists', file=sys.stderr)
        return 1

    text = ['/* verilator lint_off UNUSEDSIGNAL */', '`timescale 1ns/1ps', '']
    failed = False
    for name in wanted:
        try:
            text += cell_model(cells[name]) + ['']
        except (ValueError, KeyError, TypeError, IndexError) as problem:
            print(f'{name}: no model ({problem})', file=sys.stderr)
            failed = True
    if failed:
        return 1
    with open(output, 'w') as handle:
        handle.write('\n'.join(text))
    print(f'{len(wanted)} cell models written to {output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
