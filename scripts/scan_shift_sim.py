#!/usr/bin/env python3
# Flushes a random pattern through every scan chain of a gate-level netlist in Icarus
import argparse
import os
import random
import re
import subprocess
import sys

from kit_models import CELL_MODELS, write_cell_models

CHAIN = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops, first (\S+), last (\S+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_chains(path):
    chains = []
    for line in open(path):
        match = CHAIN.match(line.strip())
        if match:
            index, clock, length, first, last = match.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "first": first.replace("\\", ""), "last": last.replace("\\", "")})
    if not chains:
        raise SystemExit(f"scan_shift_sim: no chain in {path}")
    return chains


def top_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if start is None:
        raise SystemExit(f"scan_shift_sim: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, _, high, low, names in PORT.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return text, ports


def escaped(name):
    return "\\" + name + " "


def testbench(top, ports, chains, cycles, patterns, path):
    scan_width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = 0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["index"]]))
        lines.append(f"  reg [{cycles - 1}:0] pattern{chain['index']} = {cycles}'b{bits};")
    clocks = sorted({chain["clock"] for chain in chains})
    lines += ["  integer cycle;", "  initial begin"]
    for name, value in (("scan_en", 1), ("scan_mode", 1), ("rst_n", 1), ("presetn", 1)):
        if name in ports:
            lines.append(f"    {name} = {value};")
    lines.append("    #20;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = pattern{chain['index']}[cycle];")
    lines.append("      #4;")
    lines.append(f"      $display(\"out %0d %b\", cycle, scan_out);")
    lines.append("      #1 " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append("      #5 " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append("    end")
    lines.append("    #4;")
    for chain in chains:
        for end in ("first", "last"):
            lines.append(f"    $display(\"flop {chain['index']} {end} %b\", dut.{escaped(chain[end])}.QN);")
    lines += ["    $finish;", "  end", "endmodule"]
    if scan_width < max(chain["index"] for chain in chains) + 1:
        raise SystemExit("scan_shift_sim: fewer scan ports than chains")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate-level netlist with its scan chains")
    parser.add_argument("chains", help="chain report of the stitch (length, first and last flop)")
    parser.add_argument("--top", default="l1d")
    parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
    parser.add_argument("--cells", default=CELL_MODELS)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    text, ports = top_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            raise SystemExit(f"scan_shift_sim: {args.top} has no port {name}")
    scan_flops = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", text, re.M))
    used = {cell for cell, _ in INSTANCE.findall(text) if "_ASAP7_75t_" in cell}
    write_cell_models(used, args.cells, os.path.join(args.work, "cells.v"))

    longest = max(chain["length"] for chain in chains)
    cycles = longest + 64
    generator = random.Random(args.seed)
    patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    testbench(args.top, ports, chains, cycles, patterns, os.path.join(args.work, "scan_shift_tb.v"))

    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                       os.path.join(args.work, "scan_shift_tb.v"), os.path.join(args.work, "cells.v"),
                       args.netlist] + args.models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("scan_shift_sim: compile failed")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=3600)
    outputs = {}
    flops = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["out"]:
            outputs[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["flop"]:
            flops[(int(fields[1]), fields[2])] = fields[3]
    if len(outputs) != cycles:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"scan_shift_sim: simulation gave {len(outputs)} of {cycles} cycles")

    failures = []
    total = 0
    for chain in chains:
        index = chain["index"]
        pattern = patterns[index]
        seen = [outputs[cycle][index] for cycle in range(cycles)]
        found = None
        for length in range(1, cycles - 32):
            for polarity in (0, 1):
                if all(seen[cycle] == str(pattern[cycle - length] ^ polarity) for cycle in range(length, cycles)):
                    found = (length, polarity)
                    break
            if found:
                break
        expected = chain["length"]
        total += expected
        if found is None:
            failures.append(f"chain {index}: scan_out[{index}] never repeats scan_in[{index}] "
                            f"(expected after {expected} cycles)")
            continue
        length, polarity = found
        if length != expected:
            failures.append(f"chain {index}: {length} flops between the ports, the stitch made {expected}")
            continue
        # Each QN to SI hop inverts, so flop k holds bit (cycles - k) inverted (k - 1) times.
        first = str(1 - pattern[cycles - 1])
        last = str(1 - (pattern[cycles - length] ^ ((length - 1) & 1)))
        if flops.get((index, "first")) != first:
            failures.append(f"chain {index}: {chain['first']} is not the first flop")
        if flops.get((index, "last")) != last:
            failures.append(f"chain {index}: {chain['last']} is not the last flop")
        print(f"chain {index:2d} {chain['clock']:4s} {length:5d} flops, {'inverted' if polarity else 'true'} at scan_out")

    if total != scan_flops:
        failures.append(f"{scan_flops} scan flops in the netlist, {total} on chains")
    for failure in failures:
        print("FAIL " + failure)
    print(f"scan shift: {len(chains) - len([f for f in failures if f.startswith('chain')])} of {len(chains)} chains "
          f"pass, {scan_flops} scan flops, {cycles} shift cycles")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
