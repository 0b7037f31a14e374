#!/usr/bin/env python3
# ===========================================================================
# spoil_manifest.py
# Manifest copy with one view's hash changed
# ===========================================================================

"""Usage: spoil_manifest.py MANIFEST VIEW COPY"""

import sys


def main():
    source, view, copy = sys.argv[1:4]
    lines = open(source).read().split("\n")
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == view and len(words) >= 4:
            sha = words[3]
            flipped = ("0" if sha[0] != "0" else "1") + sha[1:]
            lines[index] = line.replace(sha, flipped)
            changed += 1
    if changed != 1:
        sys.exit(f"spoil_manifest: {view} stands {changed} times in {source}")
    open(copy, "w").write("\n".join(lines))
    print(f"spoil_manifest: {view}'s hash changed in {copy}")


if __name__ == "__main__":
    main()
