# Shapes of the layout picture: outline, macros by role, cells, clock nets and supply straps
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_trunk import clock_nets  # noqa: E402

source = os.environ["STAGE_INPUT"]
if not os.path.isfile(source):
    raise SystemExit(f"picture: no database {source}")
database = odb.dbDatabase.create()
odb.read_db(database, source)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit(f"picture: {source} holds no design")
block = chip.getBlock()
tech = database.getTech()
shapes = []


def box_line(kind, box, *label):
    shapes.append(" ".join([kind, str(box.xMin()), str(box.yMin()), str(box.xMax()), str(box.yMax()), *label]))


def centre_line(kind, box):
    # A wire or guide rectangle reaches half its width past each end, so
    # the drawn line runs between the centres of its end squares.
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if x1 - x0 >= y1 - y0:
        half = (y1 - y0) // 2
        middle = (y0 + y1) // 2
        x0, x1, y0, y1 = x0 + half, x1 - half, middle, middle
    else:
        half = (x1 - x0) // 2
        middle = (x0 + x1) // 2
        x0, x1, y0, y1 = middle, middle, y0 + half, y1 - half
    if (x0, y0) != (x1, y1):
        shapes.append(f"{kind} {x0} {y0} {x1} {y1}")


box_line("die", block.getDieArea())

# macros by role
roles = {}
for way in range(4):
    roles[f"data way {way}"] = ("fakeram7_256x256", rf"u_data{way}\b")
for index in range(2):
    roles[f"tag {index}"] = ("fakeram7_128x64", rf"u_tag{index}\b")
for half in ("low", "high"):
    roles[f"line buffer {half}"] = ("fakeregfile_64x64", rf"u_line_buffer\b.*u_macro_{half}\b")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for role, (master, pattern) in roles.items():
    found = [inst for inst in macros if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"picture: expected one {master} matching {pattern}, found {len(found)}")
    box_line("macro", found[0].getBBox(), role)
    macros.remove(found[0])
for inst in macros:
    box_line("macro", inst.getBBox(), inst.getName())

# standard cells, without taps and fill
cells = 0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.isFiller() or name.startswith("TAPCELL"):
        continue
    if name.startswith(("DFF", "SDF", "ASYNC_DFF")):
        kind = "flop"
        flops += 1
    elif name.startswith("ICG"):
        kind = "gate"
    else:
        kind = "cell"
    cells += 1
    box_line(kind, inst.getBBox())

# ports
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            box_line("pin", box)

# supply straps on the top grid layer
strap_layer = os.environ["SUPPLY_PIN_LAYER"]
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() and sbox.getTechLayer().getName() == strap_layer:
                centre_line("strap", sbox)


# clock nets
def trunk_kind(layer):
    level = layer.getRoutingLevel()
    return "trunk" if low_level <= level <= high_level else "trunk_low"


def draw_clock_net(net, trunk):
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if not segment.shape.isVia():
                    centre_line(trunk_kind(segment.shape.getTechLayer()) if trunk else "leaf", segment.shape.getBox())
        return "wires"

    guides = list(net.getGuides())
    if guides:
        for guide in guides:
            centre_line(trunk_kind(guide.getLayer()) if trunk else "leaf", guide.getBox())
        return "guides"

    # Before global routing a trunk net is drawn as straight lines from its
    # driver to each sink. Leaf nets are left out then, because the lines
    # to every flop would cover the picture.
    if not trunk:
        return "unrouted"
    drivers = [bterm.getBBox() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers += [iterm.getBBox() for iterm in net.getITerms() if iterm.isOutputSignal()]
    x0, y0 = drivers[0].xCenter(), drivers[0].yCenter()
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            sink = iterm.getBBox()
            shapes.append(f"flyline {x0} {y0} {sink.xCenter()} {sink.yCenter()}")
    return "unrouted"


low_level = tech.findLayer(os.environ["MIN_CLOCK_TRUNK_LAYER"]).getRoutingLevel()
high_level = tech.findLayer(os.environ["MAX_ROUTING_LAYER"]).getRoutingLevel()
sources = {True: collections.Counter(), False: collections.Counter()}
nets = clock_nets(block, ["clk", "pclk"])
for net, trunk in nets:
    sources[trunk][draw_clock_net(net, trunk)] += 1


def summary(counter, unrouted):
    names = {"wires": "from routed wires", "guides": "from route guides", "unrouted": unrouted}
    if len(counter) == 1:
        return names[next(iter(counter))]
    return " and ".join(f"{names[kind]} ({count})" for kind, count in counter.items())


trunks = sum(sources[True].values())
leaves = sum(sources[False].values())
unit = block.getDbUnitsPerMicron()
width = block.getDieArea().dx() / unit
height = block.getDieArea().dy() / unit
captions = [f"{block.getName()}, {os.path.basename(source)}: die {width:.2f} x {height:.2f} um, "
            f"{cells:,} standard cells ({flops:,} flops)"]
if trunks:
    captions.append(f"clock: {trunks} trunk nets {summary(sources[True], 'as driver to sink lines')}, "
                    f"{leaves} leaf nets {summary(sources[False], 'not drawn')}")
else:
    captions.append(f"clock: no tree built, {leaves} nets not drawn")

with open(os.environ["PICTURE_SHAPES"], "w") as handle:
    handle.write(f"units {unit}\n")
    for caption in captions:
        handle.write(f"caption {caption}\n")
    handle.write(f"trunk_layers {tech.findRoutingLayer(low_level).getName()} {tech.findRoutingLayer(high_level).getName()}\n")
    handle.write(f"strap_layer {strap_layer}\n")
    handle.write("\n".join(shapes) + "\n")
print("\n".join(captions))
