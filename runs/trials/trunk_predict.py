# Trial (runs/trunk_share): trunk share of a tree before routing, from a fixed length of
# lower-metal wire at each pin against a rectilinear spanning tree of the pins.
# openroad -python -exit runs/trials/trunk_predict.py DATABASE.odb [UM_PER_PIN] [-v]
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_trunk


def spanning_length(points):
    count = len(points)
    inside = [False] * count
    distance = [float("inf")] * count
    distance[0] = 0.0
    total = 0.0
    for _ in range(count):
        nearest = min((index for index in range(count) if not inside[index]), key=lambda index: distance[index])
        inside[nearest] = True
        total += distance[nearest]
        for index in range(count):
            if not inside[index]:
                step = abs(points[nearest][0] - points[index][0]) + abs(points[nearest][1] - points[index][1])
                distance[index] = min(distance[index], step)
    return total


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    per_pin = float(sys.argv[2]) if len(sys.argv) > 2 and sys.argv[2] != "-v" else 0.3
    nets = [net for net, trunk in check_trunk.clock_nets(block, ["clk", "pclk"]) if trunk]

    failing = collections.Counter()
    counted = collections.Counter()
    rows = []
    for net in nets:
        points = [tuple(value / dbu for value in iterm.getAvgXY()[1:]) for iterm in net.getITerms()]
        points += [tuple(value / dbu for value in bterm.getFirstPinLocation()[1:]) for bterm in net.getBTerms()]
        length = spanning_length(points)
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        driver = drivers[0].getInst().getName() if drivers else "port"
        kind = re.sub(r"\d+", "N", driver)
        share = 100.0 * (1 - per_pin * len(points) / length) if length > 0 else 0.0
        counted[kind] += 1
        if share < 95.0:
            failing[kind] += 1
        rows.append((share, net.getName(), driver, len(points), length))

    print(f"trunk nets {len(nets)}, {sum(failing.values())} predicted under 95% at {per_pin} um of lower metal a pin")
    for kind in sorted(counted):
        print(f"  {kind:40s} {failing[kind]:4d} of {counted[kind]:4d}")
    if "-v" in sys.argv:
        for share, name, driver, pins, length in sorted(rows)[:60]:
            print(f"  {share:6.1f}% {name:32s} {driver:32s} pins {pins:3d} span {length:7.1f} um")


if __name__ == "__main__":
    main()
