# Changes of the path ECO (flow/eco_paths.tcl) made on a fresh copy of the
# routed database, with the wires of the changed nets removed
import os
import odb

results = os.environ["RESULTS_DIR"]
eco_name = os.environ["ECO_NAME"]
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_INPUT"])
block = db.getChip().getBlock()


def fail(message):
    raise SystemExit(f"ECO: {message}")


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no cell {name} in the routed database")
    return inst


def find_net(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the routed database")
    return net


routed = {net.getName() for net in block.getNets() if net.getWire() is not None}
changes = []
with open(os.path.join(results, f"{eco_name}_changes.txt")) as change_file:
    for line in change_file:
        words = line.rstrip("\n").split("\t")
        sizes = {"net": 2, "remove": 2, "drop": 2, "cell": 6, "pin": 4, "route": 2}
        if not words or words[0] not in sizes or len(words) != sizes[words[0]]:
            fail(f"unparsed line in {eco_name}_changes.txt: {line.strip()}")
        changes.append(words)

# new nets first, then cells, then their pins
for kind, *args in changes:
    if kind == "net":
        odb.dbNet_create(block, args[0])
supply = {"POWER": find_net("VDD"), "GROUND": find_net("VSS")}
added = 0
for kind, *args in changes:
    if kind == "remove":
        odb.dbInst_destroy(find_inst(args[0]))
    elif kind == "cell":
        name, master_name, x, y, orient = args
        master = db.findMaster(master_name)
        if master is None:
            fail(f"no master {master_name}")
        inst = block.findInst(name)
        if inst is None:
            inst = odb.dbInst_create(block, master, name)
            for iterm in inst.getITerms():
                net = supply.get(iterm.getMTerm().getSigType())
                if net is not None:
                    iterm.connect(net)
            added += 1
        elif inst.getMaster().getName() != master_name and not inst.swapMaster(master):
            fail(f"{name} could not take {master_name}")
        inst.setOrient(orient)
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
for kind, *args in changes:
    if kind == "pin":
        name, pin, net_name = args
        iterm = find_inst(name).findITerm(pin)
        if iterm is None:
            fail(f"no pin {pin} on {name}")
        net = find_net(net_name)
        if iterm.getNet() is None or iterm.getNet().getName() != net_name:
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(net)
for kind, *args in changes:
    if kind == "drop":
        net = find_net(args[0])
        if net.getITerms() or net.getBTerms():
            fail(f"net {args[0]} still has pins and cannot go")
        odb.dbNet_destroy(net)

# the wires of the changed nets come off, every other wire stays
rerouted = {args[0] for kind, *args in changes if kind == "route"}
for name in sorted(rerouted):
    wire = find_net(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
lost = sorted(name for name in routed if block.findNet(name) is not None
              and block.findNet(name).getWire() is None and name not in rerouted)
if lost:
    fail(f"{len(lost)} nets lost their wires, {lost[:5]}")
print(f"ECO: {added} cells added, {len(rerouted)} nets to route again, every other wire kept")
odb.write_db(db, os.path.join(results, f"{eco_name}_unrouted.odb"))
