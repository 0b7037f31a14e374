#!/usr/bin/env python3
# ===========================================================================
# spoil_abstract.py
# Copy of an abstract LEF with one planted fault
# ===========================================================================

# Bad inputs for the M7 track check and the abstract's read-back:
#   bloat  M7 blocked by one rectangle over the whole block, which is what
#          the layout tool writes when it bloats every layer in use
#   drop   no M7 obstruction at all
#   cut    the file ends in the middle of the obstructions

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fault", choices=("bloat", "drop", "cut"), default="bloat")
args = parser.parse_args()

with open(args.source) as stream:
    lines = stream.read().splitlines()

size = None
section = False
skipping = False
planted = False
copy = []
for line in lines:
    words = line.replace(";", " ; ").split()
    if words[:1] == ["SIZE"]:
        size = (words[1], words[3])
    elif words == ["OBS"]:
        section = True
        if args.fault == "cut":
            copy += [line, "    LAYER M1 ;"]
            planted = True
            break
    elif section and words[:1] == ["LAYER"]:
        skipping = words[1] == "M7"
    elif section and words == ["END"]:
        if args.fault == "bloat" and size:
            copy += ["    LAYER M7 ;", f"     RECT  0 0 {size[0]} {size[1]} ;"]
        section = skipping = False
        planted = True
    if not skipping:
        copy.append(line)

if not planted or size is None:
    sys.exit(f"spoil_abstract: no size or obstructions in {args.source}")
with open(args.target, "w") as stream:
    stream.write("\n".join(copy) + "\n")
print(f"spoil_abstract: {args.fault} fault planted in {args.target}")
