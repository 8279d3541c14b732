# Blantyre-L1D floorplan: outline, macros, keep-outs, pins, scan flops, taps and power grid
import math
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)


def tcl(command):
    code, _, message = design.evalTclString(f"list [catch {{{command}}} message] $message").partition(" ")
    if code != "0":
        raise SystemExit(f"floorplan: {command.split()[0]} failed: {message}")
    return message


tcl("source flow/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def master_area(inst):
    master = inst.getMaster()
    return microns(master.getWidth()) * microns(master.getHeight())


def find_macro(master, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"floorplan: expected one {master} matching {pattern}, found {len(found)}")
    return found[0]


# macros by role
data = [find_macro("fakeram7_256x256", rf"u_data{way}\b") for way in range(4)]
tags = [find_macro("fakeram7_128x64", rf"u_tag{index}\b") for index in range(2)]
buffers = [find_macro("fakeregfile_64x64", rf"u_line_buffer\b.*u_macro_{half}\b") for half in ("low", "high")]
macros = data + tags + buffers
others = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst not in macros]
if others:
    raise SystemExit(f"floorplan: unplanned macro {others[0].getName()}")

data_width = microns(data[0].getMaster().getWidth())
data_height = microns(data[0].getMaster().getHeight())
tag_width = microns(tags[0].getMaster().getWidth())
tag_height = microns(tags[0].getMaster().getHeight())
buffer_width = microns(buffers[0].getMaster().getWidth())

# Core size from the starting utilization, standard cells as synthesized
# plus macros. The macro row sets a floor on the width, and any width
# beyond it widens the two channels and the tag gap alike.
# The outline was fixed at RTL freeze from that starting utilization
# (CORE_SIZE); later netlists keep it, and the utilization is reported.
utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["CORE_ASPECT"])
cell_area = sum(master_area(inst) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(master_area(inst) for inst in macros)
core_area = (cell_area + macro_area) / utilization
macro_row = 4 * data_width + 2 * float(env["CHANNEL_WIDTH"]) + tag_width + float(env["TAG_CLEARANCE"])
width = max(math.sqrt(core_area * aspect), macro_row)
height = core_area / width
if env.get("CORE_SIZE"):
    width, height = map(float, env["CORE_SIZE"].split())

site = next(lib.findSite(env["SITE"]) for lib in design.getDb().getLibs() if lib.findSite(env["SITE"]))
site_width = microns(site.getWidth())
row_height = microns(site.getHeight())
width = round(width / site_width) * site_width
height = round(height / row_height) * row_height
margin = float(env["CORE_MARGIN"])
core = (margin, margin, margin + width, margin + height)
die = (0, 0, width + 2 * margin, height + 2 * margin)
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
      f"core {width:.3f} x {height:.3f} um ({(cell_area + macro_area) / (width * height):.1%})")

tcl(f"initialize_floorplan -site {env['SITE']} -die_area {{{' '.join(map(str, die))}}} "
    f"-core_area {{{' '.join(f'{value:.3f}' for value in core)}}}")
tcl(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")
tcl(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")

# Macro row flush north, the data ways flush west and east. The outer
# ways 0 and 3 face their channels; the inner ways 1 and 2 face the gap at
# the middle, where the lookup logic sits, so that their read wires do not
# have to cross a macro (below M5 a macro blocks every layer). The tags
# stand centred in the gap, with a gap between the two that their halos
# fill, so that no wire of one runs against the other. Tag 0 faces west
# and tag 1 east, so each strip beside them takes the pins of one way and
# one tag.
left, bottom, right, top = core
middle = (left + right) / 2
spare = (width - macro_row) / 3
channel = float(env["CHANNEL_WIDTH"]) + spare
clearance = float(env["TAG_CLEARANCE"]) + spare
gap_left = left + 2 * data_width + channel
gap_right = right - 2 * data_width - channel
row_bottom = top - data_height
tag_left = (gap_left + gap_right - tag_width) / 2
tag_gap = float(env["TAG_GAP"])

# The line buffers are narrower than two M9 strap periods, so their shared
# edge is set at a fixed phase of the 8 um strap pitch: 0.716 um short of a
# VDD strap. At some phases the stacks to the M4 supply pins of one of the
# two were all dropped and its VSS pin was left unconnected (PSM-0069).
strap_pitch, strap_offset, strap_phase = 8.0, 2.0, 0.716
buffer_edge = left + strap_offset - strap_phase + round((middle - left - strap_offset + strap_phase) / strap_pitch) * strap_pitch
placements = [
    (data[0], left, row_bottom, "MY"),
    (data[1], gap_left - data_width, row_bottom, "MY"),
    (data[2], gap_right, row_bottom, "R0"),
    (data[3], right - data_width, row_bottom, "R0"),
    (tags[0], tag_left, top - tag_height, "R0"),
    (tags[1], tag_left, top - 2 * tag_height - tag_gap, "MY"),
    (buffers[0], buffer_edge - buffer_width, bottom, "R0"),
    (buffers[1], buffer_edge, bottom, "MY"),
]
print(f"floorplan: channels {channel:.2f} um, gap {gap_right - gap_left:.2f} um, tags at {tag_left:.3f} um")

# Macro pins sit on M4 tracks when the origin is on the M4 pitch. Origins
# are rounded down to it, or up at the south edge, to stay in the core.
pin_pitch = microns(design.getDb().getTech().findLayer("M4").getPitch())
for inst, x, y, orient in placements:
    y = math.floor(round(y / pin_pitch, 6)) * pin_pitch
    if y < bottom:
        y += pin_pitch
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    box = inst.getBBox()
    if microns(box.yMax()) > top + 1e-6 or microns(box.yMin()) < bottom - 1e-6:
        raise SystemExit(f"floorplan: {inst.getName()} left the core after snapping")
    print(f"floorplan: {inst.getName()} at {microns(box.xMin()):.3f} {microns(box.yMin()):.3f} {orient}")

# Keep-outs. Rows stop a halo short of every macro, and the channels and
# the two strips of the gap beside the tags are capped so that the read
# flops leave room for the wiring at their mouths.
halo = float(env["MACRO_HALO"])
for inst in macros:
    box = inst.getBBox()
    tcl(f"create_blockage -region {{{microns(box.xMin()) - halo:.3f} {microns(box.yMin()) - halo:.3f} "
        f"{microns(box.xMax()) + halo:.3f} {microns(box.yMax()) + halo:.3f}}}")
density = env["CHANNEL_DENSITY"]
for x_low, x_high in ((left + data_width, left + data_width + channel),
                      (right - data_width - channel, right - data_width),
                      (gap_left, tag_left), (tag_left + tag_width, gap_right)):
    tcl(f"create_blockage -region {{{x_low:.3f} {row_bottom:.3f} {x_high:.3f} {top:.3f}}} -max_density {density}")

# Pins by edge: requests west, responses east, AXI south, APB and scan
# north. Every pin keeps rows in front of it for its port buffer, so east
# and west pins stay below the macro row, APB pins sit over channel A and
# scan pins over channel B, and AXI pins leave the line buffers free.
def ports(pattern):
    return sorted((bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())),
                  key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def constrain(pattern, edge, low, high):
    names = ports(pattern)
    if not names:
        raise SystemExit(f"floorplan: no port matches {pattern}")
    tcl(f"set_io_pin_constraint -pin_names {{{' '.join(names)}}} -region {edge}:{low:.3f}-{high:.3f}")
    return names


die_width, die_height = die[2], die[3]
band_top = row_bottom - halo - 1.0
buffer_span = (middle - buffer_width - 2.0, middle + buffer_width + 2.0)
placed = []
placed += constrain(r"req_.*", "left", bottom + 1.0, band_top)
placed += constrain(r"rsp_.*", "right", bottom + 1.0, band_top)
placed += constrain(r"axi_(aw|w|b).*", "bottom", left + 2.0, buffer_span[0])
placed += constrain(r"axi_(ar|r).*", "bottom", buffer_span[1], right - 2.0)
placed += constrain(r"apb_.*|pclk|presetn", "top", left + data_width + 2.0, left + data_width + channel - 2.0)
placed += constrain(r"scan_.*|rst_n", "top", right - data_width - channel + 2.0, right - data_width - 2.0)

clock_layer = env["PIN_LAYER_NORTH_SOUTH"]
tcl(f"place_pin -pin_name clk -layer {clock_layer} -location {{{middle:.3f} {die_height:.3f}}} "
    f"-pin_size {{0.048 0.192}} -force_to_die_boundary")
placed.append("clk")
unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if unplaced:
    raise SystemExit(f"floorplan: no edge for ports {' '.join(unplaced)}")
tcl(f"place_pins -hor_layers {env['PIN_LAYER_EAST_WEST']} -ver_layers {clock_layer} -min_distance 2 "
    f"-min_distance_in_tracks")

# Scan flops. Each plain flop becomes its scan twin in place. The scan
# enable and scan input are joined at the stitch, because a scan_en net
# with ten thousand loads stalls timing-driven global placement.
library = design.getDb()
twins = dict(pair.split(":") for pair in env["SCAN_CELLS"].split())
swapped = 0
for inst in list(block.getInsts()):
    plain = inst.getMaster().getName()
    if plain not in twins:
        continue
    scan_master = library.findMaster(twins[plain])
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    name = inst.getName()
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, scan_master, name)
    for pin in ("CLK", "D", "QN"):
        if pin in nets:
            twin.findITerm(pin).connect(nets[pin])
    swapped += 1
print(f"floorplan: {swapped} flops swapped to scan flops")

design.writeDb(f"{env['RESULTS_DIR']}/2_1_floorplan_macros.odb")

# taps and power grid
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {halo} -halo_width_y {halo}")
tcl("source flow/pdn.tcl")

design.writeDb(f"{env['RESULTS_DIR']}/2_floorplan.odb")
