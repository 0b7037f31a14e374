#!/usr/bin/env python3
#===========================================================================
# equiv_bad_gate.py
# Netlist copy with one port buffer made an inverter
#===========================================================================

# equiv_bad_gate.py NETLIST COPY [PORT]: the buffer that drives PORT
# (reg_ack by default) becomes the inverter of the same drive and flavour.

import re
import sys

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "reg_ack"
text = open(source).read()

buffer = re.compile(r"\bBUF(x\w+_ASAP7_75t_\w+)(\s+\S+\s*\(\.A\([^()]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)")
text, count = buffer.subn(r"INV\1\2", text)
if count != 1:
    sys.exit(f"equiv_bad_gate: {count} buffers drive {port} in {source}, not one")

open(target, "w").write(text)
print(f"equiv_bad_gate: the buffer on {port} is an inverter in {target}")
