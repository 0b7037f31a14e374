#!/usr/bin/env python3
#===========================================================================
# invert_entry_gate.py
# RTL copy with host response entry 0 loading on the falling edge
#===========================================================================

# invert_entry_gate.py RTL_DIR COPY_DIR copies the RTL and inverts the clock
# of the gate of the host read's response queue entry 0, as the mutant of
# the sign-off draw does at the gate cell's clock pin in the netlist.

import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

path = os.path.join(target, "ame_host_read.sv")
text = open(path).read()
gate = re.compile(r"(begin : g_entry\n(?:.*\n)*?\s*ame_clock_gate u_gate \(\n\s*\.clk\s*\()clk(\),)")
text, count = gate.subn(r"\1(entry == 0) ? ~clk : clk\2", text)
if count != 1:
    sys.exit(f"invert_entry_gate: {count} entry gates in {path}, not one")

open(path, "w").write(text)
print(f"invert_entry_gate: the clock of response entry 0's gate is inverted in {path}")
