#!/usr/bin/env python3
#===========================================================================
# equiv_netlist.py
# Netlist copy without the given output ports
#===========================================================================

import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# Port list of the first module
start = text.index("(", text.index("module "))
end = text.index(");", start)
names = [name.strip() for name in text[start + 1:end].split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"equiv_netlist: {source} has no port {' '.join(missing)}")
kept = [name for name in names if name not in ports]
text = text[:start + 1] + ",\n    ".join(kept) + text[end:]

# The ports' nets stay as wires, so that their drivers stay too
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: {source} declares no output {port}")

open(target, "w").write(text)
