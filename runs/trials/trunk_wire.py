# Trial (runs/trunk_share): wire of each clock trunk net by layer, from the routed segments
# openroad -python -exit runs/trials/trunk_wire.py DATABASE.odb [NET ...]
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_trunk

UPPER = ("M5", "M6", "M7")
PATH_START = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
POINTS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
VIAS = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)


def segments(net, dbu):
    # (layer, x0, y0, x1, y1) of each routed segment, in microns
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in PATH_START:
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in POINTS:
            point = decoder.getPoint()[:2]
            if last is not None:
                yield (layer, last[0] / dbu, last[1] / dbu, point[0] / dbu, point[1] / dbu)
            last = point
        elif opcode in VIAS:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
nets = [net for net, trunk in check_trunk.clock_nets(block, ["clk", "pclk"]) if trunk]

if len(sys.argv) > 2:
    for name in sys.argv[2:]:
        net = block.findNet(name)
        print(f"{name}:")
        for iterm in net.getITerms():
            x, y = (value / dbu for value in iterm.getAvgXY()[1:])
            print(f"  pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} at {x:.3f}, {y:.3f}")
        for layer, x0, y0, x1, y1 in segments(net, dbu):
            if layer not in UPPER:
                print(f"  {layer} {x0:.3f}, {y0:.3f} to {x1:.3f}, {y1:.3f} ({abs(x1 - x0) + abs(y1 - y0):.3f} um)")
    sys.exit(0)

totals = collections.Counter()
pins = 0
rows = []
for net in nets:
    lengths = collections.Counter()
    for layer, x0, y0, x1, y1 in segments(net, dbu):
        lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
    totals.update(lengths)
    count = len(list(net.getITerms())) + len(list(net.getBTerms()))
    pins += count
    upper = sum(lengths[layer] for layer in UPPER)
    lower = sum(length for layer, length in lengths.items() if layer not in UPPER)
    rows.append((upper / (upper + lower) if upper + lower else 0.0, net.getName(), count, upper, lower))
lower_total = sum(length for layer, length in totals.items() if layer not in UPPER)
print(f"trunk nets {len(nets)} with {pins} pins; segments by layer (um): "
      + ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(totals.items())))
print(f"below M5: {lower_total:.1f} um, {lower_total / pins:.3f} um a pin; "
      f"nets under 95% on segments: {sum(1 for row in rows if row[0] < 0.95)}")
for share, name, count, upper, lower in sorted(rows)[:40]:
    print(f"  {100 * share:5.1f}% {name:32s} pins {count:3d} upper {upper:7.2f} lower {lower:5.2f} um")
