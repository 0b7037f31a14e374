#!/usr/bin/env python3
#===========================================================================
# grade_classes.py
# Failing endpoints grouped by start and end group
#===========================================================================

import argparse
import re
import statistics
import sys

FIGURES = (r"endpoint=(?P<endpoint>\S+) start=(?P<start>\S+) slack=(?P<slack>-?\d+\.\d) "
           r"depth=(?P<depth>\d+) lvt=(?P<lvt>\d+) slvt=(?P<slvt>\d+) rvt=(?P<rvt>\d+) "
           r"distance=(?P<distance>\d+\.\d)")
FAIL_LINE = re.compile(r"^fail " + FIGURES + r"$")
KNOWN_LINE = re.compile(r"^known class=(?P<class>\w+) item=(?P<item>\w+) " + FIGURES +
                        r" launch_clock=(?P<launch>-?\d+\.\d|none)"
                        r" capture_clock=(?P<capture>-?\d+\.\d)"
                        r" lead=(?P<lead>-?\d+\.\d|none)$")
HEADER_LINE = re.compile(r"^# (?P<key>[a-z]+): (?P<value>.+)$")
HEADER_KEYS = ("layout", "parasitics", "constraints", "corner", "unannotated", "worst", "failing")

PORT_FAMILIES = ("rx_", "reply_", "ac_", "host_", "reg_", "scan_")


class Fail(Exception):
    pass


#---------------------------------------------------------------------------
# Groups
#---------------------------------------------------------------------------

# Names are first brought to the excerpt groups of grade_classes.tcl (bit
# indices and the synthesis and clock tree suffixes dropped), and a group
# here depends on nothing else, so the first line of every class has its
# worst path in the excerpts.
def plain(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"_copy\d+$", "", name)
    name = re.sub(r"g_bank\[(\d+)\]", r"g_bank<\1>", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"g_bank<(\d+)>", r"g_bank[\1]", name)


def split(name):
    if "/" not in name:
        return None, name
    cell, pin = name.rsplit("/", 1)
    return plain(cell), re.sub(r"\[\d+\]$", "", pin)


def port_group(port):
    for family in PORT_FAMILIES:
        if port.startswith(family):
            return "ports " + family + "*"
    return "port " + plain(port)


def bank_free(cell):
    return re.sub(r"g_bank\[\d+\]", "g_bank[*]", cell)


def register(cell):
    return re.sub(r"\[\*\]$", "", cell)


def start_group(name):
    cell, pin = split(name)
    if cell is None:
        return port_group(pin)
    if cell.endswith(".u_macro"):
        return "macro " + bank_free(cell)
    return register(bank_free(cell))


# A clock gate's enable is its own group, per gate and per argument bank
def end_group(name):
    cell, pin = split(name)
    if cell is None:
        return port_group(pin)
    if pin == "ENA":
        return re.sub(r"\.u_cell$", "", cell) + " ENA"
    if cell.endswith(".u_macro"):
        return "macro " + bank_free(cell) + " " + pin
    cell = register(bank_free(cell))
    return cell if pin == "D" else cell + " " + pin


#---------------------------------------------------------------------------
# Input
#---------------------------------------------------------------------------

def read_lines(path):
    header, failing, known = {}, [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            for pattern, found in ((FAIL_LINE, failing), (KNOWN_LINE, known)):
                match = pattern.match(line)
                if match:
                    found.append(match.groupdict())
                    break
            else:
                match = HEADER_LINE.match(line)
                if not match or match["key"] not in HEADER_KEYS:
                    raise Fail(f"{path}:{number}: cannot parse line: {line!r}")
                header[match["key"]] = match["value"]
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise Fail(f"{path}: no header line for {', '.join(missing)}")
    if int(header["failing"]) != len(failing):
        raise Fail(f"{path}: header gives {header['failing']} failing endpoints, "
                   f"{len(failing)} lines found")
    for entry in failing + known:
        for key in ("slack", "distance"):
            entry[key] = float(entry[key])
        for key in ("depth", "lvt", "slvt", "rvt"):
            entry[key] = int(entry[key])
    return header, failing, known


#---------------------------------------------------------------------------
# Tables
#---------------------------------------------------------------------------

def table(heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values, form):
    low, high = min(values), max(values)
    return form.format(low) if low == high else (form + " to " + form).format(low, high)


def vt_mix(entries):
    counts = [sum(entry[key] for entry in entries) for key in ("lvt", "slvt", "rvt")]
    total = sum(counts)
    if not total:
        return "none"
    return "/".join(str(round(100 * count / total)) for count in counts)


def class_rows(failing):
    classes = {}
    for entry in failing:
        key = (start_group(entry["start"]), end_group(entry["endpoint"]))
        classes.setdefault(key, []).append(entry)
    rows = []
    for (start, end), entries in sorted(classes.items(), key=lambda item: min(e["slack"] for e in item[1])):
        slacks = [entry["slack"] for entry in entries]
        rows.append((f"{start} -> {end}", len(entries), f"{min(slacks):.1f}",
                     f"{statistics.median(slacks):.1f}",
                     span([entry["depth"] for entry in entries], "{}"),
                     vt_mix(entries),
                     span([entry["distance"] for entry in entries], "{:.0f}"),
                     min(entries, key=lambda entry: entry["slack"])["endpoint"]))
    return rows


def known_rows(known):
    return [(entry["class"], entry["item"], entry["start"], entry["endpoint"], f"{entry['slack']:.1f}",
             entry["depth"], f"{entry['lvt']}/{entry['slvt']}/{entry['rvt']}", f"{entry['distance']:.1f}",
             entry["launch"], entry["capture"], entry["lead"])
            for entry in known]


def main():
    parser = argparse.ArgumentParser(description="Classes of failing endpoints from grade_classes.tcl")
    parser.add_argument("endpoints", help="endpoints.txt of one corner")
    parser.add_argument("--worst", type=int, default=10, help="failing endpoints to list")
    arguments = parser.parse_args()
    try:
        header, failing, known = read_lines(arguments.endpoints)
    except (Fail, OSError, ValueError) as error:
        print(f"FAIL grade_classes: {error}")
        return 1

    for key in HEADER_KEYS:
        print(f"{key}: {header[key]}")

    print("\nClasses, slacks in ps, Vt mix in % of the cells as LVT/SLVT/RVT, distance in um\n")
    if failing:
        print(table(("Class", "Count", "Worst", "Median", "Depth", "Vt mix", "Distance", "Worst endpoint"),
                    class_rows(failing)))
    else:
        print("no failing endpoint")

    print(f"\nWorst {arguments.worst} failing endpoints\n")
    if failing:
        print(table(("Endpoint", "Start", "Slack", "Depth", "L/SL/R", "Distance"),
                    [(entry["endpoint"], entry["start"], f"{entry['slack']:.1f}", entry["depth"],
                      f"{entry['lvt']}/{entry['slvt']}/{entry['rvt']}", f"{entry['distance']:.1f}")
                     for entry in failing[:arguments.worst]]))
    else:
        print("no failing endpoint")

    print("\nKnown classes, worst path of each item, clock arrivals in ps\n")
    if not known:
        print("FAIL grade_classes: no known class measured")
        return 1
    print(table(("Class", "Item", "Start", "Endpoint", "Slack", "Depth", "L/SL/R", "Distance",
                 "Launch clock", "Capture clock", "Lead"), known_rows(known)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
