#!/usr/bin/env python3
# ===========================================================================
# check_revision_netlist.py
# Revision tie cells of the ID register in a netlist
# ===========================================================================

# A bit is wired when its cell's output net has a load. The open cell of a
# bit may keep a net of its own with no load, as synthesis writes one for
# every open pin. The read path of bit k is the logic between that bit's tie
# net and the D pin of register read_data[k].

import argparse
import re
import sys
from collections import defaultdict, deque

BITS = 8
CELL_NAME = re.compile(r"^u_registers\.u_revision\.g_bit\[(\d+)\]\.(?:[\w\[\]]+\.)*u_(high|low)$")
READ_REGISTER = re.compile(r"^u_registers\.read_data\[(\d+)\](?:\$\S*)?$")
MASTER_PREFIX = {"high": "TIEHI", "low": "TIELO"}


class ParseError(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------


def read_lef(path, library):
    """Adds each MACRO of a LEF file as name: (class, {pin: direction})."""
    macro = None
    pin = None
    found = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                library[macro] = ("", {})
                found += 1
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                library[macro] = (words[1], library[macro][1])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                library[macro][1][pin] = words[1]
            elif words == ["END", pin or ""]:
                pin = None
            elif words == ["END", macro]:
                if any(direction not in ("INPUT", "OUTPUT", "INOUT")
                       for direction in library[macro][1].values()):
                    raise ParseError(f"{path}:{number}: a pin of {macro} has no direction")
                macro = None
    if found == 0:
        raise ParseError(f"{path}: no MACRO")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


def plain(name):
    """A name without the escapes of Verilog and DEF."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def tokens(text, path):
    """Yields (line, kind, text) for each token."""
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield line, kind, match.group()
        line += match.group().count("\n")
        position = match.end()


class Netlist:
    def __init__(self, library):
        self.pins = {name: pins for name, (_, pins) in library.items()}
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def statements(text, path):
    """Yields (line, tokens) for each statement up to its semicolon."""
    pending = []
    start = 0
    depth = 0
    for line, kind, value in tokens(text, path):
        if not pending:
            start = line
        pending.append((kind, value))
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
        if depth == 0 and (value == ";" or (kind == "name" and value == "endmodule" and len(pending) == 1)):
            yield start, pending
            pending = []
    if pending:
        raise ParseError(f"{path}:{start}: statement without its semicolon")


def expand(netlist, words, where):
    """Bits of a connection: a list of net names, or None for a constant bit."""
    if not words:
        return []
    if words[0][1] == "{":
        if words[-1][1] != "}":
            raise ParseError(f"{where}: unclosed concatenation")
        bits = []
        part = []
        for word in words[1:-1] + [("symbol", ",")]:
            if word[1] == ",":
                bits += expand(netlist, part, where)
                part = []
            else:
                part.append(word)
        return bits
    if len(words) == 1 and words[0][0] == "constant":
        match = re.match(r"(\d*)'", words[0][1])
        return [None] * int(match.group(1) or 1)
    if words[0][0] not in ("name", "escaped"):
        raise ParseError(f"{where}: cannot read connection '{' '.join(value for _, value in words)}'")
    name = plain(words[0][1])
    if len(words) == 1:
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]
    if (len(words) == 4 and words[1][1] == "[" and words[2][0] == "number" and words[3][1] == "]"):
        return [f"{name}[{words[2][1]}]"]
    raise ParseError(f"{where}: cannot read connection '{' '.join(value for _, value in words)}'")


def parse_instance(netlist, words, where, library):
    master = words[0][1]
    name = plain(words[1][1])
    if words[2][1] != "(" or words[-2][1] != ")":
        raise ParseError(f"{where}: cannot read instance {name}")
    if master not in library:
        raise ParseError(f"{where}: instance {name} of {master}, a cell of no LEF read")
    kind, pins = library[master]
    connections = {}
    body = words[3:-2]
    position = 0
    while position < len(body):
        if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
            raise ParseError(f"{where}: instance {name} has a connection not by name")
        pin = body[position + 1][1]
        depth = 0
        end = position + 2
        while True:
            if body[end][1] == "(":
                depth += 1
            elif body[end][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                raise ParseError(f"{where}: instance {name} has an unclosed connection")
        bits = expand(netlist, body[position + 3:end], where)
        if pin in pins:
            names = [pin]
        else:
            indexes = sorted((int(key[len(pin) + 1:-1]) for key in pins
                              if key.startswith(pin + "[") and key[len(pin) + 1:-1].isdigit()), reverse=True)
            if not indexes:
                raise ParseError(f"{where}: instance {name} of {master} has no pin {pin}")
            names = [f"{pin}[{index}]" for index in indexes]
        if bits and len(bits) != len(names):
            raise ParseError(f"{where}: pin {pin} of {name} takes {len(names)} bits, not {len(bits)}")
        for pin_name, bit in zip(names, bits):
            connections[pin_name] = bit
        position = end + 1
        if position < len(body):
            if body[position][1] != ",":
                raise ParseError(f"{where}: instance {name}: ',' expected after pin {pin}")
            position += 1
    if name in netlist.instances:
        raise ParseError(f"{where}: a second instance {name}")
    netlist.instances[name] = (master, kind, connections)


def parse(path, library):
    with open(path) as stream:
        text = stream.read()
    netlist = Netlist(library)
    ended = False
    for line, words in statements(text, path):
        where = f"{path}:{line}"
        keyword = words[0][1]
        if ended:
            raise ParseError(f"{where}: '{keyword}' after endmodule, a flat netlist has one module")
        if keyword == "module":
            if netlist.module is not None:
                raise ParseError(f"{where}: a second module")
            netlist.module = plain(words[1][1])
        elif keyword == "endmodule":
            ended = True
        elif keyword in ("input", "output", "inout", "wire"):
            rest = words[1:-1]
            bounds = None
            if rest and rest[0][1] == "[":
                if len(rest) < 5 or rest[2][1] != ":" or rest[4][1] != "]":
                    raise ParseError(f"{where}: cannot read the range of a {keyword}")
                bounds = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            names = [plain(value) for kind, value in rest if kind in ("name", "escaped")]
            if not names or len(names) != len([value for _, value in rest if value != ","]):
                raise ParseError(f"{where}: cannot read a {keyword} declaration")
            for name in names:
                if bounds:
                    netlist.ranges[name] = bounds
                bits = expand(netlist, [("name", name)], where)
                if keyword == "input":
                    netlist.inputs.update(bits)
                elif keyword == "output":
                    netlist.outputs.update(bits)
        elif keyword == "assign":
            equal = [index for index, (_, value) in enumerate(words) if value == "="]
            if len(equal) != 1:
                raise ParseError(f"{where}: cannot read an assign")
            left = expand(netlist, words[1:equal[0]], where)
            right = expand(netlist, words[equal[0] + 1:-1], where)
            if len(left) != len(right) or None in left:
                raise ParseError(f"{where}: cannot read an assign")
            for target, source in zip(left, right):
                if source is not None and netlist.net(source) != netlist.net(target):
                    netlist.aliases[netlist.net(target)] = netlist.net(source)
        elif words[0][0] in ("name", "escaped") and len(words) > 3 and words[1][0] in ("name", "escaped"):
            parse_instance(netlist, words, where, library)
        else:
            raise ParseError(f"{where}: cannot read '{' '.join(value for _, value in words[:6])}'")
    if netlist.module is None or not ended:
        raise ParseError(f"{path}: no whole module")
    return netlist


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------


def connectivity(netlist):
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name in netlist.inputs:
        drivers[netlist.net(name)].append(("port", name))
    for name in netlist.outputs:
        loads[netlist.net(name)].append(("port", name))
    for name, (master, kind, connections) in netlist.instances.items():
        pins = netlist.pins[master]
        for pin, net in connections.items():
            if net is None:
                continue
            net = netlist.net(net)
            if pins[pin] == "OUTPUT":
                drivers[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    return drivers, loads


def sequential(netlist, name):
    master, kind, connections = netlist.instances[name]
    return kind != "CORE" or "CLK" in netlist.pins[master]


def reaches_register(netlist, loads, start, bit):
    """Whether the logic after a load of the net reaches D of read_data[bit]."""
    seen = set()
    queue = deque([start])
    while queue:
        name, pin = queue.popleft()
        if name == "port" or name in seen:
            continue
        seen.add(name)
        match = READ_REGISTER.match(name)
        if match and pin == "D":
            if int(match.group(1)) == bit:
                return True
            continue
        if sequential(netlist, name):
            continue
        master, kind, connections = netlist.instances[name]
        for output, net in connections.items():
            if net is not None and netlist.pins[master][output] == "OUTPUT":
                queue.extend(loads[netlist.net(net)])
    return False


def check(netlist, value):
    failures = []
    drivers, loads = connectivity(netlist)

    # Revision cells
    cells = {}
    for name, (master, kind, connections) in netlist.instances.items():
        if not name.startswith("u_registers.u_revision."):
            continue
        match = CELL_NAME.match(name)
        if match is None or int(match.group(1)) >= BITS:
            failures.append(f"cell {name}: no revision cell name")
            continue
        bit, side = int(match.group(1)), match.group(2)
        if (bit, side) in cells:
            failures.append(f"cell {name}: a second u_{side} for bit {bit}")
            continue
        if not master.startswith(MASTER_PREFIX[side]):
            failures.append(f"cell {name}: a {master}, not a {MASTER_PREFIX[side]} cell")
            continue
        outputs = [net for pin, net in connections.items() if netlist.pins[master][pin] == "OUTPUT"]
        cells[(bit, side)] = (name, master, netlist.net(outputs[0]) if outputs and outputs[0] else None)
    highs = sum(1 for (_, side) in cells if side == "high")
    lows = len(cells) - highs
    print(f"revision cells: {highs} tie-high, {lows} tie-low")
    for bit in range(BITS):
        for side in ("high", "low"):
            if (bit, side) not in cells:
                failures.append(f"cell u_{side} of bit {bit}: missing")

    # Tie nets
    tie_nets = {net for name, master, net in cells.values() if net is not None and loads[net]}
    print(f"tie nets: {len(tie_nets)}")
    if len(tie_nets) != BITS:
        failures.append(f"tie nets: {len(tie_nets)} nets of revision cells have loads, {BITS} expected")
    for net in sorted(tie_nets):
        if len(drivers[net]) != 1:
            sources = ", ".join(f"{name}/{pin}" for name, pin in drivers[net])
            failures.append(f"tie net {net}: {len(drivers[net])} drivers ({sources}), one expected")

    # Each bit against the ID value
    for bit in range(BITS):
        if (bit, "high") not in cells or (bit, "low") not in cells:
            continue
        wanted = "high" if (value >> bit) & 1 else "low"
        other = "low" if wanted == "high" else "high"
        name, master, net = cells[(bit, wanted)]
        other_net = cells[(bit, other)][2]
        wired = net is not None and bool(loads[net])
        other_wired = other_net is not None and bool(loads[other_net])
        if other_wired and not wired:
            failures.append(f"bit {bit}: wired to u_{other}, the ID value {value:#04x} needs u_{wanted}")
            continue
        if other_wired:
            failures.append(f"bit {bit}: u_{other} drives {len(loads[other_net])} loads, it must be open")
        if not wired:
            failures.append(f"bit {bit}: net {net} of u_{wanted} reaches no cell of the ID read path (no load)")
            continue
        path = [load for load in loads[net] if load[0] != "port" and reaches_register(netlist, loads, load, bit)]
        if not path:
            failures.append(f"bit {bit}: net {net} of u_{wanted} reaches no cell of the ID read path "
                            f"({len(loads[net])} load{'s' if len(loads[net]) > 1 else ''}, none on it)")
            continue
        first = path[0][0]
        print(f"bit {bit}: u_{wanted} drives {net}, {len(path)} of {len(loads[net])} loads on the read path "
              f"({netlist.instances[first][0]} {first})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros, repeated")
    parser.add_argument("--value", default="0x01", help="revision field of the ID register")
    args = parser.parse_args()

    print(f"check_revision_netlist: {args.netlist}, ID revision {args.value}")
    library = {}
    try:
        value = int(args.value, 0)
        if not args.lef:
            raise ParseError("no LEF given")
        for path in args.lef:
            read_lef(path, library)
        netlist = parse(args.netlist, library)
    except (OSError, ValueError, ParseError) as error:
        print(f"FAIL read: {error}")
        print("check_revision_netlist: FAIL, the netlist could not be read")
        return 1

    print(f"module {netlist.module}: {len(netlist.instances)} instances")
    failures = check(netlist, value)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_revision_netlist: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"check_revision_netlist: PASS, 16 revision cells and 8 tie nets into the ID read path, value {value:#04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
