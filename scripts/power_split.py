#!/usr/bin/env python3
#===========================================================================
# power_split.py
# Sign-off power by kind of cell, and macro enables
#===========================================================================

import argparse
import collections
import json
import os
import re
import sys

# Kind of each instance by name and cell, first match wins
KINDS = [
    ("macro", None, r"^fakeram"),
    ("clock-buffer", r"^(clkbuf_|clkload|clk_root|reg_clk_root|macro_clock)", None),
    ("clock-gate", None, r"^ICG"),
    ("flip-flop", None, r"^(SDF|DFF)"),
    ("hold", r"^hold(\d+|_driver_\w+)$", None),
    ("repair-buffer", r"^(rebuffer|load_slew)\d+$", None),
    ("port-buffer", r"^(input|output)\d+$", None),
    ("enable-buffer", r"^scan_enable_", None),
    ("fill", None, r"^(FILLER|DECAP|TAPCELL)"),
    ("logic", None, None),
]
LABELS = {
    "macro": "macros (Liberty)",
    "clock-buffer": "clock tree buffers",
    "clock-gate": "clock gates",
    "flip-flop": "flip-flops",
    "logic": "logic and tie cells",
    "hold": "hold cells",
    "repair-buffer": "repair buffers and inverters",
    "port-buffer": "port buffers",
    "enable-buffer": "scan enable buffers",
    "fill": "fill, decaps and taps",
}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\.ce_in\)" \{(\S+) (\S+)\}')


class Fail(Exception):
    pass


def kind_of(name, cell):
    for kind, name_pattern, cell_pattern in KINDS:
        if name_pattern and not re.match(name_pattern, name):
            continue
        if cell_pattern and not re.match(cell_pattern, cell):
            continue
        return kind
    raise Fail(f"no kind for {name} ({cell})")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind of cell")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the design")
    parser.add_argument("--run", default="this run")
    args = parser.parse_args()
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    report_path = os.path.join(args.signoff, "report.json")
    activity_path = os.path.join(args.signoff, "activity", "activity.tcl")

    try:
        power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        macros = {}
        with open(table_path) as stream:
            header = stream.readline().split()
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Fail(f"{table_path} has the header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Fail(f"{table_path} line {number} has {len(fields)} fields")
                name, cell = fields[:2]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise Fail(f"{table_path} line {number}: the parts do not add up to the total")
                kind = kind_of(name, cell)
                entry = power[kind]
                entry[0] += internal
                entry[1] += switching
                entry[2] += leakage
                entry[3] += 1
                if kind == "macro":
                    macros[name] = (cell, total)
        with open(report_path) as stream:
            figures = json.load(stream)["figures"]
        for key in ("power_mw", "macro_power_mw"):
            if key not in figures:
                raise Fail(f"{report_path} has no figure {key}")
        enables = {}
        with open(activity_path) as stream:
            for line in stream:
                match = ACTIVITY.match(line)
                if match:
                    enables[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        missing = sorted(set(macros) - set(enables))
        if missing:
            raise Fail(f"no ce_in activity for {missing[0]}")
    except (Fail, OSError, ValueError, KeyError) as fault:
        print(f"power_split: FAIL, {fault}")
        return 1

    listed = sum(sum(entry[:3]) for entry in power.values()) * 1e3
    added = figures["power_mw"] - listed
    macro_listed = sum(power["macro"][:3]) * 1e3

    print(f"Power of {args.run} on the sign-off workload at TT, in mW")
    print(f"{'kind':<32}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>8}")
    for kind in ["macro", "clock-buffer", "clock-gate", "flip-flop", "logic", "hold", "repair-buffer",
                 "enable-buffer", "port-buffer", "fill"]:
        internal, switching, leakage, count = power[kind]
        total = (internal + switching + leakage) * 1e3
        print(f"{LABELS[kind]:<32}{count:>8,}{internal * 1e3:>10.3f}{switching * 1e3:>11.3f}"
              f"{leakage * 1e3:>9.3f}{total:>9.3f}{100 * total / figures['power_mw']:>7.1f}%")
    print(f"{'macros, added to Liberty':<32}{'':>8}{'':>10}{'':>11}{'':>9}{added:>9.3f}"
          f"{100 * added / figures['power_mw']:>7.1f}%")
    print(f"{'total (report.json power_mw)':<32}{'':>8}{'':>10}{'':>11}{'':>9}{figures['power_mw']:>9.3f}")
    print(f"macros: {macro_listed:.3f} mW from Liberty and {added:.3f} mW added,"
          f" {macro_listed + added:.3f} mW against report.json macro_power_mw {figures['macro_power_mw']:.3f}")

    print(f"{'macro':<40}{'cell':<18}{'mW':>7}{'ce_in high':>12}{'toggles/s':>12}")
    for name in sorted(macros):
        cell, total = macros[name]
        rate, high = enables[name]
        print(f"{name:<40}{cell:<18}{total * 1e3:>7.3f}{100 * high:>11.1f}%{rate:>12.3g}")

    if abs(macro_listed + added - figures["macro_power_mw"]) > 0.01:
        print("power_split: FAIL, the table and the added power do not make the report's macro power")
        return 1
    print("power_split: PASS, every instance has its kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
