# Trial (runs/trunk_structure): routed trunk share of each non-leaf clock net
# against its pin count and the spanning length of its pins.
# openroad -python -exit runs/trials/trunk_calibrate.py ROUTED.odb OUT.tsv
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_trunk
from trunk_predict import spanning_length

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    out.write("net\tdriver\tpins\tspan_um\twire_um\tupper_um\tshare_pct\n")
    for net, trunk in check_trunk.clock_nets(block, ["clk", "pclk"]):
        if not trunk:
            continue
        points = [tuple(value / dbu for value in iterm.getAvgXY()[1:]) for iterm in net.getITerms()]
        points += [tuple(value / dbu for value in bterm.getFirstPinLocation()[1:]) for bterm in net.getBTerms()]
        lengths = {layer: value / dbu for layer, value in check_trunk.layer_lengths(net).items()}
        wire = sum(lengths.values())
        upper = sum(lengths.get(layer, 0) for layer in ("M5", "M6", "M7"))
        drivers = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
        out.write(f"{net.getName()}\t{drivers[0] if drivers else 'port'}\t{len(points)}\t{spanning_length(points):.2f}\t"
                  f"{wire:.2f}\t{upper:.2f}\t{100 * upper / wire if wire else 0:.1f}\n")
