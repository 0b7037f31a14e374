#!/usr/bin/env python3
# ===========================================================================
# check_manifest.py
# Rebuilt hand-off views against the release manifest
# ===========================================================================

"""Compare every view of a manifest with the one just built.

Usage: check_manifest.py --manifest release/manifest.txt --built build/handoff
"""

import argparse
import os
import sys

from release_manifest import digest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--built", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.manifest):
        print(f"check_manifest: FAIL, no manifest {args.manifest}")
        return 1

    rows = []
    with open(args.manifest) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "view":
                continue
            if len(words) < 4 or len(words[3]) != 64:
                print(f"check_manifest: FAIL, line {number} of {args.manifest} can't be read: {line.strip()}")
                return 1
            rows.append((words[0], int(words[2]), words[3]))
    if not rows:
        print(f"check_manifest: FAIL, {args.manifest} lists no view")
        return 1

    failed = 0
    for name, size, sha in rows:
        built = os.path.join(args.built, name)
        if not os.path.isfile(built):
            print(f"FAIL {name}: not built in {args.built}")
            failed += 1
            continue
        got = digest(built)
        if got != sha or os.path.getsize(built) != size:
            print(f"FAIL {name}: {got[:16]} ({os.path.getsize(built)} bytes), the manifest gives {sha[:16]} ({size} bytes)")
            failed += 1
        else:
            print(f"PASS {name}: {got[:16]}")
    if failed:
        print(f"check_manifest: FAIL, {failed} of {len(rows)} views differ from the manifest")
        return 1
    print(f"check_manifest: PASS, all {len(rows)} views equal their manifest hashes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
