# Threshold-voltage swaps of the ECO applied to the routed database
import os
import odb

results = os.environ["RESULTS_DIR"]
eco_name = os.environ["ECO_NAME"]
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_INPUT"])
block = db.getChip().getBlock()

# A plain database has no router attached, so a swap leaves every wire as
# it is. In the repair session the router's callbacks had taken the wires
# off 1,632 nets.
routed = {net.getName() for net in block.getNets() if net.getWire() is not None}
swaps = 0
with open(os.path.join(results, f"{eco_name}_swaps.txt")) as swap_file:
    for line in swap_file:
        name, old, new = line.split()
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != old:
            raise SystemExit(f"ECO: {name} is not a {old} in the routed database")
        master = db.findMaster(new)
        if master is None or not inst.swapMaster(master):
            raise SystemExit(f"ECO: {name} could not take {new}")
        swaps += 1

lost = sorted(name for name in routed if block.findNet(name).getWire() is None)
if lost:
    raise SystemExit(f"ECO: {len(lost)} nets lost their wires, {lost[:5]}")
print(f"ECO: {swaps} threshold-voltage swaps applied, every wire kept")
odb.write_db(db, os.path.join(results, f"{eco_name}.odb"))
