#!/usr/bin/env python3
# ===========================================================================
# plant_slvt.py
# Copy of a DEF with a third of its LVT cells made SLVT
# ===========================================================================

# A bad input for the SLVT share check: every third LVT logic cell in the
# components takes the SLVT cell of the same name.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
count = 0


def swap(match):
    global count
    count += 1
    return match.group(1) + "_ASAP7_75t_SL " if count % 3 == 0 else match.group(0)


part = re.sub(r"(\s(?!FILLER|DECAP|TAPCELL)\w+)_ASAP7_75t_L ", swap, text[start:end])
open(target, "w").write(text[:start] + part + text[end:])
print(f"plant_slvt: {count // 3} of {count} LVT cells made SLVT in {target}")
