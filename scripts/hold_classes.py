#!/usr/bin/env python3
#===========================================================================
# hold_classes.py
# Hold cells of a layout by endpoint class and stage
#===========================================================================

import argparse
import collections
import os
import re
import sys

HOLD_NAME = re.compile(r"^hold(\d+|_driver_\w+)$")
HOLD_MASTER = re.compile(r"^(HB|BUF)")
INPUT_BUFFER = re.compile(r"^input\d+$")
OUTPUT_BUFFER = re.compile(r"^output\d+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
SCOREBOARD = "u_engine.u_scoreboard."
CONE_LIMIT = 20000
INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers|hold at drivers, \w+ round \w+: (\d+) cells")

# In order of precedence: a hold cell whose fan-out reaches endpoints of
# several classes counts in the first of them. A port class is a chain
# from an input port (or its buffer) or to an output port.
CLASSES = [
    ("scoreboard", "scoreboard (u_engine.u_scoreboard)"),
    ("macro", "macro inputs"),
    ("scan", "scan stitches (SI)"),
    ("port", "ports"),
    ("rest", "rest"),
]

# Stages in flow order: database, log
STAGES = [
    ("5_cts", "5_cts.def", "5_cts.log"),
    ("6_route", "6_route.def", "6_route.log"),
    ("7_eco_first", "7_eco_first.def", "7_eco_first.log"),
    ("7_eco", "7_eco.def", "7_eco.log"),
]


class Fail(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise Fail("no pin directions in the LEF files")
    return directions, blocks


def read_components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[plain(words[1])] = words[2]
    if not cells:
        raise Fail(f"{path} has no COMPONENTS section")
    return cells


def read_nets(path):
    """Pins of every net, without its wires."""
    nets = {}
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    inside = False
    name = None
    pins = None
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS"):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                name = plain(words[1])
                pins = []
                nets[name] = pins
                text = words[2] if len(words) > 2 else ""
            if pins is None:
                continue
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for inst, pin in pin_pattern.findall(head[0]):
                pins.append((plain(inst), plain(pin)))
            if len(head) > 1:
                pins = None
    if not nets:
        raise Fail(f"{path} has no NETS section")
    return nets


def inserted_by_log(path):
    with open(path) as stream:
        return sum(int(first or second) for first, second in INSERTED.findall(stream.read()))


def hold_names(cells):
    return {name for name, master in cells.items() if HOLD_NAME.match(name)}


def classify(final_def, lefs):
    directions, blocks = read_lef_directions(lefs)
    cells = read_components(final_def)
    nets = read_nets(final_def)

    holds = hold_names(cells)
    odd = sorted(f"{name} ({cells[name]})" for name in holds if not HOLD_MASTER.match(cells[name]))
    if odd:
        raise Fail(f"{len(odd)} hold cells that are no buffer, first {odd[0]}")

    # Driver and loads of each net
    driver_of = {}
    loads_of = {}
    outputs_of = collections.defaultdict(list)
    net_of_input = {}
    for net, pins in nets.items():
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                loads.append(("PIN", pin))
                continue
            master = cells.get(inst)
            if master is None:
                raise Fail(f"net {net} names the cell {inst}, which is not placed")
            direction = directions.get((master, pin))
            if direction is None:
                raise Fail(f"no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
                outputs_of[inst].append(net)
            else:
                loads.append((inst, pin))
                if inst in holds:
                    net_of_input[inst] = net
        loads_of[net] = loads

    # A net with a port and no cell driver is driven by an input port, and
    # any other port on a net is an output
    for net, loads in loads_of.items():
        if net not in driver_of:
            ports = [pin for inst, pin in loads if inst == "PIN"]
            if ports:
                driver_of[net] = ("PIN", ports[0])
                loads_of[net] = [load for load in loads if load != ("PIN", ports[0])]

    def is_endpoint(inst):
        return inst == "PIN" or cells[inst] in blocks or SEQUENTIAL.match(cells[inst])

    def chain_source(name):
        seen = set()
        while name in holds and name not in seen:
            seen.add(name)
            net = net_of_input.get(name)
            if net is None or net not in driver_of:
                raise Fail(f"hold cell {name} has an undriven input")
            name = driver_of[net][0]
        return name

    # Endpoints in the fan-out of a hold cell, through its chain and on
    # through buffers and logic to registers, macros and output ports
    def chain_ends(name):
        ends = set()
        stack = [name]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            if len(seen) > CONE_LIMIT:
                raise Fail(f"the fan-out of hold cell {name} passes {CONE_LIMIT} cells")
            if not outputs_of.get(inst):
                raise Fail(f"cell {inst} in the fan-out of hold cell {name} drives no net")
            for net in outputs_of[inst]:
                for load, pin in loads_of[net]:
                    if is_endpoint(load):
                        ends.add((load, pin))
                    else:
                        stack.append(load)
        if not ends:
            raise Fail(f"hold cell {name} reaches no endpoint")
        return ends

    def end_class(inst, pin):
        if inst == "PIN" or OUTPUT_BUFFER.match(inst):
            return "port"
        if cells[inst] in blocks:
            return "macro"
        if pin == "SI" and cells[inst].startswith("SDF"):
            return "scan"
        if inst.startswith(SCOREBOARD):
            return "scoreboard"
        return "rest"

    result = {}
    from_port = set()
    mixed = 0
    detail = {key: collections.Counter() for key, _ in CLASSES}
    for name in holds:
        ends = chain_ends(name)
        source = chain_source(name)
        kinds = {end_class(inst, pin) for inst, pin in ends}
        if source == "PIN" or INPUT_BUFFER.match(source):
            kinds.add("port")
            from_port.add(name)
        kind = next((key for key, _ in CLASSES if key in kinds), "rest")
        mixed += len(kinds) > 1
        result[name] = kind
        inside = [inst for inst, pin in ends if end_class(inst, pin) == kind]
        detail[kind][register_group(min(inside) if inside else source)] += 1
    return cells, result, mixed, detail, from_port


def register_group(name):
    """Hierarchy of a register without indices, to two levels below the top."""
    if name == "PIN":
        return "port"
    words = re.sub(r"\[\d+\]", "", name.split("$")[0]).split(".")
    return ".".join(words[:3] if name.startswith(SCOREBOARD) else words[:2])


def stage_of(build, holds):
    """Stage that first holds each hold cell's name."""
    stage = {}
    logged = {}
    before = hold_names(read_components(os.path.join(build, "4_place.def")))
    if before:
        raise Fail(f"the placed layout already holds {len(before)} hold cells")
    for tag, database, log in STAGES:
        names = hold_names(read_components(os.path.join(build, database)))
        for name in names - before:
            stage.setdefault(name, tag)
        gone = before - names
        if gone:
            raise Fail(f"{len(gone)} hold cells of an earlier stage are gone in {database}")
        before = names
        logged[tag] = inserted_by_log(os.path.join(build, log))
    missing = set(holds) - set(stage)
    if missing:
        raise Fail(f"{len(missing)} hold cells of the final layout appear in no stage")
    return stage, logged


def main():
    parser = argparse.ArgumentParser(description="Hold cells of a layout by endpoint class and stage")
    parser.add_argument("--build", required=True, help="build folder with the stage DEFs and logs")
    parser.add_argument("--final", help="final DEF, by default 8_final.def in the build folder")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", default="this run")
    args = parser.parse_args()
    final = args.final or os.path.join(args.build, "8_final.def")

    try:
        for path in [final] + args.lef:
            if not os.path.exists(path):
                raise Fail(f"no file {path}")
        cells, kinds, mixed, detail, from_port = classify(final, args.lef)
        stages, logged = stage_of(args.build, kinds)
    except Fail as fault:
        print(f"hold_classes: FAIL, {fault}")
        return 1

    tags = [tag for tag, _, _ in STAGES]
    table = collections.Counter((kinds[name], stages[name]) for name in kinds)
    print(f"Hold cells of {final} ({args.run}) by endpoint class and inserting stage")
    print(f"{'class':<44}" + "".join(f"{tag:>12}" for tag in tags) + f"{'total':>8}{'from port':>11}")
    for key, label in CLASSES:
        row = [table[(key, tag)] for tag in tags]
        ported = sum(1 for name in from_port if kinds[name] == key)
        print(f"{label:<44}" + "".join(f"{count:>12,}" for count in row) + f"{sum(row):>8,}{ported:>11,}")
    column = [sum(table[(key, tag)] for key, _ in CLASSES) for tag in tags]
    print(f"{'total':<44}" + "".join(f"{count:>12,}" for count in column) + f"{sum(column):>8,}")
    print(f"{'inserted by the stage log (RSZ-0032)':<44}" + "".join(f"{logged[tag]:>12,}" for tag in tags)
          + f"{sum(logged.values()):>8,}")

    masters = collections.Counter(cells[name] for name in kinds)
    print("masters: " + ", ".join(f"{master} {count:,}" for master, count in sorted(masters.items())))
    print(f"hold cells whose endpoints fall in more than one class: {mixed:,}")
    for key, label in CLASSES:
        groups = detail[key].most_common(8)
        print(f"{label} by first endpoint: " + ", ".join(f"{group} {count:,}" for group, count in groups))

    status = 0
    for tag in tags:
        if column[tags.index(tag)] != logged[tag]:
            print(f"hold_classes: FAIL, {tag} adds {column[tags.index(tag)]:,} hold cells by name and its log {logged[tag]:,}")
            status = 1
    if not status:
        print(f"hold_classes: PASS, {sum(column):,} hold cells, each stage's count equal to its log")
    return status


if __name__ == "__main__":
    sys.exit(main())
