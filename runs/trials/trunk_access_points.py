# Trial (runs/trunk_share): the stored access point of each pin of the named nets, in microns on the die
# openroad -python -exit runs/trials/trunk_access_points.py DATABASE.odb NETS_FILE OUT
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
names = [line.split()[0] for line in open(sys.argv[2]) if line.strip()]
with open(sys.argv[3], "w") as out:
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"no net {name}")
        for iterm in net.getITerms():
            aps = iterm.getPrefAccessPoints()
            if len(aps) != 1:
                sys.exit(f"{iterm.getName()}: {len(aps)} access points")
            x, y = aps[0].getPoint()
            # stored in the placed cell's own frame, from its location
            origin_x, origin_y = iterm.getInst().getLocation()
            box = iterm.getBBox()
            px, py = origin_x + x, origin_y + y
            if not (box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()):
                sys.exit(f"{iterm.getName()}: access point {px} {py} outside the pin")
            out.write(f"{name} {iterm.getInst().getName()} {iterm.getMTerm().getName()} {px} {py}\n")
