# Trial (runs/trunk_share): ground and coupling capacitance of the clock trunk nets in a SPEF,
# per micron of their routed wire, with the trunk nets and their wire taken from the own check's list
# python3 runs/trials/trunk_coupling.py DESIGN.spef TRUNK_LIST.txt
import sys

spef_path, list_path = sys.argv[1:3]
wire = {}
with open(list_path) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) == 4 and not line.startswith(("#", "net ")):
            wire[fields[0]] = float(fields[1])
if not wire:
    sys.exit(f"no trunk nets in {list_path}")

names = {}
ground = {}
coupling = {}
with open(spef_path) as spef:
    section = None
    net = None
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if line.startswith("*") and " " in line.strip():
                index, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in wire:
                    names[index] = name
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET "):
            index = line.split()[1]
            net = names.get(index)
            if net is not None:
                ground[net] = 0.0
                coupling[net] = 0.0
            section = None
            continue
        if line.startswith("*CAP"):
            section = "cap" if net is not None else None
            continue
        if line.startswith("*RES") or line.startswith("*END"):
            section = None
            if line.startswith("*END"):
                net = None
            continue
        if section == "cap":
            fields = line.split()
            if len(fields) == 3:
                ground[net] += float(fields[2])
            elif len(fields) == 4:
                coupling[net] += float(fields[3])
            else:
                sys.exit(f"unparsed capacitance line: {line.strip()}")

missing = sorted(set(wire) - set(ground))
if missing:
    sys.exit(f"{len(missing)} trunk nets not in the SPEF, first {missing[0]}")
units = 1000.0  # pF to fF
total_wire = sum(wire.values())
total_ground = sum(ground.values()) * units
total_coupling = sum(coupling.values()) * units
print(f"trunk nets {len(wire)}, wire {total_wire:.1f} um")
print(f"ground {total_ground:.1f} fF, coupling {total_coupling:.1f} fF, coupling share {100 * total_coupling / (total_ground + total_coupling):.1f}%")
print(f"per um: ground {total_ground / total_wire:.4f} fF, coupling {total_coupling / total_wire:.4f} fF")
