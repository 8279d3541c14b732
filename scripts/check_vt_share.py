#!/usr/bin/env python3
# SLVT share of the standard cells in a netlist
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+(\\\S+|\w+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist of the block")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    counts = collections.Counter()
    with open(args.netlist) as handle:
        for cell, flavor, _ in INSTANCE.findall(handle.read()):
            if not PHYSICAL.match(cell):
                counts[flavor] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no ASAP7 standard cells in {args.netlist}")
        sys.exit(1)

    names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    for flavor, count in counts.most_common():
        print(f"{names.get(flavor, flavor):5s} {count:7d} {100.0 * count / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    if share > args.max_pct:
        print(f"FAIL SLVT share {share:.1f}% of {total} cells, over {args.max_pct:g}%")
        sys.exit(1)
    print(f"SLVT share {share:.1f}% of {total} cells, at most {args.max_pct:g}%: pass")


if __name__ == "__main__":
    main()
