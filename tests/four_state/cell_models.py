#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py: specify-free kit cell models with a delay on Q
# -----------------------------------------------------------------------------
"""Copies the kit's cell models for a zero-delay gate-level run in Icarus.

The kit's flops and latches drive Q in the same time step as the clock edge.
In Icarus a flop that sees the edge later through a clock tree buffer then
samples its neighbour's new bit. This copy drops the specify blocks, wires
the timing checks' delayed inputs straight to the ports, and puts a delay of
Q_DELAY_NS on every Q and Q_N, far below any clock phase of the block.
Usage: cell_models.py KIT_MODELS OUTPUT
"""

import re
import sys

Q_DELAY_NS = 0.01

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DELAYED_WIRES = re.compile(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;[^\n]*\n", re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)")
OUTPUT_BUFFER = re.compile(r"^(\s*buf)(\s*\((Q|Q_N)\s*,)", re.M)


def main():
    if len(sys.argv) != 3:
        print("usage: cell_models.py KIT_MODELS OUTPUT")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"cell_models: {error}")
        return 2

    text, specify_blocks = SPECIFY.subn("", text)
    text = DELAYED_WIRES.sub("", text)
    text, delayed = DELAYED.subn(r"\1", text)
    text, outputs = OUTPUT_BUFFER.subn(rf"\1 #({Q_DELAY_NS})\2", text)

    # Every timing construct must be gone, or the copy is not the model meant
    left = [word for word in ("specify", "$setuphold", "delayed_") if word in text]
    if left or not specify_blocks or not outputs:
        print(f"cell_models: unexpected kit model layout ({specify_blocks} specify blocks, "
              f"{outputs} outputs delayed, left: {', '.join(left) or 'none'})")
        return 2
    open(sys.argv[2], "w").write(text)
    print(f"cell models: {specify_blocks} specify blocks removed, {delayed} uses of delayed inputs wired "
          f"to their ports, {outputs} flop and latch outputs delayed by {Q_DELAY_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
