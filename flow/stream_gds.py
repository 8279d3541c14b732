# GDS of the final DEF with the kit's cell layouts, run by klayout -b -r
import os

import pya

env = os.environ
design = env["DESIGN_NAME"]

# The technology's LEF paths count from the DEF's folder, so the views
# are given here with absolute paths. Without them the signal vias are
# dropped with a warning only.
technology = pya.Technology()
technology.load(os.path.join(env["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                   [env["TECH_LEF"]] + env["SC_LEFS"].split() + env["MACRO_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cell abstracts from the LEF are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

# The SRAM models have no layout and stay black boxes.
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != design]
unexpected = [name for name in empty if not name.startswith("fake")]
if unexpected:
    raise SystemExit(f"stream_gds: no layout for {' '.join(sorted(unexpected))}")
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise SystemExit(f"stream_gds: cells outside the top cell: {' '.join(sorted(orphans))}")
print(f"stream_gds: {len(empty)} black-box macros ({' '.join(sorted(set(empty)))})")
output.write(gds_out)
