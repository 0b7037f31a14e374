#!/usr/bin/env python3
#===========================================================================
# reset_faults.py
# RTL copy with one fault at a reset
#===========================================================================

# reset_faults.py CASE RTL_DIR COPY_DIR copies the RTL and makes one change.
# request_cleared clears the core's register request synchronizer with the
# core reset, so a commit held across a core reset writes the table two
# cycles later than the design allows. enable_unreset takes the reply
# queue's fill count, from which its macro's chip enable is decoded, out of
# the core reset, so that enable is unknown once the resets have acted.

import os
import shutil
import sys

# case: (file, text, replacement)
CASES = {
    "request_cleared": ("ame_registers.sv",
                        ".data_in  (request_level),",
                        ".data_in  (request_level && !core_reset),"),
    "enable_unreset":  ("ame_reply_gen.sv",
                        "      stored         <= 7'd0;\n",
                        ""),
}


def main():
    case, source, target = sys.argv[1:4]
    if case not in CASES:
        sys.exit(f"reset_faults: no case {case}")
    name, text, replacement = CASES[case]
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    path = os.path.join(target, name)
    content = open(path).read()
    if content.count(text) != 1:
        sys.exit(f"reset_faults: the text of {case} is not in {name} once")
    open(path, "w").write(content.replace(text, replacement))
    print(f"reset_faults: {case} changed in {path}")


main()
