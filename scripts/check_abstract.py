#!/usr/bin/env python3
# ===========================================================================
# check_abstract.py
# Built abstract against the released one, pin for pin
# ===========================================================================

# The block must drop into the chip in the released abstract's place, so its
# outline, pins and pin order must stay exactly as released. Numbers are
# compared as decimals in the file's own units.

import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

REFERENCES = ("release/1.3/ame.lef",)


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------


def statements(path):
    """Yields (line number, words) for each statement of the file."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    pending = []
    start = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending:
            start = number
        pending += words
        # A shape may run over several lines up to its semicolon
        if pending[0] in ("RECT", "POLYGON") and pending[-1] != ";":
            continue
        yield start, pending
        pending = []
    if pending:
        raise ParseError(f"line {start}: statement without its semicolon")


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ParseError(f"{where}: '{text}' is no number") from None


def shape(words, where):
    kind = words[0]
    values = words[1:-1]
    mask = None
    if values[:1] == ["MASK"] and len(values) > 1:
        mask = values[1]
        values = values[2:]
    if words[-1] != ";":
        raise ParseError(f"{where}: {kind} without its semicolon")
    points = tuple(number(value, where) for value in values)
    if kind == "RECT" and len(points) != 4:
        raise ParseError(f"{where}: RECT needs four numbers")
    if kind == "POLYGON" and (len(points) < 6 or len(points) % 2):
        raise ParseError(f"{where}: POLYGON needs three points or more")
    return (kind, mask, points)


def simple(words, where, count):
    if len(words) != count + 2 or words[-1] != ";":
        raise ParseError(f"{where}: cannot read '{' '.join(words)}'")
    return tuple(words[1:-1])


def parse(path):
    header = {}
    macro = None
    section = None
    pin = None
    port = None
    layer = None

    for line, words in statements(path):
        where = f"{path}:{line}"
        keyword = words[0]

        # Library header
        if section is None:
            if keyword == "VERSION":
                header["VERSION"] = simple(words, where, 1)
            elif keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
                header[keyword] = simple(words, where, 1)
            elif words == ["UNITS"]:
                section = "UNITS"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise ParseError(f"{where}: a second MACRO {words[1]}")
                macro = {"name": words[1], "pins": [], "obstructions": {}, "line": line}
                section = "MACRO"
            elif words == ["END", "LIBRARY"]:
                section = "DONE"
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}'")

        elif section == "UNITS":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                header["DATABASE MICRONS"] = simple(words[1:], where, 1)
            elif words == ["END", "UNITS"]:
                section = None
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in UNITS")

        # Macro
        elif section == "MACRO":
            if keyword == "CLASS":
                macro["CLASS"] = tuple(words[1:-1])
                simple(words, where, len(words) - 2)
            elif keyword == "FOREIGN" and words[-1] == ";" and len(words) in (3, 5, 6):
                macro["FOREIGN"] = (words[1],) + tuple(
                    number(value, where) for value in words[2:4]) + tuple(words[4:-1])
            elif keyword == "ORIGIN":
                macro["ORIGIN"] = tuple(number(value, where) for value in simple(words, where, 2))
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro["SIZE"] = (number(words[1], where), number(words[3], where))
            elif keyword == "SYMMETRY":
                macro["SYMMETRY"] = tuple(sorted(simple(words, where, len(words) - 2)))
            elif keyword == "SITE":
                macro["SITE"] = simple(words, where, 1)
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "ports": [], "line": line}
                macro["pins"].append(pin)
                section = "PIN"
            elif words == ["OBS"]:
                section = "OBS"
                layer = None
            elif words == ["END", macro["name"]]:
                section = None
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in MACRO")

        elif section == "PIN":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                if keyword in pin:
                    raise ParseError(f"{where}: second {keyword} for pin {pin['name']}")
                pin[keyword] = simple(words, where, 1)[0]
            elif words == ["PORT"]:
                port = []
                pin["ports"].append(port)
                layer = None
                section = "PORT"
            elif words == ["END", pin["name"]]:
                section = "MACRO"
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in PIN {pin['name']}")

        elif section == "PORT":
            if keyword == "LAYER":
                layer = (simple(words, where, 1)[0], [])
                port.append(layer)
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                layer[1].append(shape(words, where))
            elif words == ["END"]:
                section = "PIN"
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in a PORT of {pin['name']}")

        elif section == "OBS":
            if keyword == "LAYER":
                layer = simple(words, where, 1)[0]
                macro["obstructions"].setdefault(layer, 0)
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                shape(words, where)
                macro["obstructions"][layer] += 1
            elif words == ["END"]:
                section = "MACRO"
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in OBS")

        else:
            raise ParseError(f"{where}: '{' '.join(words)}' after END LIBRARY")

    # Required parts
    if macro is None:
        raise ParseError(f"{path}: no MACRO")
    if section not in (None, "DONE"):
        raise ParseError(f"{path}: ends inside {section}")
    for key in ("SIZE", "CLASS"):
        if key not in macro:
            raise ParseError(f"{path}: MACRO {macro['name']} has no {key}")
    if not macro["pins"]:
        raise ParseError(f"{path}: MACRO {macro['name']} has no PIN")
    for pin in macro["pins"]:
        if not pin["ports"]:
            raise ParseError(f"{path}:{pin['line']}: pin {pin['name']} has no PORT")
        for port in pin["ports"]:
            if not any(shapes for _, shapes in port):
                raise ParseError(f"{path}:{pin['line']}: pin {pin['name']} has a PORT without shapes")
    names = [pin["name"] for pin in macro["pins"]]
    if len(set(names)) != len(names):
        raise ParseError(f"{path}: a pin name appears twice")
    return header, macro


# ---------------------------------------------------------------------------
# Comparing
# ---------------------------------------------------------------------------


def text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return " ".join(text(item) for item in value)
    return str(value)


def shape_text(item):
    kind, mask, points = item
    return " ".join([kind] + (["MASK", mask] if mask else []) + [str(point) for point in points])


def port_shapes(port):
    """Shapes of a port as (layer, shape) pairs, whatever their order."""
    return sorted((name, item) for name, shapes in port for item in shapes)


def compare_pin(reference, built):
    faults = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference.get(key) != built.get(key):
            faults.append(f"{key} {reference.get(key, 'none')} became {built.get(key, 'none')}")
    if len(reference["ports"]) != len(built["ports"]):
        faults.append(f"{len(reference['ports'])} ports became {len(built['ports'])}")
    for index, (old, new) in enumerate(zip(reference["ports"], built["ports"]), 1):
        old_shapes = port_shapes(old)
        new_shapes = port_shapes(new)
        if old_shapes == new_shapes:
            continue
        lost = [item for item in old_shapes if item not in new_shapes]
        extra = [item for item in new_shapes if item not in old_shapes]
        for name, item in lost[:3]:
            faults.append(f"port {index} lost {name} {shape_text(item)}")
        for name, item in extra[:3]:
            faults.append(f"port {index} gained {name} {shape_text(item)}")
        if len(lost) > 3 or len(extra) > 3:
            faults.append(f"port {index} differs in {len(lost)} old and {len(extra)} new shapes in all")
        if not lost and not extra:
            faults.append(f"port {index} holds the same shapes a different number of times")
    return faults


def summary(pin):
    layers = sorted({name for port in pin["ports"] for name, _ in port})
    count = sum(len(shapes) for port in pin["ports"] for _, shapes in port)
    return (f"{pin.get('DIRECTION', 'no direction')} {pin.get('USE', 'no use')}, "
            f"{','.join(layers)}, {count} shape{'s' if count != 1 else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("built")
    parser.add_argument("--reference", default=next(
        (path for path in REFERENCES if os.path.exists(path)), REFERENCES[-1]))
    parser.add_argument("--quiet", action="store_true", help="print only the failing pins")
    args = parser.parse_args()

    print(f"check_abstract: reference {args.reference}")
    print(f"check_abstract: built     {args.built}")
    try:
        reference_header, reference = parse(args.reference)
        built_header, built = parse(args.built)
    except (OSError, ParseError) as error:
        print(f"FAIL parse: {error}")
        print("check_abstract: FAIL, an abstract could not be read")
        return 1

    failures = 0

    def report(passed, item, detail):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    def same(item, old, new, absent=None):
        if old == new:
            report(True, item, text(old) if old is not None else absent or "absent in both")
        else:
            report(False, item, f"{text(old)} in the reference, {text(new)} in the built abstract")

    # Library and macro
    for key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE MICRONS"):
        same(key.lower(), reference_header.get(key), built_header.get(key))
    same("macro name", reference["name"], built["name"])
    same("class", reference.get("CLASS"), built.get("CLASS"))

    # LEF takes an absent ORIGIN as 0 0, and the released abstract writes none.
    zero = (Decimal(0), Decimal(0))
    origins = [macro.get("ORIGIN") for macro in (reference, built)]
    note = {(None, None): " (not written in either, the LEF default)"}.get(tuple(origins), "")
    old, new = (origin or zero for origin in origins)
    if old == new:
        report(True, "origin", text(old) + note)
    else:
        report(False, "origin", f"{text(old)} in the reference, {text(new)} in the built abstract")

    old, new = reference["SIZE"], built["SIZE"]
    if old == new:
        report(True, "size", f"{old[0]} x {old[1]} um")
    else:
        report(False, "size", f"{old[0]} x {old[1]} um in the reference, {new[0]} x {new[1]} um in the built abstract")
    same("foreign", reference.get("FOREIGN"), built.get("FOREIGN"))
    same("symmetry", reference.get("SYMMETRY"), built.get("SYMMETRY"))
    same("site", reference.get("SITE"), built.get("SITE"))

    # Pin list
    reference_pins = {pin["name"]: pin for pin in reference["pins"]}
    built_pins = {pin["name"]: pin for pin in built["pins"]}
    dropped = [name for name in reference_pins if name not in built_pins]
    added = [name for name in built_pins if name not in reference_pins]
    if dropped or added:
        detail = []
        if dropped:
            detail.append(f"{len(dropped)} dropped ({' '.join(dropped[:8])}{' ...' if len(dropped) > 8 else ''})")
        if added:
            detail.append(f"{len(added)} added ({' '.join(added[:8])}{' ...' if len(added) > 8 else ''})")
        report(False, "pin list", ", ".join(detail))
    else:
        report(True, "pin list", f"{len(reference_pins)} pins, the same names")

    # Pin order, over the pins that both hold
    old_order = [name for name in reference_pins if name in built_pins]
    new_order = [name for name in built_pins if name in reference_pins]
    moved = [index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new]
    if moved:
        first = moved[0]
        report(False, "pin order", f"{len(moved)} pins out of place, first at position {first + 1}: "
               f"{new_order[first]} where the reference has {old_order[first]}")
    else:
        report(True, "pin order", f"{len(old_order)} pins in the reference's order")

    # Each pin, power pins included
    equal = 0
    for name, old in reference_pins.items():
        new = built_pins.get(name)
        if new is None:
            continue
        faults = compare_pin(old, new)
        if faults:
            report(False, f"pin {name}", "; ".join(faults))
        else:
            equal += 1
            if not args.quiet:
                report(True, f"pin {name}", summary(old))
    common = len(old_order)
    report(equal == common and not dropped, "pins", f"{equal} of {len(reference_pins)} equal in direction, use and shapes")

    # Obstructions
    old_layers = set(reference["obstructions"])
    new_layers = set(built["obstructions"])
    if old_layers == new_layers:
        report(True, "obstruction layers", " ".join(sorted(old_layers)) or "none in either")
    else:
        detail = []
        if old_layers - new_layers:
            detail.append(f"dropped {' '.join(sorted(old_layers - new_layers))}")
        if new_layers - old_layers:
            detail.append(f"added {' '.join(sorted(new_layers - old_layers))}")
        report(False, "obstruction layers", ", ".join(detail))
    print("NOTE obstruction shapes are not compared, since the layout inside the block "
          "changes from one release to the next; only their layers must stay")

    if failures:
        print(f"check_abstract: FAIL, {failures} item{'s differ' if failures != 1 else ' differs'} from {args.reference}")
        return 1
    print(f"check_abstract: PASS, outline, pins and layers equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
