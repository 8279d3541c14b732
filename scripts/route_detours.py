#!/usr/bin/env python3
# Detours of the global routes: for each signal net, the planar length of
# its route guides against its pins' half perimeter, and where the nets
# with the longest detours lie. Run under `openroad -python` on a database
# that holds route guides (after global routing):
#
#   openroad -python -no_splash -exit scripts/route_detours.py DB [--top N]
#
# It is an analysis, not a check: it prints figures and judges nothing.
import argparse
import collections

import odb

parser = argparse.ArgumentParser()
parser.add_argument("db")
parser.add_argument("--top", type=int, default=25)
parser.add_argument("--excess", type=float, default=20.0, help="um of detour counted in the map")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
gcell = None

rows = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = list(net.getGuides())
    if not guides:
        continue
    length = 0.0
    for guide in guides:
        box = guide.getBox()
        width = (box.xMax() - box.xMin()) / unit
        height = (box.yMax() - box.yMin()) / unit
        # a guide box spans whole gcells: one gcell is the pin's own
        side = min(width, height)
        gcell = side if gcell is None else min(gcell, side)
        length += max(width, height) - side
    box = net.getTermBBox()
    hpwl = (box.xMax() - box.xMin() + box.yMax() - box.yMin()) / unit
    rows.append((length - hpwl, length, hpwl, net.getName(),
                 box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))

if not rows:
    raise SystemExit("route_detours: no net has route guides")
rows.sort(reverse=True)
print(f"signal nets with guides: {len(rows)}; gcell {gcell:.2f} um")
print(f"guide length {sum(r[1] for r in rows):.0f} um, half perimeters {sum(r[2] for r in rows):.0f} um, "
      f"detour over the half perimeter {sum(r[0] for r in rows if r[0] > 0):.0f} um")
print(f"nets with a detour over 20 um: {sum(1 for r in rows if r[0] > 20)}, over 40 um: {sum(1 for r in rows if r[0] > 40)}")
print("longest detours (um: detour, guide length, half perimeter; pin box):")
for row in rows[:args.top]:
    print("  %7.1f %7.1f %6.1f  %-44s (%.0f, %.0f) to (%.0f, %.0f)" % row)

# nets with a detour over --excess, by the centre of their pin box
die = block.getDieArea()
step_x, step_y = 25, 20
cells = collections.Counter()
for row in rows:
    if row[0] > args.excess:
        cells[(int((row[4] + row[6]) / 2 // step_x), int((row[5] + row[7]) / 2 // step_y))] += 1
columns = int(die.xMax() / unit // step_x) + 1
lines = int(die.yMax() / unit // step_y) + 1
print(f"nets with a detour over {args.excess:.0f} um by the centre of their pins ({step_x} x {step_y} um bins, north up):")
for y in reversed(range(lines)):
    print("  %4d " % (y * step_y) + " ".join("%4d" % cells.get((x, y), 0) for x in range(columns)))
print("       " + " ".join("%4d" % (x * step_x) for x in range(columns)))
