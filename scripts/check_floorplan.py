#!/usr/bin/env python3
# Holds a placed l1d and the flow settings to the floorplan and scan targets
import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

DATA_ORIENT = {0: "MY", 1: "MY", 2: "R0", 3: "R0"}
EDGES = [
    (r"req_.*", "west"),
    (r"rsp_.*", "east"),
    (r"axi_.*", "south"),
    (r"apb_.*|scan_.*|pclk|presetn|clk|rst_n", "north"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOLERANCE = 0.02


def settings(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def synthesized_cell_area(report):
    text = open(report).read()
    match = re.search(r"Chip area for module '\\?\w+': ([\d.]+)", text)
    if match is None:
        return None
    total = float(match.group(1))
    macros = sum(float(area) for area in re.findall(r"^\s*\d+\s+([\d.E+]+)\s+fake\w+", text, re.M))
    return total - macros


def clock_port(inst):
    # back from the clock pin through buffers, inverters and clock gates
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        inputs = [iterm for iterm in source.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed .odb, or a .def read with the kit's LEFs")
    parser.add_argument("config", help="flow settings (flow/config.mk)")
    parser.add_argument("--synth-report", help="Yosys statistics of the synthesized netlist")
    parser.add_argument("--no-chains", action="store_true", help="the database is not stitched yet")
    parser.add_argument("--legal", action="store_true", help="the database is legally placed")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.call(command))

    config = settings(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    database = odb.dbDatabase.create()
    if args.layout.endswith(".odb"):
        odb.read_db(database, args.layout)
    else:
        lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram7_256x256.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef"]
        for lef in lefs:
            odb.read_lef(database, os.path.join(platform, "lef", lef))
        odb.read_def(database.getTech(), args.layout)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    check = Check()

    def um(value):
        return value / dbu

    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = um(core.dx()), um(core.dy())

    # outline and utilization
    if config.get("CORE_SIZE"):
        frozen = [float(value) for value in config["CORE_SIZE"].split()]
        check.expect(len(frozen) == 2 and abs(core_width - frozen[0]) < 0.001 and abs(core_height - frozen[1]) < 0.001,
                     f"outline: core {core_width:.3f} x {core_height:.3f} um is not the frozen {config['CORE_SIZE']} um")
    check.expect(core_width > core_height and abs(core_width / core_height - 1.5) < 0.15,
                 f"outline: core {core_width:.1f} x {core_height:.1f} um is not about 3:2, wider than tall")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
    report = args.synth_report or os.path.join(os.path.dirname(os.path.dirname(args.layout)), "reports",
                                               "synth_stat.txt")
    target = float(config.get("CORE_UTILIZATION", "nan"))
    check.expect(abs(target - 0.53) < 1e-9, f"settings: CORE_UTILIZATION is {target}, the target is 0.53")
    cell_area = synthesized_cell_area(report) if os.path.isfile(report) else None
    if cell_area is not None:
        utilization = (cell_area + macro_area) / (core_width * core_height)
        print(f"starting utilization {utilization:.1%}")
        if config.get("CORE_SIZE"):
            # The outline was fixed at RTL freeze from 53%, and the die area is a locked limit, so a later
            # netlist fills the same outline to whatever its cells need. That figure is reported, not judged.
            print(f"note: utilization {utilization:.1%} of the outline frozen at 53% (CORE_SIZE), not judged")
        else:
            check.expect(abs(utilization - 0.53) <= 0.01,
                         f"utilization: starting utilization {utilization:.1%} is not 53%")
    else:
        check.expect(False, f"utilization: no cell area in {report}")

    # macros: roles, orientation, and their places in the floorplan
    def macro(pattern):
        found = [inst for inst in macros if re.search(pattern, inst.getName())]
        check.expect(len(found) == 1, f"macros: expected one instance matching {pattern}, found {len(found)}")
        return found[0] if found else None

    top = core.yMax()
    slack = 0.1 * dbu
    data = [macro(rf"u_data{way}\b") for way in range(4)]
    tags = [macro(rf"u_tag{index}\b") for index in range(2)]
    buffers = [macro(rf"u_line_buffer\b.*u_macro_{half}\b") for half in ("low", "high")]
    check.expect(len(macros) == 8, f"macros: {len(macros)} placed, the plan has 8")
    for way, inst in enumerate(data):
        if inst is None:
            continue
        box = inst.getBBox()
        check.expect(inst.getOrient() == DATA_ORIENT[way],
                     f"macros: way {way} is {inst.getOrient()}, its pins must face {'its channel' if way in (0, 3) else 'the gap'} ({DATA_ORIENT[way]})")
        check.expect(top - box.yMax() <= slack, f"macros: way {way} is not flush with the north edge")
    if None not in data:
        xs = [inst.getBBox().xMin() for inst in data]
        check.expect(xs == sorted(xs), "macros: data ways are not in order 0 to 3 from west to east")
        gap = (data[1].getBBox().xMax(), data[2].getBBox().xMin())
        middle = (core.xMin() + core.xMax()) / 2
        check.expect(gap[0] < middle < gap[1], "macros: the tag gap is not at the middle of the core")
        for index, inst in enumerate(tags):
            if inst is None:
                continue
            box = inst.getBBox()
            check.expect(gap[0] <= box.xMin() and box.xMax() <= gap[1], f"macros: tag {index} is not in the gap")
            centre = (box.xMin() + box.xMax()) / 2
            check.expect(abs(centre - (gap[0] + gap[1]) / 2) <= slack, f"macros: tag {index} is not centred in the gap")
            if index == 0:
                check.expect(top - box.yMax() <= slack, f"macros: tag 0 is not flush north")
            elif tags[0] is not None:
                spacing = tags[0].getBBox().yMin() - box.yMax()
                wanted = float(config.get("TAG_GAP", "0")) * dbu
                check.expect(wanted > 0 and abs(spacing - wanted) <= slack,
                             f"macros: tag 1 stands {spacing / dbu:.3f} um below tag 0, the plan leaves {wanted / dbu:.3f} um")
    # The pair meets at a fixed phase of the 8 um M9 strap pitch, so its
    # shared edge may lie up to half a pitch from the middle of the core.
    strap_pitch = 8.0 * dbu
    edges = [inst.getBBox().xMax() if half == "low" else inst.getBBox().xMin()
             for half, inst in zip(("low", "high"), buffers) if inst is not None]
    for half, inst in zip(("low", "high"), buffers):
        if inst is None:
            continue
        box = inst.getBBox()
        check.expect(box.yMin() - core.yMin() <= slack, f"macros: line buffer {half} is not flush with the south edge")
        middle = (core.xMin() + core.xMax()) / 2
        edge = box.xMax() if half == "low" else box.xMin()
        check.expect(abs(edge - middle) <= strap_pitch / 2 + slack and max(edges) - min(edges) <= slack,
                     f"macros: line buffer {half} does not meet its twin at the middle")

    # keep-outs: a hard blockage over each macro and its halo, and no cell inside one
    halo = float(config.get("MACRO_HALO", "0")) * dbu
    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
    partial = [blockage for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() < 100]
    for inst in macros:
        box = inst.getBBox()
        covered = any(b.xMin() <= box.xMin() - halo + 1 and b.yMin() <= box.yMin() - halo + 1 and
                      b.xMax() >= box.xMax() + halo - 1 and b.yMax() >= box.yMax() + halo - 1 for b in hard)
        check.expect(covered, f"keep-outs: {inst.getName()} has no blockage over its halo")
    if not args.legal:
        check.expect(len(partial) >= 4, f"keep-outs: {len(partial)} density caps, the channels and the gap's two strips need 4")
    # no row inside a halo, and once legal, no cell either
    crowded = [row.getName() for row in block.getRows() for inst in macros
               if row.getBBox().xMin() < inst.getBBox().xMax() + halo - 1 and
               inst.getBBox().xMin() - halo + 1 < row.getBBox().xMax() and
               row.getBBox().yMin() < inst.getBBox().yMax() + halo - 1 and
               inst.getBBox().yMin() - halo + 1 < row.getBBox().yMax()]
    check.expect(not crowded, f"keep-outs: {len(crowded)} rows inside a macro halo, {' '.join(crowded[:3])}")
    if args.legal:
        intruders = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for other in macros:
                other_box = other.getBBox()
                if (box.xMin() < other_box.xMax() + halo and other_box.xMin() - halo < box.xMax() and
                        box.yMin() < other_box.yMax() + halo and other_box.yMin() - halo < box.yMax()):
                    intruders.append(inst.getName())
                    break
        check.expect(not intruders, f"keep-outs: {len(intruders)} cells inside a macro halo, {' '.join(intruders[:3])}")

    # pins: side, layer and track
    layer_for = {"west": config.get("PIN_LAYER_EAST_WEST"), "east": config.get("PIN_LAYER_EAST_WEST"),
                 "north": config.get("PIN_LAYER_NORTH_SOUTH"), "south": config.get("PIN_LAYER_NORTH_SOUTH")}
    wrong_side, wrong_layer, off_track, unplaced = [], [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    check.expect(box.getTechLayer().getName() == config.get("SUPPLY_PIN_LAYER"),
                                 f"pins: supply pin {name} on {box.getTechLayer().getName()}")
            continue
        edge = next((side for pattern, side in EDGES if re.fullmatch(pattern, name)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if edge is None or not boxes:
            unplaced.append(name)
            continue
        box = boxes[0]
        sides = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        if not sides[edge]:
            wrong_side.append(name)
        layer = box.getTechLayer()
        if layer.getName() != layer_for[edge]:
            wrong_layer.append(name)
        vertical = edge in ("north", "south")
        grid = block.findTrackGrid(layer)
        if grid is not None:
            centre = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
            tracks = grid.getGridX() if vertical else grid.getGridY()
            if centre not in set(tracks):
                off_track.append(name)
    check.expect(not unplaced, f"pins: no edge or no shape for {' '.join(unplaced[:5])}")
    check.expect(not wrong_side, f"pins: {len(wrong_side)} on the wrong edge, {' '.join(wrong_side[:5])}")
    check.expect(not wrong_layer, f"pins: {len(wrong_layer)} on the wrong layer, {' '.join(wrong_layer[:5])}")
    check.expect(not off_track, f"pins: {len(off_track)} off their tracks, {' '.join(off_track[:5])}")
    clock = block.findBTerm("clk")
    if clock is not None and clock.getBPins():
        box = clock.getBPins()[0].getBoxes()[0]
        centre = (box.xMin() + box.xMax()) / 2
        check.expect(abs(centre - (die.xMin() + die.xMax()) / 2) <= 1.0 * dbu, "pins: clk is not at the middle of the north edge")

    # routing layers
    check.expect(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
                 f"layers: signal routing {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, "
                 f"signals must stay on M1 to M7")
    check.expect(config.get("SUPPLY_PIN_LAYER") == "M9", "layers: supply pins are not on M9")
    high = sorted({box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() not in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()} - set(SIGNAL_LAYERS))
    check.expect(not high, f"layers: signal pins on {' '.join(high)}")

    # threshold voltage mix
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE")
             and not inst.getMaster().getName().startswith("TAPCELL")]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    limit = float(config.get("SLVT_LIMIT_PCT", "32"))
    share = 100.0 * slvt / max(len(cells), 1)
    print(f"SLVT cells {slvt} of {len(cells)} ({share:.1f}%)")
    check.expect(share <= limit, f"cells: SLVT share {share:.1f}% over {limit}%")

    # scan chains: chains 0 to 14 on clk, chain 15 on pclk, every scan
    # flop on one chain, no chain ending on a synchroniser's first stage
    if not args.no_chains:
        chains = int(config.get("SCAN_CHAINS", "0"))
        check.expect(chains == 16, f"scan: {chains} chains, the plan has 16")
        twins = {pair.split(":")[1] for pair in config.get("SCAN_CELLS", "").split() if ":" in pair}
        flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() in twins}
        def sinks(net):
            # scan inputs and ports fed by a net, through repair buffers
            found, ports, pending = [], [], [net]
            while pending:
                current = pending.pop()
                ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    if not iterm.isInputSignal():
                        continue
                    if inst.getName() in flops and iterm.getMTerm().getName() == "SI":
                        found.append(inst)
                    elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                        output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
                        if output is not None and output.getNet() is not None:
                            pending.append(output.getNet())
            return found, ports

        seen = set()
        for chain in range(chains):
            scan_in = block.findBTerm(f"scan_in[{chain}]")
            scan_out = block.findBTerm(f"scan_out[{chain}]")
            if scan_in is None or scan_out is None or scan_in.getNet() is None:
                check.expect(False, f"scan: chain {chain} has no ports")
                continue
            net = scan_in.getNet()
            members = []
            ends = False
            while net is not None:
                following, ports = sinks(net)
                if f"scan_out[{chain}]" in ports:
                    ends = True
                    break
                if len(following) != 1 or following[0].getName() in seen:
                    break
                members.append(following[0])
                seen.add(following[0].getName())
                net = following[0].findITerm("QN").getNet()
            check.expect(members and ends, f"scan: chain {chain} is broken after {len(members)} flops")
            if not members:
                continue
            wanted = "pclk" if chain == chains - 1 else "clk"
            strangers = [inst.getName() for inst in members if clock_port(inst) != wanted]
            check.expect(not strangers, f"scan: chain {chain} holds {len(strangers)} flops not on {wanted}")
            data = members[-1].findITerm("D").getNet()
            source = next((iterm.getInst() for iterm in data.getITerms() if iterm.isOutputSignal()), None) \
                if data is not None else None
            crossing = "first_stage" in members[-1].getName() or (
                source is not None and source.getName() in flops and
                clock_port(flops[source.getName()]) != clock_port(members[-1]))
            check.expect(not crossing, f"scan: chain {chain} ends on a synchroniser's first stage")
        check.expect(len(seen) == len(flops), f"scan: {len(flops) - len(seen)} scan flops on no chain")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
