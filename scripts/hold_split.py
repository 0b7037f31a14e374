#!/usr/bin/env python3
#===========================================================================
# hold_split.py
# Clock split, uncommon latency and derate cost of hold paths
#===========================================================================

import argparse
import re
import sys

TITLE = re.compile(r"^===== (\S+) (\S+) (\S+) (graded|clock-underated|underated)$")
POINT = re.compile(r"^\s*(?:[\d.-]+\s+){0,2}([\d.-]+)\s+([\d.-]+)\s+[v^]\s+(\S+)\s+\(")
SLACK = re.compile(r"^\s*([\d.-]+)\s+slack")
CRPR = re.compile(r"^\s*([\d.-]+)\s+[\d.-]+\s+clock reconvergence pessimism")


class Fail(Exception):
    pass


def read_paths(path):
    paths = {}
    title = None
    lines = []
    with open(path) as stream:
        for line in stream:
            match = TITLE.match(line.strip())
            if match:
                if title:
                    paths[title] = lines
                title = match.groups()
                lines = []
            elif title:
                lines.append(line.rstrip("\n"))
    if title:
        paths[title] = lines
    if not paths:
        raise Fail(f"{path} holds no path")
    return paths


def split_path(lines):
    """Launch clock points, capture clock points, slack, CRPR and corner.

    The launch clock ends at the first register output or at the input
    delay of a port, whose clock is that of its reference register.
    """
    launch, capture = [], []
    part = "launch"
    slack = crpr = corner = None
    for line in lines:
        if line.startswith("Corner:"):
            corner = line.split()[1]
        elif "data arrival time" in line and part != "capture":
            part = "capture"
        elif "input external delay" in line and part == "launch":
            part = "data"
        match = POINT.match(line)
        if match:
            pin, time = match.group(3), float(match.group(2))
            if part == "launch" and re.search(r"/(Q|QN)$", pin):
                part = "data"
            if part == "launch":
                launch.append((pin, time))
            elif part == "capture":
                capture.append((pin, time))
        match = CRPR.match(line)
        if match:
            crpr = float(match.group(1))
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None or not launch or not capture:
        raise Fail("a path without launch clock, capture clock or slack")
    return launch, capture, slack, crpr, corner


def main():
    parser = argparse.ArgumentParser(description="Clock split of hold paths")
    parser.add_argument("report")
    parser.add_argument("--run", default="this run")
    args = parser.parse_args()
    try:
        paths = read_paths(args.report)
        rows = []
        for (group, start, pin, state), lines in paths.items():
            if state != "graded":
                continue
            launch, capture, slack, crpr, corner = split_path(lines)
            launch_pins = {name: time for name, time in launch}
            common = None
            for name, time in capture:
                if name in launch_pins:
                    common = name
            if common is None:
                raise Fail(f"no common clock pin for {pin}")
            launch_split = launch_pins[common]
            capture_split = dict(capture)[common]
            others = {}
            for other in ("clock-underated", "underated"):
                key = (group, start, pin, other)
                if key not in paths:
                    raise Fail(f"no {other} report for {pin}")
                others[other] = split_path(paths[key])[2]
            rows.append((group, start, pin, corner, slack, common, launch_split, capture_split,
                         launch[-1][1] - launch_split, capture[-1][1] - capture_split, crpr,
                         others["clock-underated"] - slack, others["underated"] - others["clock-underated"]))
    except (Fail, OSError) as fault:
        print(f"hold_split: FAIL, {fault}")
        return 1

    print(f"Worst hold path of each class ({args.run}), times in ps")
    for row in rows:
        (group, start, pin, corner, slack, common, launch_split, capture_split,
         launch_rest, capture_rest, crpr, clock_cost, data_cost) = row
        print(f"{group} from {start}: {pin} at {corner}, slack {slack:.1f}")
        print(f"    clock paths split after {common}: launch {launch_split:.1f}, capture {capture_split:.1f}")
        print(f"    below the split: launch {launch_rest:.1f}, capture {capture_rest:.1f},"
              f" capture later by {capture_rest - launch_rest:.1f}")
        print(f"    reconvergence credit {crpr if crpr is not None else 0:.1f},"
              f" clock derates cost {clock_cost:.1f}, data derates cost {data_cost:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
