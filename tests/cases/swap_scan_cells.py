#!/usr/bin/env python3
# ===========================================================================
# swap_scan_cells.py
# Copy of a scan chain description with two neighbours swapped
# ===========================================================================

# A bad input for the shift simulation. Two neighbouring flip-flops in the
# middle of chain 3 trade places, each keeping its own polarity, so the
# description's length and output polarity still hold and only the order
# is wrong.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = 3
lines = open(source).read().split("\n")
cells = [number for number, line in enumerate(lines) if re.match(rf"cell {chain} \d+ ", line)]
if len(cells) < 4:
    sys.exit(f"swap_scan_cells: chain {chain} has {len(cells)} flip-flops in {source}")
first, second = cells[len(cells) // 2], cells[len(cells) // 2 + 1]
head_first, tail_first = lines[first].split(" ", 3)[:3], lines[first].split(" ", 3)[3]
head_second, tail_second = lines[second].split(" ", 3)[:3], lines[second].split(" ", 3)[3]
lines[first] = " ".join(head_first + [tail_second])
lines[second] = " ".join(head_second + [tail_first])
open(target, "w").write("\n".join(lines))
print(f"swap_scan_cells: chain {chain} positions {head_first[2]} and {head_second[2]} swapped in {target}")
