#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py
# Shift simulation of the scan chains against their description
# ===========================================================================

# ASAP7's scan flip-flop has only QN, so each flip-flop and each inverter
# between two of them turns the bit over. A flip-flop's polarity is that of
# the bit it holds against the bit that entered at the scan input.

import argparse
import os
import random
import re
import subprocess
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
MARGIN = 64
SAMPLES = 16
POLARITY = {"true": 0, "inverted": 1}


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def plain_name(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    widths = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            widths[name.strip()] = (kind, int(msb) if msb else None)
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in statement.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S):
            connections[pin] = net.strip()
        cells[plain_name(name)] = (master, connections)
    return widths, cells


def net_key(net):
    return net.replace(" ", "")


# Each chain as (cells, output parity) with cells as (name, parity held),
# or (None, reason) where it is cut
def trace_chains(cells, chain_count):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin == "SI" or (pin == "A" and PASS_THROUGH.match(master)):
                loads.setdefault(net_key(net), []).append((name, pin))

    # From a net, the next scan input or the chain's output port, through
    # buffers and inverters (repair and hold cells), with the parity so far.
    def next_stop(net, target):
        stops, queue, seen = [], [(net, 0)], set()
        while queue:
            net, parity = queue.pop()
            if net_key(net) == target:
                stops.append((None, parity))
                continue
            for name, pin in loads.get(net_key(net), []):
                if name in seen:
                    continue
                seen.add(name)
                master, pins = cells[name]
                if pin == "SI":
                    stops.append((name, parity))
                else:
                    queue.append((pins.get("Y", ""), parity ^ (1 if INVERTING.match(master) else 0)))
        return stops

    chains = []
    for k in range(chain_count):
        net, target = f"scan_in[{k}]", f"scan_out[{k}]"
        held, parity, visited = [], 0, set()
        while True:
            stops = next_stop(net, target)
            if len(stops) != 1 or stops[0][0] in visited:
                chains.append((None, f"chain {k} is cut at net {net} after {len(held)} flip-flops ({len(stops)} ways on)"))
                break
            name, step = stops[0]
            parity ^= step
            if name is None:
                chains.append((held, parity))
                break
            visited.add(name)
            held.append((name, parity))
            pins = cells[name][1]
            parity ^= 1 if "QN" in pins else 0
            net = pins.get("QN", pins.get("Q", ""))
    return chains


def read_description(path):
    if not os.path.exists(path):
        fail(f"no chain description {path}")
    chains, declared, known = {}, None, False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "format" and words[1:] == ["scan_chain_list", "1"]:
                known = True
            elif words[0] in ("design", "shift") and known:
                continue
            elif words[0] == "chains" and len(words) == 2 and known:
                declared = int(words[1])
            elif words[0] == "chain" and len(words) == 9 and known:
                index, scan_in, scan_out, clock, edge, length, inversions, output = words[1:]
                chains[int(index)] = {"in": scan_in, "out": scan_out, "clock": clock, "edge": edge,
                                      "length": int(length), "inversions": int(inversions),
                                      "output": POLARITY[output], "cells": []}
            elif words[0] == "cell" and len(words) == 6 and known:
                index, position, name, master, polarity = words[1:]
                chain = chains[int(index)]
                if int(position) != len(chain["cells"]) + 1:
                    raise ValueError(f"position {position} out of order")
                chain["cells"].append((name, POLARITY[polarity]))
            else:
                raise ValueError("unknown record")
        except (ValueError, KeyError, IndexError) as error:
            fail(f"{path}:{number}: unread line ({error}): {line.strip()}")
    if not known:
        fail(f"{path} is not a scan_chain_list 1 file")
    if declared != len(chains) or sorted(chains) != list(range(len(chains))):
        fail(f"{path} declares {declared} chains and describes {sorted(chains)}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["cells"]):
            fail(f"{path}: chain {index} gives length {chain['length']} and lists {len(chain['cells'])} flip-flops")
        if chain["inversions"] % 2 != chain["output"]:
            fail(f"{path}: chain {index} gives {chain['inversions']} inversions and output polarity {chain['output']}")
        if chain["edge"] != "rise":
            fail(f"{path}: chain {index} shifts on the {chain['edge']} edge, which this bench does not drive")
    return chains


def cell_models(kit_verilog, work):
    primitives, modules = {}, {}
    for file in sorted(os.listdir(kit_verilog)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", file):
            continue
        text = open(os.path.join(kit_verilog, file)).read()
        for block in re.findall(r"^primitive\s+\w+.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)
        for block in re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.setdefault(re.match(r"module\s+(\w+)", block).group(1), block)
    if not modules:
        fail(f"no cell models in {kit_verilog}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in ("R", "L", "SL"):
            for block in modules.values():
                out.write(block.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")
    return path


def macro_stubs(lefs, masters, work):
    path = os.path.join(work, "macros.v")
    with open(path, "w") as out:
        for lef in lefs:
            text = open(lef).read()
            for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
                if name not in masters or not re.search(r"CLASS\s+BLOCK", body):
                    continue
                pins = re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body)
                buses = {}
                for pin, direction in pins:
                    base, _, index = pin.partition("[")
                    width = int(index.rstrip("]")) + 1 if index else 0
                    old = buses.get(base, (direction, 0))
                    buses[base] = (direction, max(old[1], width))
                ports = []
                for base, (direction, width) in buses.items():
                    if base in ("VDD", "VSS"):
                        continue
                    kind = "output" if direction == "OUTPUT" else "input"
                    ports.append(f"  {kind} {'[%d:0] ' % (width - 1) if width else ''}{base}")
                out.write(f"module {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
    return path


# Every described flip-flop's QN is printed, in chain order, at the last
# SAMPLES cycles of the run
def testbench(widths, top, chain_count, cycles, streams, described, work):
    inputs = [name for name, (kind, _) in widths.items() if kind == "input"]
    lines = ["`timescale 1ns/1ps", "module shift_tb;",
             "  reg clk = 0;", "  reg reg_clk = 0;",
             "  always #5 clk = ~clk;", "  always #5 reg_clk = ~reg_clk;",
             f"  reg [{chain_count - 1}:0] scan_in;", f"  wire [{chain_count - 1}:0] scan_out;"]
    connections = [".clk(clk)", ".reg_clk(reg_clk)", ".scan_in(scan_in)", ".scan_out(scan_out)",
                   ".scan_en(1'b1)", ".test_mode(1'b1)"]
    for name in inputs:
        if name in ("clk", "reg_clk", "scan_in", "scan_en", "test_mode"):
            continue
        value = "1'b1" if name.endswith("rst_n") else "'0"
        connections.append(f".{name}({value})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    for k in range(chain_count):
        bits = "".join(str(bit) for bit in reversed(streams[k]))
        lines.append(f"  reg [{cycles - 1}:0] stream{k} = {cycles}'b{bits};")
    lines += ["  task show_states(input integer t);", "    begin"]
    for k in sorted(described):
        probes = ", ".join(f"dut.\\{name} .QN" for name, _ in described[k]["cells"])
        lines.append(f"      $write(\"STATE %0d {k} %b\\n\", t, {{{probes}}});")
    lines += ["    end", "  endtask"]
    lines += ["  integer t;", "  initial begin", "    scan_in = 0;", "    for (t = 0; t < %d; t = t + 1) begin" % cycles,
              "      @(negedge clk);", "      $write(\"OUT %0d \", t);"]
    for k in range(chain_count):
        lines.append(f"      $write(\"%b\", scan_out[{k}]);")
    lines.append("      $write(\"\\n\");")
    lines.append(f"      if (t >= {cycles - SAMPLES}) show_states(t);")
    for k in range(chain_count):
        lines.append(f"      scan_in[{k}] = stream{k}[t];")
    lines += ["    end", "    $finish;", "  end", "endmodule"]
    path = os.path.join(work, "shift_tb.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ame")
    parser.add_argument("--chains", required=True, help="chain description, scan_chain_list 1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--sim", required=True, help="command with {files} and {top}")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Chains in the netlist and in the description
    widths, cells = read_netlist(args.netlist, args.top)
    if "scan_in" not in widths or widths["scan_in"][1] is None:
        fail("no scan_in bus")
    chain_count = widths["scan_in"][1] + 1
    flops = sum(1 for master, pins in cells.values() if "SI" in pins)
    traced = trace_chains(cells, chain_count)
    faults = [entry[1] for entry in traced if entry[0] is None]
    lengths = [len(entry[0]) if entry[0] is not None else 0 for entry in traced]
    print(f"scan_shift: {chain_count} chains, {flops} scan flip-flops, traced lengths {lengths}")

    described = read_description(args.chains)
    if len(described) != chain_count:
        fail(f"the description gives {len(described)} chains, the netlist {chain_count}")
    for k, chain in described.items():
        if (chain["in"], chain["out"]) != (f"scan_in[{k}]", f"scan_out[{k}]"):
            faults.append(f"chain {k} runs from {chain['in']} to {chain['out']} in the description")
        missing = [name for name, _ in chain["cells"] if name not in cells]
        if missing:
            fail(f"chain {k} of the description names {len(missing)} instances that the netlist lacks, first {missing[0]}")
        if traced[k][0] is None:
            continue
        netlist_cells, netlist_output = traced[k]
        if chain["length"] != len(netlist_cells):
            faults.append(f"chain {k} holds {len(netlist_cells)} flip-flops in the netlist, {chain['length']} in the description")
        if chain["output"] != netlist_output:
            faults.append(f"chain {k} output polarity is {netlist_output} in the netlist, {chain['output']} in the description")
        for position, (given, found) in enumerate(zip(chain["cells"], netlist_cells), 1):
            if given != found:
                words = [f"{name} ({'inverted' if polarity else 'true'})" for name, polarity in (given, found)]
                faults.append(f"chain {k} position {position} is {words[0]} in the description, {words[1]} in the netlist")
                break

    # Shift simulation
    longest = max(lengths + [chain["length"] for chain in described.values()])
    cycles = max(longest, flops // chain_count + 1) + 2 * MARGIN
    generator = random.Random(args.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    masters = {master for master, _ in cells.values()}
    files = [cell_models(args.kit_verilog, args.work), macro_stubs(args.lef, masters, args.work),
             args.netlist, testbench(widths, args.top, chain_count, cycles, streams, described, args.work)]
    command = args.sim.format(files=" ".join(files), top="shift_tb")
    run = subprocess.run(command, shell=True, capture_output=True, text=True)
    open(os.path.join(args.work, "sim.log"), "w").write(run.stdout + run.stderr)
    rows, states = {}, {}
    for line in run.stdout.splitlines():
        if line.startswith("OUT "):
            _, index, bits = line.split()
            rows[int(index)] = bits
        elif line.startswith("STATE "):
            _, index, chain, bits = line.split()
            states[(int(index), int(chain))] = bits
    if len(rows) != cycles or len(states) != SAMPLES * chain_count:
        fail(f"simulation gave {len(rows)} of {cycles} cycles and {len(states)} of {SAMPLES * chain_count} "
             f"state samples (exit {run.returncode}), see {args.work}/sim.log")

    # Measured delay and polarity of each chain at its output
    measured_total = 0
    for k in range(chain_count):
        seen = [rows[t][k] for t in range(cycles)]
        found = []
        for delay in range(1, cycles - MARGIN):
            for parity in (0, 1):
                if all(seen[t] == str(streams[k][t - delay] ^ parity) for t in range(delay, cycles)):
                    found.append((delay, parity))
        if len(found) != 1:
            faults.append(f"chain {k} shifts no clean stream ({len(found)} fits)")
            continue
        delay, parity = found[0]
        measured_total += delay
        print(f"scan_shift: chain {k:2d} shifts {delay} bits, {'inverted' if parity else 'true'}")
        if traced[k][0] is not None and (delay, parity) != (len(traced[k][0]), traced[k][1]):
            faults.append(f"chain {k} shifts {delay} bits, parity {parity}; the netlist gives "
                          f"{len(traced[k][0])}, {traced[k][1]}")
        if (delay, parity) != (described[k]["length"], described[k]["output"]):
            faults.append(f"chain {k} shifts {delay} bits, parity {parity}; the description gives "
                          f"{described[k]['length']}, {described[k]['output']}")
    if measured_total != flops:
        faults.append(f"chains hold {measured_total} flip-flops of {flops}")

    # Each flip-flop holds the bit that entered as many cycles ago as its
    # position, at its polarity, and shows its complement on QN
    for k, chain in sorted(described.items()):
        wrong = []
        for t in range(cycles - SAMPLES, cycles):
            bits = states[(t, k)]
            for position, (name, polarity) in enumerate(chain["cells"], 1):
                expected = 1 ^ streams[k][t - position] ^ polarity
                if bits[position - 1] != str(expected):
                    wrong.append((position, name))
        if wrong:
            positions = sorted(set(wrong))
            faults.append(f"chain {k} shifts against the description at {len(positions)} flip-flops, "
                          f"first at position {positions[0][0]} ({positions[0][1]})")
        else:
            print(f"scan_shift: chain {k:2d} holds the description's order and polarity in {SAMPLES} samples")

    for fault in faults:
        print(f"scan_shift: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
