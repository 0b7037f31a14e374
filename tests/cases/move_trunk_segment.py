#!/usr/bin/env python3
# ===========================================================================
# move_trunk_segment.py
# Copy of a routed DEF with one trunk segment moved to another layer
# ===========================================================================

# A bad input for the clock layer report. Usage: SOURCE TARGET LAYER. The
# first clock net with the trunk rule that has a straight segment of 2 um
# or more on M5 or M6 gets that segment moved to LAYER (M3 below the trunk
# layers, M7 above them), unchanged otherwise.

import re
import sys

source, target, layer = sys.argv[1], sys.argv[2], sys.argv[3]
segment = re.compile(r"(ROUTED|NEW) (M5|M6)( \d+)? \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)")

with open(source) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nNETS ")
net_pattern = re.compile(r"\n    - (\S+) .*?;\n", re.S)

for net in net_pattern.finditer(text, start):
    body = net.group(0)
    if "USE CLOCK" not in body or "NONDEFAULTRULE" not in body:
        continue
    for match in segment.finditer(body):
        x0, y0 = int(match.group(4)), int(match.group(5))
        x1 = x0 if match.group(6) == "*" else int(match.group(6))
        y1 = y0 if match.group(7) == "*" else int(match.group(7))
        if abs(x1 - x0) + abs(y1 - y0) < 2 * units:
            continue
        moved = match.group(0).replace(f"{match.group(1)} {match.group(2)}", f"{match.group(1)} {layer}", 1)
        body = body[: match.start()] + moved + body[match.end():]
        text = text[: net.start()] + body + text[net.end():]
        with open(target, "w") as handle:
            handle.write(text)
        print(f"move_trunk_segment: {net.group(1)} segment ({x0} {y0}) ({x1} {y1}) from {match.group(2)} to {layer}")
        sys.exit(0)

sys.exit("move_trunk_segment: no trunk segment of 2 um found")
