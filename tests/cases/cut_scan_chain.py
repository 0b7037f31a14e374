#!/usr/bin/env python3
# ===========================================================================
# cut_scan_chain.py
# Copy of a netlist with one scan chain cut
# ===========================================================================

# A bad input for the shift simulation. The scan input of the middle scan
# flip-flop in the file is tied low, which cuts the chain that holds it.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not inputs:
    sys.exit("cut_scan_chain: no scan input in " + source)
middle = inputs[len(inputs) // 2]
text = text[: middle.start()] + ".SI(1'b0)" + text[middle.end():]
open(target, "w").write(text)
print(f"cut_scan_chain: scan input on net {middle.group(1).strip()} tied low in {target}")
