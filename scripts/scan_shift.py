#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ===========================================================================

# Each chain is traced in the netlist from scan_in[k] to scan_out[k], then
# a random stream is shifted through all chains at once in shift mode
# (test_mode and scan_en high, both clocks at 100 MHz) with the kit's cell
# models. A chain passes when its output is its input delayed by exactly
# the traced number of flip-flops, at the traced polarity (ASAP7's scan
# flip-flop has only QN). Every scan flip-flop must lie on one chain.

import argparse
import os
import random
import re
import subprocess
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
MARGIN = 64


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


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
        cells[name] = (master, connections)
    return widths, cells


def net_key(net):
    return net.replace(" ", "")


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
        length, parity, visited = 0, 0, set()
        while True:
            stops = next_stop(net, target)
            if len(stops) != 1 or stops[0][0] in visited:
                chains.append((None, f"chain {k} is cut at net {net} after {length} flip-flops ({len(stops)} ways on)"))
                break
            name, step = stops[0]
            parity ^= step
            if name is None:
                chains.append((length, parity))
                break
            visited.add(name)
            length += 1
            pins = cells[name][1]
            parity ^= 1 if "QN" in pins else 0
            net = pins.get("QN", pins.get("Q", ""))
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


def testbench(widths, top, chain_count, cycles, streams, work):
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
    lines += ["  integer t;", "  initial begin", "    scan_in = 0;", "    for (t = 0; t < %d; t = t + 1) begin" % cycles,
              "      @(negedge clk);", "      $write(\"OUT %0d \", t);"]
    for k in range(chain_count):
        lines.append(f"      $write(\"%b\", scan_out[{k}]);")
    lines.append("      $write(\"\\n\");")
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
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--sim", required=True, help="command with {files} and {top}")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Chains in the netlist
    widths, cells = read_netlist(args.netlist, args.top)
    if "scan_in" not in widths or widths["scan_in"][1] is None:
        fail("no scan_in bus")
    chain_count = widths["scan_in"][1] + 1
    flops = sum(1 for master, pins in cells.values() if "SI" in pins)
    traced = trace_chains(cells, chain_count)
    broken = [entry[1] for entry in traced if entry[0] is None]
    lengths = [entry[0] or 0 for entry in traced]
    print(f"scan_shift: {chain_count} chains, {flops} scan flip-flops, traced lengths {lengths}")

    # Shift simulation
    longest = max(lengths + [0])
    cycles = max(longest, flops // chain_count + 1) + 2 * MARGIN
    generator = random.Random(args.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chain_count)]
    masters = {master for master, _ in cells.values()}
    files = [cell_models(args.kit_verilog, args.work), macro_stubs(args.lef, masters, args.work),
             args.netlist, testbench(widths, args.top, chain_count, cycles, streams, args.work)]
    command = args.sim.format(files=" ".join(files), top="shift_tb")
    run = subprocess.run(command, shell=True, capture_output=True, text=True)
    open(os.path.join(args.work, "sim.log"), "w").write(run.stdout + run.stderr)
    rows = {}
    for line in run.stdout.splitlines():
        if line.startswith("OUT "):
            _, index, bits = line.split()
            rows[int(index)] = bits
    if len(rows) != cycles:
        fail(f"simulation gave {len(rows)} of {cycles} cycles (exit {run.returncode}), see {args.work}/sim.log")

    # Measured delay and polarity of each chain
    faults = list(broken)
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
        if traced[k][0] is not None and (delay, parity) != traced[k]:
            faults.append(f"chain {k} shifts {delay} bits, parity {parity}; the netlist gives {traced[k]}")
    if not faults and measured_total != flops:
        faults.append(f"chains hold {measured_total} flip-flops of {flops}")
    for fault in faults:
        print(f"scan_shift: {fault}")
    if faults:
        fail(f"{len(faults)} faults")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
