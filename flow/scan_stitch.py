# Scan chains stitched by location after global placement
import os

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["STAGE_INPUT"])
block = design.getBlock()
chains = int(env["SCAN_CHAINS"])

scan_cells = {pair.split(":")[1] for pair in env["SCAN_CELLS"].split()}
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_cells]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Clock domain of each flop: follow its clock net back through buffers,
# inverters and clock gates to a clock port.
domain_of_net = {}


def clock_domain(net):
    seen = []
    while net is not None and net.getName() not in domain_of_net:
        seen.append(net)
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            domain_of_net[net.getName()] = ports[0]
            break
        source = driver(net)
        if source is None:
            domain_of_net[net.getName()] = None
            break
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    found = domain_of_net.get(net.getName()) if net is not None else None
    for visited in seen:
        domain_of_net[visited.getName()] = found
    return found


domains = {}
for flop in flops:
    domain = clock_domain(flop.findITerm("CLK").getNet())
    if domain not in ("clk", "pclk"):
        raise SystemExit(f"scan: {flop.getName()} is clocked from {domain}")
    domains[flop.getName()] = domain

# A synchroniser's first stage never ends a chain. It is found by the
# synchroniser's own register name, or as a flop whose data comes straight
# from a register of the other domain.
first_stages = {flop.getName() for flop in flops if "first_stage" in flop.getName()}
for flop in flops:
    net = flop.findITerm("D").getNet()
    source = driver(net) if net else None
    if source is None:
        continue
    name = source.getInst().getName()
    if name in domains and domains[name] != domains[flop.getName()]:
        first_stages.add(flop.getName())


def location(inst):
    x, y = inst.getLocation()
    return x, y


def snake(members):
    # down the west half of a slice and back up the east half, so that
    # both ends of the chain are near the north edge
    members = sorted(members, key=lambda inst: location(inst)[0])
    half = len(members) // 2
    down = sorted(members[:half], key=lambda inst: -location(inst)[1])
    up = sorted(members[half:], key=lambda inst: location(inst)[1])
    return down + up


core_flops = sorted((flop for flop in flops if domains[flop.getName()] == "clk"), key=lambda inst: location(inst)[0])
apb_flops = [flop for flop in flops if domains[flop.getName()] == "pclk"]
slices = [core_flops[index * len(core_flops) // (chains - 1):(index + 1) * len(core_flops) // (chains - 1)]
          for index in range(chains - 1)]
orders = [snake(members) for members in slices] + [snake(apb_flops)]

# Each chain ends on the free flop of its domain nearest its scan_out pin,
# taken from whichever chain holds it, never a synchroniser's first stage. In
# the functional mode scan_out still has half a core period of output delay,
# which a chain ending in a far slice missed by 154 ps. The one long hop this
# leaves in each chain is timed in the shift mode at 10 ns.
def pin_centre(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"scan: port {name} is missing")
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(inst, point):
    x, y = location(inst)
    return abs(x - point[0]) + abs(y - point[1])


taken = set()
for chain, order in enumerate(orders):
    point = pin_centre(f"scan_out[{chain}]")
    domain = "pclk" if chain == chains - 1 else "clk"
    candidates = [(distance(inst, point), other, inst) for other, members in enumerate(orders) for inst in members
                  if domains[inst.getName()] == domain and inst.getName() not in first_stages
                  and inst.getName() not in taken and len(members) > 1]
    if not candidates:
        raise SystemExit(f"scan: chain {chain} has no flop to end on")
    _, other, end = min(candidates, key=lambda item: item[0])
    orders[other].remove(end)
    order.append(end)
    taken.add(end.getName())

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("scan: no scan_en net")
driver_master = design.getDb().findMaster(env["SCAN_ENABLE_BUFFER"])

report = []
for chain, order in enumerate(orders):
    # Each chain gets its own scan enable buffer at its centre, so that
    # repair_design builds ten small trees instead of one with ten thousand
    # loads, which took it over ten minutes.
    xs = [location(inst)[0] for inst in order]
    ys = [location(inst)[1] for inst in order]
    enable_buffer = odb.dbInst.create(block, driver_master, f"scan_enable_chain{chain}")
    enable_net = odb.dbNet.create(block, f"scan_enable_chain{chain}")
    enable_buffer.findITerm("A").connect(scan_enable)
    enable_buffer.findITerm("Y").connect(enable_net)
    for supply in ("VDD", "VSS"):
        enable_buffer.findITerm(supply).connect(block.findNet(supply))
    enable_buffer.setLocation(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    enable_buffer.setPlacementStatus("PLACED")
    for inst in order:
        inst.findITerm("SE").connect(enable_net)

    if not order:
        raise SystemExit(f"scan: chain {chain} is empty")
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        raise SystemExit(f"scan: ports of chain {chain} are missing")

    previous = scan_in.getNet()
    for inst in order:
        inst.findITerm("SI").connect(previous)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            net = odb.dbNet.create(block, f"scan_chain{chain}_{inst.getName()}")
            output.connect(net)
        previous = output.getNet()

    # The RTL ties scan_out low. The port leaves the tie and takes the
    # last flop's output.
    old = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    if old is not None and not old.getBTerms():
        for iterm in list(old.getITerms()):
            inst = iterm.getInst()
            iterm.disconnect()
            if inst.getMaster().getName().startswith("TIE") and not any(
                    pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()):
                odb.dbInst.destroy(inst)
        odb.dbNet.destroy(old)
    report.append(f"chain {chain:2d} {domains[order[0].getName()]:4s} {len(order):5d} flops, "
                  f"first {order[0].getName()}, last {order[-1].getName()}")

unstitched = [flop.getName() for flop in flops if flop.findITerm("SI").getNet() is None]
if unstitched:
    raise SystemExit(f"scan: {len(unstitched)} flops left out, {unstitched[0]} first")

os.makedirs(env["REPORTS_DIR"], exist_ok=True)
with open(f"{env['REPORTS_DIR']}/scan_chains.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
    handle.write(f"synchroniser first stages kept off chain ends: {len(first_stages)}\n")
print("\n".join(report))
design.writeDb(env["STAGE_OUTPUT"])
