#!/usr/bin/env python3
#===========================================================================
# revision_faults.py
# Netlist copy with one revision tie cell fault
#===========================================================================

# revision_faults.py CASE NETLIST COPY, where CASE is one of:
#   missing_cell  the open tie-high cell of bit 3 is deleted
#   wrong_cell    bit 0 moves from its tie-high cell to its tie-low cell
#   folded_net    the loads of bit 5's tie net read a constant 0 instead
#   stranded_net  as folded_net on bit 6, with an inverter left on the net
#   unknown_cell  a stray instance of a cell that no LEF holds

import re
import sys

case, source, target = sys.argv[1:4]
text = open(source).read()

instance = re.compile(
    r"(?P<master>\w+)\s+\\(?P<name>u_registers\.u_revision\.g_bit\[(?P<bit>\d+)\]\.\S*u_(?P<side>high|low))\s*"
    r"\(\s*\.(?P<pin>[HL])\((?P<net>[^()]*)\)\s*\);")


def revision_cell(bit, side):
    found = [match for match in instance.finditer(text)
             if int(match.group("bit")) == bit and match.group("side") == side]
    if len(found) != 1:
        sys.exit(f"revision_faults: {len(found)} u_{side} cells of bit {bit} in {source}, not one")
    return found[0]


def add_instance(lines):
    end = text.rfind("endmodule")
    if end < 0:
        sys.exit(f"revision_faults: no endmodule in {source}")
    return text[:end] + lines + text[end:]


if case == "missing_cell":
    cell = revision_cell(3, "high")
    text = text[:cell.start()] + text[cell.end():]

elif case == "wrong_cell":
    high = revision_cell(0, "high")
    low = revision_cell(0, "low")
    first, second = sorted([high, low], key=lambda match: match.start())
    swapped = [(match, other.group("net")) for match, other in ((first, second), (second, first))]
    for match, net in reversed(swapped):
        start, end = match.span("net")
        text = text[:start] + net + text[end:]

elif case in ("folded_net", "stranded_net"):
    cell = revision_cell(5 if case == "folded_net" else 6, "low")
    net = cell.group("net").strip()
    load = re.compile(r"(\.\w+\()\s*" + re.escape(net) + r"\s*\)")
    head, tail = text[:cell.start()], text[cell.end():]
    head, before = load.subn(r"\g<1>1'b0)", head)
    tail, after = load.subn(r"\g<1>1'b0)", tail)
    if before + after == 0:
        sys.exit(f"revision_faults: nothing loads {net} in {source}")
    text = head + cell.group() + tail
    if case == "stranded_net":
        text = add_instance(f"  wire stranded;\n  INVx1_ASAP7_75t_L u_stranded (.A({net} ), .Y(stranded));\n")

elif case == "unknown_cell":
    net = revision_cell(1, "low").group("net").strip()
    text = add_instance(f"  BUFx9_STRAY u_stray (.A({net} ), .Y());\n")

else:
    sys.exit(f"revision_faults: no case {case}")

open(target, "w").write(text)
print(f"revision_faults: {case} written to {target}")
