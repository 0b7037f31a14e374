#!/usr/bin/env python3
# ===========================================================================
# timing_excerpts.py
# Worst paths of each mode and corner
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

LABELS = {
    "clock source latency",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "input external delay",
    "output external delay",
    "library setup time",
    "library hold time",
    "clock gating setup time",
    "clock gating hold time",
    "max_delay",
    "min_delay",
    "data required time",
}

CELL_PIN = re.compile(r"^(\S+)/([^/\s]+) \((\S+)\)$")
PORT = re.compile(r"^(\S+) \((in|out)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report parsing
# ---------------------------------------------------------------------------

# Right edges of the number columns, start of the description
def columns(header):
    edges = {}
    for word in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        at = header.find(word)
        if at < 0:
            raise ReportError(f"column header without {word}: {header!r}")
        edges[word] = at + len(word)
    edges["Description"] = header.find("Description")
    if edges["Description"] < 0:
        raise ReportError(f"column header without Description: {header!r}")
    return edges


def number(text, line):
    text = text.strip()
    if not text:
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"cannot read {text!r} in line {line!r}")


def row(line, edges):
    start = 0
    values = {}
    for word in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        values[word] = number(line[start:edges[word]], line)
        start = edges[word]
    text = line[edges["Description"]:].strip()
    edge = line[start:edges["Description"]].strip()
    if edge not in ("", "^", "v"):
        raise ReportError(f"cannot read the edge in line {line!r}")
    if not text:
        raise ReportError(f"line without a description: {line!r}")

    match = CELL_PIN.match(text)
    if match:
        kind = "pin"
        name, pin, cell = match.groups()
    elif PORT.match(text):
        kind = "port"
        name, pin, cell = PORT.match(text).group(1), None, None
    elif CLOCK_EDGE.match(text) or text in LABELS or text == "data arrival time":
        kind = "label"
        name, pin, cell = text, None, None
    else:
        raise ReportError(f"cannot read line {line!r}")
    return {"kind": kind, "name": name, "pin": pin, "cell": cell,
            "fanout": values["Fanout"], "time": values["Time"], "text": text}


def split_paths(text):
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def header_name(block, key):
    match = re.search(rf"^{key}: (\S+)", block, re.M)
    if not match:
        raise ReportError(f"path without a {key} line")
    return match.group(1)


def parse_path(block):
    start = header_name(block, "Startpoint")
    end = header_name(block, "Endpoint")
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    kind = re.search(r"^Path Type: (max|min)$", block, re.M)
    if not group or not kind:
        raise ReportError(f"path {start} -> {end} without its group or type")

    lines = block.splitlines()
    header = next((i for i, line in enumerate(lines) if line.startswith("Fanout")), None)
    if header is None or not lines[header + 1].startswith("---"):
        raise ReportError(f"path {start} -> {end} without its column header")
    edges = columns(lines[header])

    arrival = []
    for line in lines[header + 2:]:
        if not line.strip():
            break
        entry = row(line, edges)
        arrival.append(entry)
        if entry["text"] == "data arrival time":
            break
    if not arrival or arrival[-1]["text"] != "data arrival time":
        raise ReportError(f"path {start} -> {end} is cut short before its arrival time")

    slack = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        raise ReportError(f"path {start} -> {end} without a slack line")

    cells = data_cells(arrival[:-1], start, end)
    return {"start": start, "end": end, "group": group.group(1), "type": kind.group(1),
            "slack": slack, "cells": cells}


# Cells from the launch pin to the capture pin
def data_cells(rows, start, end):
    external = [i for i, entry in enumerate(rows) if entry["text"] == "input external delay"]
    if external:
        first = next((i for i in range(external[-1] + 1, len(rows))
                      if rows[i]["kind"] == "port" and rows[i]["name"] == start), None)
    else:
        marks = [i for i, entry in enumerate(rows) if entry["kind"] == "pin" and entry["name"] == start]
        first = marks[-1] if marks else None
    if first is None:
        raise ReportError(f"cannot find the launch of {start} in its path")

    last = rows[-1]
    if last["kind"] not in ("pin", "port") or last["name"] != end:
        raise ReportError(f"path {start} -> {end} does not end at its endpoint")

    cells = []
    for entry in rows[first + 1:-1]:
        if entry["kind"] != "pin" or entry["fanout"] is None:
            raise ReportError(f"unexpected line in the data path of {start}: {entry['text']!r}")
        cells.append(entry["cell"])
    return cells


def read_report(path, least=1):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    paths = [parse_path(block) for block in split_paths(path.read_text())]
    if len(paths) < least:
        raise ReportError(f"{path} holds {len(paths)} paths, {least} needed")
    return sorted(paths, key=lambda item: item["slack"])


# ---------------------------------------------------------------------------
# Excerpt
# ---------------------------------------------------------------------------

def flavours(cells):
    counts = {name: 0 for name in FLAVOURS.values()}
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
        if not match:
            raise ReportError(f"cell {cell} on a data path has no threshold flavour")
        counts[FLAVOURS[match.group(1)]] += 1
    return counts


def table(rows):
    heads = ["path", "mode", "corner", "check", "slack ps", "depth", "LVT", "SLVT", "RVT",
             "startpoint", "endpoint"]
    cells = [heads] + rows
    widths = [max(len(str(line[i])) for line in cells) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for line in rows:
        out.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def excerpt_row(label, mode, corner, path):
    counts = flavours(path["cells"])
    check = "setup" if path["type"] == "max" else "hold"
    if path["group"] == "path delay":
        check = "max delay" if path["type"] == "max" else "min delay"
    return [label, mode, corner, check, f"{path['slack'] * 1000:.1f}", len(path["cells"]),
            counts["LVT"], counts["SLVT"], counts["RVT"], path["start"], path["end"]]


# Inputs named in the own report's header
def loop_inputs(path):
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^# (\w+): (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2)
    for key in ("layout", "parasitics", "liberty", "constraints", "unannotated", "worst_setup_ns"):
        if key not in found:
            raise ReportError(f"{path} does not name its {key}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path,
                        help="the sign-off run's design folder, such as build/signoff/ame")
    parser.add_argument("--loop", required=True, type=Path,
                        help="the project's own report of the scoreboard loop")
    parser.add_argument("--run", default="this run", help="run name for the table titles")
    args = parser.parse_args()

    timing = args.signoff / "timing"
    try:
        func_setup = read_report(timing / "func/SS/setup.rpt", least=5)
        func_hold = read_report(timing / "func/FF/hold.rpt")
        shift_setup = read_report(timing / "shift/SS/setup.rpt")
        shift_hold = read_report(timing / "shift/FF/hold.rpt")

        rows = [excerpt_row(f"setup {rank}", "func", "SS", path)
                for rank, path in enumerate(func_setup[:5], 1)]
        rows.append(excerpt_row("hold 1", "func", "FF", func_hold[0]))
        rows.append(excerpt_row("setup 1", "shift", "SS", shift_setup[0]))
        rows.append(excerpt_row("hold 1", "shift", "FF", shift_hold[0]))

        if not args.loop.is_file():
            raise ReportError(f"no report {args.loop}")
        inputs = loop_inputs(args.loop)
        loop = []
        for block in split_paths(args.loop.read_text()):
            loop.append(parse_path(block))
        if len(loop) != 2:
            raise ReportError(f"{args.loop} holds {len(loop)} paths, 2 needed")
        loop_rows = [excerpt_row("from an entry address", "func", "SS", loop[0]),
                     excerpt_row("from the stage register", "func", "SS", loop[1])]
    except ReportError as error:
        print(f"timing_excerpts: FAIL, {error}")
        return 1

    print(f"Sign-off's own reports, {args.run} ({timing})")
    print()
    print(table(rows))
    print()
    print("Sign-off's reports list the five worst paths of each path group, and the")
    print("rows take the worst of all groups together. Depth counts the cells from")
    print("the launch pin to the capture pin, buffers included, and the flavour")
    print("columns count the same cells.")
    print()
    print(f"Scoreboard allocate loop, the project's own timing run, {args.run}")
    print()
    print(table(loop_rows))
    print()
    print("These two rows are not sign-off's. They come from a timing run of the")
    print("project's own, with the worst path from each side of the address compare")
    print("into the registers and clock gates that the allocate-or-hold decision loads.")
    print(f"Layout: {inputs['layout']}")
    print(f"Parasitics: {inputs['parasitics']}")
    print(f"Liberty: {inputs['liberty']}")
    print(f"Constraints: {inputs['constraints']}")
    print(f"Parasitic annotation: {inputs['unannotated']}")
    print(f"Worst setup slack of the whole design in the same run: "
          f"{float(inputs['worst_setup_ns']) * 1000:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
