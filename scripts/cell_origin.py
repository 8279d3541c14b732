# Origin of every cell in the l1d final database, by flow stage and kind (runs under openroad -python)
import argparse
import json
import os
import re
import sys
from collections import defaultdict

import odb

STAGES = [
    ("2_floorplan", "2 floorplan"),
    ("3_0_place_gp_unstitched", "3_0 global place"),
    ("3_1_place_gp", "3_1 scan stitch"),
    ("3_2_place_resize", "3_2 place resize"),
    ("3_3_place_timing", "3_3 place timing"),
    ("3_place", "3 detail place"),
    ("4_1_cts", "4_1 cts"),
    ("4_2_cts_setup", "4_2 cts setup"),
    ("4_cts", "4 cts hold"),
    ("5_0_grt", "5_0 first grt"),
    ("5_1_grt", "5_1 grt repair"),
    ("5_2_route", "5_2 route"),
    ("5_3_eco", "5_3 eco swaps"),
    ("5_4_eco_repair", "5_4 eco repair"),
    ("5_5_eco_final", "5_5 eco final"),
    ("5_6_eco_swaps", "5_6 eco swaps"),
    ("6_final", "6 final"),
]

# Resizer and flow script prefixes of new instances
PREFIXES = [
    (r"clkbuf_|delaybuf_", "clock tree buffers"),
    (r"scan_enable_chain", "scan enable buffers"),
    (r"(input|output)\d+$", "port buffers"),
    (r"hold\d+$", "hold"),
    (r"(place|wire|load_slew|fanout|max_cap|eco_buffer_)\d+$", "slew/cap buffers"),
    (r"(rebuffer|split|clone)\d+$", "setup buffers"),
]

SCAN_PORT = re.compile(r"scan_")
SCAN_PINS = {"SI", "SE"}

KIND_ORDER = [
    "synthesis buffers", "registers", "clock gates", "logic gates",
    "tie cells", "port buffers", "scan enable buffers",
    "slew/cap buffers, global placement", "slew/cap buffers, later repairs",
    "setup buffers", "clock tree buffers",
    "hold, port chains", "hold, scan paths", "hold, register to register",
    "scan flop swaps", "clock gate resizes", "resizes", "unclassified",
]


def fail(message):
    sys.exit(f"cell_origin: {message}")


def arguments():
    parser = argparse.ArgumentParser(description="Cells added and removed by each flow stage, with area and power.")
    parser.add_argument("results", help="flow results folder (1_synth.v, *.odb)")
    parser.add_argument("instances", help="sign-off instances.tsv of the workload power run")
    parser.add_argument("--report", help="sign-off report.json (default: two folders above instances.tsv)")
    parser.add_argument("--output", default="cell_origin.rst")
    args = parser.parse_args()
    if not os.path.isdir(args.results):
        fail(f"no results folder {args.results}")
    for stage, _ in STAGES:
        if not os.path.isfile(os.path.join(args.results, stage + ".odb")):
            fail(f"{args.results} has no {stage}.odb")
    if not os.path.isfile(os.path.join(args.results, "1_synth.v")):
        fail(f"{args.results} has no 1_synth.v")
    if not os.path.isfile(args.instances):
        fail(f"no instance power table {args.instances}")
    args.report = args.report or os.path.join(os.path.dirname(os.path.abspath(args.instances)), "..", "report.json")
    if not os.path.isfile(args.report):
        fail(f"no sign-off report {args.report}")
    return args


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (float(fields[5]) * 1e3, (float(fields[2]) + float(fields[4])) * 1e3)
            except (IndexError, ValueError):
                fail(f"{path}:{line_number}: cannot read '{line.strip()[:80]}'")
    if not power:
        fail(f"{path} has no instance")
    return power


def read_total(path):
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no figures.power_mw ({error})")


# Names are compared without the escapes that odb keeps and the sign-off drops.
def plain(name):
    return name.replace("\\", "")


class Stage:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None or self.db.getChip() is None:
            fail(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        # Areas below are taken in um2 from dbu, at the kit's 1000 a micron.
        if self.block.getDbUnitsPerMicron() != 1000:
            fail(f"{path}: {self.block.getDbUnitsPerMicron()} dbu a micron, not 1000")
        self.instances = {plain(inst.getName()): inst for inst in self.block.getInsts()}

    def close(self):
        odb.dbDatabase.destroy(self.db)


master_facts = {}


def facts(master):
    name = master.getName()
    if name not in master_facts:
        signals = any(mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms())
        if master.isBlock():
            role = "macro"
        elif master.getType() == "CORE_WELLTAP":
            role = "tap"
        elif master.getType() == "CORE_SPACER":
            role = "fill"
        else:
            role = "cell" if signals else "other"
        master_facts[name] = (role, master.getWidth() * master.getHeight() / 1e6)
    return master_facts[name]


def read_synthesis(path, db):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire"):
                continue
            master = db.findMaster(found.group(1))
            if master is None:
                fail(f"{path}: no LEF master for {found.group(1)}")
            cells[plain(found.group(2).lstrip("\\"))] = master.getName()
    if not cells:
        fail(f"{path}: no cell instance found")
    return cells


# Buffer chains

def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF") and inst.findITerm("A") is not None


def output_net(inst):
    pin = inst.findITerm("Y")
    return pin.getNet() if pin else None


def source_port(inst):
    net = inst.findITerm("A").getNet()
    for _ in range(256):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def sinks(inst):
    pins, ports = set(), set()
    pending, visited = [output_net(inst)], 0
    while pending and visited < 1024:
        net = pending.pop()
        visited += 1
        if net is None:
            continue
        ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                pending.append(output_net(iterm.getInst()))
            else:
                pins.add(iterm.getMTerm().getName())
    return pins, ports


# A hold buffer feeding an SI or SE pin counts as scan even when the same
# buffer also feeds functional pins, because the shift path is the one it fixes.
def hold_kind(inst, counts):
    port = source_port(inst)
    pins, ports = sinks(inst)
    if (port and SCAN_PORT.match(port)) or pins & SCAN_PINS or any(SCAN_PORT.match(name) for name in ports):
        if pins - SCAN_PINS:
            counts["scan with functional loads"] += 1
        return "hold, scan paths"
    if port or ports:
        return "hold, port chains"
    return "hold, register to register"


def added_kind(name, master, stage, inst, counts):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    for pattern, kind in PREFIXES:
        if re.match(pattern, name):
            if kind == "hold":
                return hold_kind(inst, counts)
            if kind == "slew/cap buffers":
                return kind + (", global placement" if stage == "3_0_place_gp_unstitched" else ", later repairs")
            return kind
    return "unclassified"


def removed_kind(master):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master.startswith("BUF"):
        return "synthesis buffers"
    return "unclassified"


def resize_kind(old, new):
    if old.startswith("DFF") and new.startswith("SDF"):
        return "scan flop swaps"
    if old.startswith("ICG"):
        return "clock gate resizes"
    return "resizes"


def synthesis_kind(master):
    if master.startswith(("DFF", "SDF")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master.startswith("BUF"):
        return "synthesis buffers"
    return "logic gates"


def vt_swap(old, new):
    return old.rsplit("_", 1)[0] == new.rsplit("_", 1)[0]


# Table layout

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows if row != "rule") for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        # A rule inside a simple table would end it, so groups are set apart by a blank line.
        if row == "rule":
            lines.append("")
            continue
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    args = arguments()
    power = read_power(args.instances)
    total_mw = read_total(args.report)

    rows = defaultdict(lambda: {"added": 0, "removed": 0, "resized": 0, "vt": 0, "area": 0.0, "names": set()})
    origin = {}
    hold_counts = defaultdict(int)
    unknown_removals = []

    # synthesis against the floorplan
    stage = Stage(os.path.join(args.results, "2_floorplan.odb"))
    synthesis = read_synthesis(os.path.join(args.results, "1_synth.v"), stage.db)
    previous = {}
    for name, master in synthesis.items():
        role, area = facts(stage.db.findMaster(master))
        if role != "cell":
            continue
        previous[name] = master
        row = rows[("1 synthesis", synthesis_kind(master))]
        row["added"] += 1
        row["area"] += area
        origin[name] = ("1 synthesis", synthesis_kind(master))
    synthesis_count = len(previous)
    synthesis_area = sum(facts(stage.db.findMaster(master))[1] for master in previous.values())

    for index, (database, label) in enumerate(STAGES):
        if index:
            stage.close()
            stage = Stage(os.path.join(args.results, database + ".odb"))
        current = {}
        for name, inst in stage.instances.items():
            role, area = facts(inst.getMaster())
            if role == "cell":
                current[name] = inst.getMaster().getName()
            elif name not in origin:
                where = "1 synthesis" if role == "macro" else label
                rows[(where, role)]["added"] += 1
                rows[(where, role)]["area"] += area
                origin[name] = (where, role)

        for name in current.keys() - previous.keys():
            master = current[name]
            kind = added_kind(name, master, database, stage.instances[name], hold_counts)
            row = rows[(label, kind)]
            row["added"] += 1
            row["area"] += facts(stage.instances[name].getMaster())[1]
            origin[name] = (label, kind)
        for name in previous.keys() - current.keys():
            master = stage.db.findMaster(previous[name])
            kind = removed_kind(previous[name])
            if kind == "unclassified":
                unknown_removals.append(name)
            row = rows[(label, kind)]
            row["removed"] += 1
            row["area"] -= facts(master)[1]
        for name in current.keys() & previous.keys():
            old, new = previous[name], current[name]
            if old == new:
                continue
            row = rows[(label, resize_kind(old, new))]
            row["resized"] += 1
            row["vt"] += vt_swap(old, new)
            row["area"] += facts(stage.db.findMaster(new))[1] - facts(stage.db.findMaster(old))[1]
            row["names"].add(name)
        if not any(key[0] == label for key in rows):
            rows[(label, "no change")]
        previous = current
        print(f"{database}: {len(current)} cells", flush=True)

    final = {name: facts(inst.getMaster()) for name, inst in stage.instances.items()}
    core = stage.block.getCoreArea()
    core_area = core.dx() * core.dy() / 1e6
    stage.close()
    final_areas = defaultdict(float)
    for role, area in final.values():
        final_areas[role] += area

    # power of each final instance by origin
    missing = [name for name in final if name not in power]
    extra = [name for name in power if name not in final]
    if missing or extra:
        fail(f"instances.tsv and 6_final.odb differ: {len(missing)} instances without power "
             f"({', '.join(missing[:3])}), {len(extra)} rows without an instance ({', '.join(extra[:3])})")
    power_of = defaultdict(float)
    own_of = defaultdict(float)
    count_of = defaultdict(int)
    area_of = defaultdict(float)
    for name, (role, area) in final.items():
        key = origin[name]
        power_of[key] += power[name][0]
        own_of[key[1]] += power[name][1]
        count_of[key[1]] += 1
        area_of[key[1]] += area
    listed_mw = sum(milliwatts for milliwatts, _ in power.values())
    adder_mw = total_mw - listed_mw
    final_count = sum(1 for role, _ in final.values() if role == "cell")

    def percent(milliwatts):
        return f"{100 * milliwatts / total_mw:.2f}"

    # table of stages
    order = {label: index for index, (_, label) in enumerate([("", "1 synthesis")] + STAGES)}
    kinds = {kind: index for index, kind in enumerate(KIND_ORDER + ["no change", "tap", "fill", "macro", "other"])}
    stage_rows = []
    added_total, removed_total, area_total, power_total = 0, 0, 0.0, 0.0
    not_counted = []
    for key in sorted(rows, key=lambda key: (order[key[0]], kinds[key[1]])):
        label, kind = key
        row = rows[key]
        if kind in ("tap", "fill", "macro", "other"):
            not_counted.append((label, kind, row))
            continue
        if row["resized"]:
            resized = sorted(row["names"])
            text = f"{kind} ({row['vt']} VT)" if row["vt"] and kind == "resizes" else kind
            stage_rows.append([label, text, "", "", "", number(row["resized"]), number(row["area"], 1),
                               f"({sum(power[name][0] for name in resized):.3f})", ""])
            area_total += row["area"]
            continue
        milliwatts = power_of[key]
        net = row["added"] - row["removed"]
        stage_rows.append([label, kind, number(row["added"]) if row["added"] else "", number(row["removed"]) if row["removed"] else "",
                           number(net) if kind != "no change" else "", "", number(row["area"], 1), f"{milliwatts:.3f}" if row["added"] else "",
                           percent(milliwatts) if row["added"] else ""])
        added_total += row["added"]
        removed_total += row["removed"]
        area_total += row["area"]
        power_total += milliwatts
    if added_total - removed_total != final_count:
        fail(f"cells added less cells removed ({added_total - removed_total}) differ from the final count ({final_count})")
    stage_rows.append("rule")
    stage_rows.append(["6 final", "counted cells", number(added_total), number(removed_total), number(final_count), "",
                       number(area_total, 1), f"{power_total:.3f}", percent(power_total)])
    stage_rows.append("rule")
    for label, kind, row in not_counted:
        what = {"tap": "taps (not counted)", "fill": "fill (not counted)", "macro": "SRAM macros (not counted)",
                "other": "other cells without signal pins"}[kind]
        milliwatts = power_of[(label, kind)] + (adder_mw if kind == "macro" else 0.0)
        stage_rows.append([label, what, number(row["added"]), "", number(row["added"]), "", number(row["area"], 1),
                           f"{milliwatts:.3f}", percent(milliwatts)])

    # table of the final database by kind
    groups = defaultdict(list)
    for key in power_of:
        groups[key[1]].append(key)
    kind_rows = []
    for kind in sorted(count_of, key=lambda kind: kinds[kind]):
        milliwatts = sum(power_of[key] for key in groups[kind]) + (adder_mw if kind == "macro" else 0.0)
        name = {"tap": "taps", "fill": "fill", "macro": "SRAM macros", "other": "other, no signal pins"}.get(kind, kind)
        kind_rows.append([name, number(count_of[kind]), number(area_of[kind], 1), f"{milliwatts:.3f}", percent(milliwatts),
                          f"{own_of[kind]:.3f}"])
    kind_rows.append("rule")
    kind_rows.append(["all instances", number(len(final)), number(sum(area_of.values()), 1),
                      f"{listed_mw + adder_mw:.3f}", percent(listed_mw + adder_mw), f"{sum(own_of.values()):.3f}"])

    # prose
    counted = [kind for kind in count_of if kind not in ("tap", "fill", "macro", "other")]

    def kind_mw(kind):
        return sum(power_of[key] for key in groups[kind])

    synthesis_kinds = ("registers", "clock gates", "logic gates")
    added_after = final_count - synthesis_count
    hold_kinds = [kind for kind in counted if kind.startswith("hold")]
    hold_area = sum(area_of[kind] for kind in hold_kinds)
    hold_mw = sum(kind_mw(kind) for kind in hold_kinds)
    cell_mw = sum(kind_mw(kind) for kind in counted)
    unclassified = count_of.get("unclassified", 0) + len(unknown_removals)
    gpl = "slew/cap buffers, global placement"
    later = "slew/cap buffers, later repairs"
    used_before = synthesis_area + final_areas["macro"]
    used_after = final_areas["cell"] + final_areas["macro"]
    buffer_own = sum(own_of[kind] for kind in counted if kind not in synthesis_kinds + ("tie cells", "clock tree buffers"))

    text = []
    text.append("Cell origin of the l1d final database")
    text.append("=" * len(text[-1]))
    text.append("")
    text.append(
        f"Synthesis gives l1d {number(synthesis_count)} standard cells and the final database holds {number(final_count)} "
        f"({100 * added_after / synthesis_count:+.0f}%). "
        "We compare every stage database with the one before it by instance name. "
        "A name that appears is an added cell, a name that goes is a removed cell, and a new master under the same name is "
        "a resize or threshold-voltage swap. "
        "Each added cell keeps the stage and kind of its first appearance, and its power is the total of its row in the "
        "sign-off's workload power run (typical corner, functional mode).")
    text.append("")
    text.append(
        "A cell is counted as the sign-off counts placed cells: an instance that is not a macro and whose master has a signal pin. "
        "Taps and fill have only supply pins, so they are listed below the totals and are not counted. "
        f"The synthesis count is taken from ``1_synth.v`` in the same way ({number(synthesis_count)} instances, "
        f"{count_of['macro']} macros aside), which is also how the sign-off counts synthesized cells.")
    text.append("")
    text.append("Stages")
    text.append("------")
    text.append("")
    text.append(
        "Area is the master's outline (LEF width by height) in square microns. It is negative for removed cells, and for "
        "resized cells it is the change of outline. The number in parentheses after a resize kind is the number of "
        f"threshold-voltage swaps among the resizes. Power is in mW on the final database, and its share is of the sign-off "
        f"total of {total_mw:.2f} mW. For resized cells the power is shown in parentheses, because those cells are already "
        "counted in the row where they were added.")
    text.append("")
    text.append(table(["Stage", "Kind", "Added", "Removed", "Net", "Resized", "Area um2", "Power mW", "% power"], stage_rows))
    text.append("")
    text.append(
        f"The {number(synthesis_count)} synthesized cells, plus {number(added_total - synthesis_count)} added and less "
        f"{number(removed_total)} removed in the flow, give {number(final_count)} cells, which is the sign-off's placed-cell count. "
        f"Counted cells and macros cover {100 * used_before / core_area:.1f}% of the {number(core_area, 1)} um2 core at "
        f"synthesis and {100 * used_after / core_area:.1f}% in the final database, or "
        f"{100 * (used_before + final_areas['tap']) / core_area:.1f}% and "
        f"{100 * (used_after + final_areas['tap']) / core_area:.1f}% with the taps, as the sign-off reports utilisation. "
        "The floorplan's 53% is the Liberty area that synthesis reports, which runs slightly below the LEF outlines.")
    text.append("")
    text.append("Final database by kind")
    text.append("----------------------")
    text.append("")
    text.append(
        f"The sign-off total contains {adder_mw:.2f} mW that the limits add to the {count_of['macro']} macros (power.macro_mw) on top of "
        f"their Liberty power, and the macro row carries it. The counted cells draw {cell_mw:.2f} mW. "
        "Own mW is the internal and leakage power alone, without the switching power of the net that the cell drives.")
    text.append("")
    text.append(table(["Kind", "Cells", "Area um2", "Power mW", "% power", "Own mW"], kind_rows))
    text.append("")
    text.append("Findings")
    text.append("--------")
    text.append("")
    text.append(
        "The largest source of cells is the repair that timing-driven global placement runs at about 40% overflow, "
        "while the wire lengths are still rough, and then keeps. "
        f"It leaves {number(count_of[gpl])} buffers ({number(area_of[gpl], 0)} um2) in place of the {number(rows[('3_0 global place', 'synthesis buffers')]['removed'])} synthesis buffers "
        f"({number(-rows[('3_0 global place', 'synthesis buffers')]['area'], 0)} um2) that remove_buffers had just taken out. "
        f"The later slew and capacitance repairs add {number(count_of[later])} buffers ({number(area_of[later], 0)} um2), "
        f"hold repair {number(sum(count_of[kind] for kind in hold_kinds))} ({number(hold_area, 0)} um2, "
        f"{number(count_of.get('hold, scan paths', 0))} of them on scan-chain connections), and the scan flop swap at the "
        f"floorplan {number(rows[('2 floorplan', 'scan flop swaps')]['area'], 0)} um2 without adding a cell. "
        f"Of the {cell_mw:.2f} mW of the counted cells, registers take {kind_mw('registers'):.2f} mW, the clock tree "
        f"{kind_mw('clock tree buffers'):.2f} mW and the global-placement buffers {kind_mw(gpl):.2f} mW, more than the "
        f"{kind_mw('logic gates'):.2f} mW of all synthesized logic gates, while the hold buffers draw {hold_mw:.2f} mW in all "
        f"and the {number(count_of.get('hold, scan paths', 0))} on scan paths only {kind_mw('hold, scan paths'):.2f} mW, "
        "since the shift paths are quiet in the functional workload. "
        "For area, the first candidate is to keep the placement's timing-driven repair virtual (its log shows "
        "'virtual: false' and 'keep resizer changes at: 1', see global_placement -keep_resize_below_overflow), so that "
        "the repair at 3_2 buffers on the final placement, and the second is the "
        "scan-path hold buffers, which chains ordered along the leaf clusters of the clock tree could reduce. "
        "For power, note that a removed buffer hands the switching power of its net back to another driver, so what buffer "
        f"recovery can save is nearer to their own {buffer_own:.2f} mW than to their total.")
    text.append("")
    if unclassified:
        text.append(f"{number(unclassified)} cells could not be classified and stand in the rows marked unclassified.")
    else:
        text.append("Every added, removed and resized cell was classified, and no row is marked unclassified.")
    text.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"wrote {args.output}")


main()
