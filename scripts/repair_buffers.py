#!/usr/bin/env python3
#===========================================================================
# repair_buffers.py
# Added buffers of a layout by stage and reason
#===========================================================================

import argparse
import collections
import os
import re
import sys

from hold_classes import Fail, read_components

# Stages in flow order
STAGES = ["4_place", "5_cts", "6_route", "7_eco_first", "7_eco"]

# Each name the layout steps give, and the stage, set the reason
REASONS = [
    ("port", r"^(input|output)\d+$", None, "port buffers"),
    ("tree", r"^(clkbuf_|clkload|clk_root|reg_clk_root|macro_clock)", None, "clock tree"),
    ("placement", r"^rebuffer\d+$", "4_place", "limits, timing-driven global placement"),
    ("setup", r"^rebuffer\d+$", None, "setup repair"),
    ("slew", r"^load_slew\d+$", None, "slew and load (repair_design)"),
    ("other", r"^(split|max_cap|max_length|wire)\d+$", None, "other limits"),
    ("enable", r"^scan_enable_", None, "scan enable tree (flow)"),
]

# Messages of design repair that name a limit
LIMIT_MESSAGE = re.compile(r"RSZ-00(34|35|36|37)\] Found (\d+) (\w+) violations")


def reason_of(name, stage):
    for key, pattern, only, _ in REASONS:
        if re.match(pattern, name) and (only is None or only == stage):
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description="Added buffers by stage and reason")
    parser.add_argument("--build", required=True)
    parser.add_argument("--final", help="final DEF, by default 8_final.def in the build folder")
    parser.add_argument("--run", default="this run")
    args = parser.parse_args()
    final = args.final or os.path.join(args.build, "8_final.def")

    try:
        first_seen = {}
        previous = set()
        removed = collections.Counter()
        for stage in STAGES:
            cells = read_components(os.path.join(args.build, stage + ".def"))
            names = {name for name in cells if reason_of(name, "any") or reason_of(name, stage)}
            for name in names - previous:
                first_seen[name] = stage
            for name in previous - names:
                removed[reason_of(name, first_seen[name])] += 1
            previous = names
        cells = read_components(final)
        limits = collections.Counter()
        for stage in STAGES:
            with open(os.path.join(args.build, stage + ".log")) as stream:
                for _, count, kind in LIMIT_MESSAGE.findall(stream.read()):
                    limits[(stage, kind)] += int(count)
    except (Fail, OSError) as fault:
        print(f"repair_buffers: FAIL, {fault}")
        return 1

    table = collections.Counter()
    delay_cells = collections.Counter()
    unknown = []
    for name, master in cells.items():
        if not (reason_of(name, "any") or name in first_seen):
            continue
        if name not in first_seen:
            unknown.append(name)
            continue
        reason = reason_of(name, first_seen[name])
        table[(reason, first_seen[name])] += 1
        if master.startswith("HB"):
            delay_cells[reason] += 1
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            unknown.append(f"{name} ({master})")

    print(f"Added buffers and inverters of {final} ({args.run}) by reason and stage that added them")
    print(f"{'reason':<42}" + "".join(f"{stage:>12}" for stage in STAGES) + f"{'total':>8}{'HB cells':>10}{'removed':>9}")
    for key, _, _, label in REASONS:
        row = [table[(key, stage)] for stage in STAGES]
        print(f"{label:<42}" + "".join(f"{count:>12,}" for count in row)
              + f"{sum(row):>8,}{delay_cells[key]:>10,}{removed[key]:>9,}")
    print("limit violations found by design repair: "
          + ", ".join(f"{stage} {kind} {count}" for (stage, kind), count in sorted(limits.items())))
    if unknown:
        print(f"repair_buffers: FAIL, {len(unknown)} added cells of no stage or no buffer, first {unknown[0]}")
        return 1
    print(f"repair_buffers: PASS, {sum(table.values()):,} added buffers and inverters, each with its stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
