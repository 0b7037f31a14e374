#!/usr/bin/env python3
#===========================================================================
# invert_gate_clock.py
# Clock-gate wrapper copy with the cell's clock pin inverted
#===========================================================================

# invert_gate_clock.py WRAPPER COPY: every gate then opens on the falling
# edge, as the surviving mutant of the sign-off draw does for one of them.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

pin = re.compile(r"(\.CLK\s*\()\s*clk\s*\)")
text, count = pin.subn(r"\1~clk)", text)
if count != 1:
    sys.exit(f"invert_gate_clock: {count} clock pins in {source}, not one")

open(target, "w").write(text)
print(f"invert_gate_clock: the gate's clock pin is inverted in {target}")
