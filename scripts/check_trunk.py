#!/usr/bin/env python3
# Share of each clock trunk net's wire length on the trunk layers
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")


def clock_nets(block, ports):
    # forward from the clock ports through buffers, inverters and clock gates
    found = []
    seen = set()
    nets = [block.findNet(port) for port in ports]
    missing = [port for port, net in zip(ports, nets) if net is None]
    if missing:
        raise SystemExit(f"check_trunk: no clock port {' '.join(missing)}")
    while nets:
        following = []
        for net in nets:
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            trunk = False
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if TREE_CELL.match(name):
                    trunk = True
                elif not (GATE_CELL.match(name) and iterm.getMTerm().getName() == "CLK"):
                    continue
                following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            found.append((net, trunk))
        nets = following
    return found


def layer_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            box = shape.getBox()
            # the centre line: a segment's rectangle reaches half a width past each end
            length = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
            layer = shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0) + max(length, 0)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--layers", nargs="+", default=["M5", "M6", "M7"])
    parser.add_argument("--min-pct", type=float, default=95.0)
    parser.add_argument("--list", help="file for the share of every trunk net")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.call(command))

    database = odb.dbDatabase.create()
    if args.layout.endswith(".odb"):
        odb.read_db(database, args.layout)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                    "fakeram7_256x256.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef"]:
            odb.read_lef(database, os.path.join(platform, "lef", lef))
        odb.read_def(database.getTech(), args.layout)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    failures = []
    trunk_total = 0
    upper_total = 0
    worst = None
    rows = []
    nets = clock_nets(block, args.clocks)
    trunk_nets = [net for net, trunk in nets if trunk]
    for net in trunk_nets:
        lengths = layer_lengths(net)
        total = sum(lengths.values())
        upper = sum(length for layer, length in lengths.items() if layer in args.layers)
        if total == 0:
            failures.append(f"{net.getName()}: no routed wire")
            rows.append((net.getName(), 0.0, 0.0, None))
            continue
        share = 100.0 * upper / total
        rows.append((net.getName(), total / dbu, upper / dbu, share))
        trunk_total += total
        upper_total += upper
        if worst is None or share < worst[0]:
            worst = (share, net.getName(), total / dbu)
        if share < args.min_pct:
            lower = ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(lengths.items())
                              if layer not in args.layers)
            failures.append(f"{net.getName()}: {share:.1f}% of {total / dbu:.1f} um on {'-'.join(args.layers[::len(args.layers) - 1])} "
                            f"(below: {lower} um)")

    leaves = len(nets) - len(trunk_nets)
    summary = [f"clock nets {len(nets)}: {len(trunk_nets)} trunk, {leaves} leaf"]
    if not trunk_nets:
        failures.append("no trunk net found under " + " ".join(args.clocks))
    if trunk_total:
        summary.append(f"trunk wire {trunk_total / dbu:.1f} um, {100.0 * upper_total / trunk_total:.1f}% on {' '.join(args.layers)}")
    if worst:
        summary.append(f"lowest share {worst[0]:.1f}% on {worst[1]} ({worst[2]:.1f} um)")
    summary += ["FAIL " + failure for failure in failures]
    summary.append(f"trunk check: {len(trunk_nets) - len(failures)} passed, {len(failures)} failed (at least {args.min_pct:g}% each)")
    print("\n".join(summary))

    if args.list:
        layers = "-".join(args.layers[::len(args.layers) - 1])
        with open(args.list, "w") as handle:
            handle.write(f"# share of each clock trunk net's wire on {layers}, from {os.path.basename(args.layout)}\n")
            handle.write(f"{'net':<40} {'wire um':>10} {layers + ' um':>10} {'share %':>8}\n")
            for name, total, upper, share in sorted(rows, key=lambda row: (row[3] is not None, row[3] or 0.0)):
                shown = "-" if share is None else f"{share:.1f}"
                handle.write(f"{name:<40} {total:>10.1f} {upper:>10.1f} {shown:>8}\n")
            handle.write("\n" + "\n".join(summary) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
