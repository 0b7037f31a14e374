#===========================================================================
# rtl_fault.py
# Copy of an RTL folder with one fault planted
#===========================================================================

import os
import shutil
import sys


def plant(tool, cases):
    """Runs TOOL CASE RTL_DIR COPY_DIR, CASES being case: (file, text,
    replacement), or a list of them for a fault that takes several edits."""
    case, source, target = sys.argv[1:4]
    if case not in cases:
        sys.exit(f"{tool}: no case {case}")
    edits = cases[case]
    if isinstance(edits, tuple):
        edits = [edits]
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    for name, text, replacement in edits:
        path = os.path.join(target, name)
        content = open(path).read()
        if content.count(text) != 1:
            sys.exit(f"{tool}: the text of {case} is not in {name} once")
        open(path, "w").write(content.replace(text, replacement))
        print(f"{tool}: {case} changed in {path}")
