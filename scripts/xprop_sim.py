#!/usr/bin/env python3
# Four-state simulation of the RTL in Icarus: no control output may be unknown after reset
import argparse
import glob
import os
import re
import subprocess
import sys

from kit_models import CELL_MODELS, write_cell_models

HEADER_IMPORTS = re.compile(r"^module\s+(\w+)\s*\n((?:\s*import\s+[\w:*]+\s*;\s*\n)+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", nargs="+", help="RTL of l1d (default: design.json's files)")
    parser.add_argument("--models", nargs="*", default=["tb/l1d_fault_pkg.sv"] + sorted(glob.glob("tb/models/*.sv")))
    args = parser.parse_args()

    if args.sources is None:
        sources = []
        for pattern in ["rtl/l1d_pkg.sv", "rtl/*_pkg.sv", "rtl/*.sv"]:
            sources += [path for path in sorted(glob.glob(pattern)) if path not in sources]
    else:
        sources = args.sources
    os.makedirs(args.work, exist_ok=True)

    # Icarus can't parse package imports in a module header, so each copy
    # takes them just ahead of the module instead.
    copies = []
    cells = set()
    for path in sources:
        text = open(path).read()
        match = HEADER_IMPORTS.search(text)
        if match:
            text = text[:match.start()] + match.group(2).strip() + f"\nmodule {match.group(1)}\n" + text[match.end():]
        cells |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", text))
        copy = os.path.join(args.work, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    cell_file = os.path.join(args.work, "cells.v")
    write_cell_models(cells, CELL_MODELS, cell_file)

    binary = os.path.join(args.work, "xprop.vvp")
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb", bench, cell_file] + copies + args.models,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("XPROP FAIL: compile failed")
        sys.exit(1)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    print(result.stdout.strip())
    if result.returncode != 0 or "XPROP PASS" not in result.stdout:
        print(result.stderr.strip())
        sys.exit(1)


if __name__ == "__main__":
    main()
