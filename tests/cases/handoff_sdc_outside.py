#!/usr/bin/env python3
# ===========================================================================
# handoff_sdc_outside.py
# Hand-off SDC that leaves its package and moves inputs
# ===========================================================================

# A bad input for the hand-off SDC check, written with the grade script
# into a folder of its own. The copy sources the sign-off helper by its
# absolute path again, and every maximum input delay is 40 ps later, so
# the check must find a file outside the package and a slack that moved.

import os
import re
import shutil
import sys

source, grade, folder = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(folder, exist_ok=True)
text = open(source).read()

banner_end = text.index("\n\n") + 2
text = text[:banner_end] + "source /opt/signoff/sdc.tcl\n\n" + text[banner_end:]

late = re.compile(r"^(set_input_delay\s+-clock\s+\S+\s+-max\s+)(-?[\d.]+)", re.M)
text, moved = late.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + 40.0:.1f}", text)
if not moved:
    sys.exit("handoff_sdc_outside: no maximum input delay in " + source)

target = os.path.join(folder, os.path.basename(source))
open(target, "w").write(text)
shutil.copy(grade, folder)
print(f"handoff_sdc_outside: {target} sources /opt/signoff/sdc.tcl and moves {moved} input delays by 40 ps")
