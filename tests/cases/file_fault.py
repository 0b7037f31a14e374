#===========================================================================
# file_fault.py
# Copy of one file with one text replaced
#===========================================================================

import sys


def replace_once(tool, cases):
    """Runs TOOL CASE SOURCE COPY, CASES being case: (text, replacement)."""
    case, source, target = sys.argv[1:4]
    if case not in cases:
        sys.exit(f"{tool}: no case {case}")
    text, replacement = cases[case]
    content = open(source).read()
    if content.count(text) != 1:
        sys.exit(f"{tool}: the text of {case} is not in {source} once")
    open(target, "w").write(content.replace(text, replacement))
    print(f"{tool}: {case} changed in {target}")
