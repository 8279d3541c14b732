# Trial (runs/clock_coupling): a copy of an extracted SPEF in which every
# coupling capacitance in the section of a clock net is scaled by a factor,
# the nets' totals with it; the other nets' sections are copied unchanged
# openroad -python -exit runs/trials/clock_coupling.py DATABASE.odb IN.spef OUT.spef FACTOR
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_trunk

database_path, spef_in, spef_out, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
# nets the tree builder left with one pin and no wire have no section
clock = {net.getName() for net, trunk in check_trunk.clock_nets(block, ["clk", "pclk"]) if net.getWire() is not None}

indices = set()
scaled_nets = 0
scaled_caps = 0
coupling_before = 0.0
with open(spef_in) as source, open(spef_out, "w") as target:
    section = None
    held = None
    for line in source:
        if held is not None:
            held.append(line)
            if line.startswith("*END"):
                # the net's total follows its capacitances
                ground = coupling = 0.0
                out = []
                part = None
                for item in held[1:]:
                    if item.startswith("*"):
                        part = "cap" if item.startswith("*CAP") else None
                        out.append(item)
                        continue
                    fields = item.split()
                    if part == "cap" and len(fields) == 3:
                        ground += float(fields[2])
                    elif part == "cap" and len(fields) == 4:
                        coupling += float(fields[3])
                        scaled_caps += 1
                        item = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
                    elif part == "cap" and fields:
                        sys.exit(f"clock_coupling: unparsed capacitance line: {item.strip()}")
                    out.append(item)
                head = held[0].split()
                target.write(f"*D_NET {head[1]} {ground + factor * coupling:.6g}\n")
                target.writelines(out)
                coupling_before += coupling
                scaled_nets += 1
                held = None
            continue
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map":
            if line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") in clock:
                    indices.add(index)
            elif line.strip():
                section = None
        if line.startswith("*D_NET ") and line.split()[1] in indices:
            held = [line]
            continue
        target.write(line)
if scaled_nets != len(clock):
    sys.exit(f"clock_coupling: {len(clock)} clock nets, {scaled_nets} found in {spef_in}")
print(f"clock nets {scaled_nets}, coupling capacitances {scaled_caps}, {coupling_before * 1000:.1f} fF scaled by {factor:g}")
