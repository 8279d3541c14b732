# Functional Verilog models of the kit's standard cells for Icarus
import glob
import os
import re

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVORS = ["L", "SL", "R"]


def write_cell_models(cells, cell_dir, out_path):
    # The kit's models are RVT only, so each module is repeated under the
    # LVT and SLVT names. The models route their inputs through delayed_*
    # nets that only a timing simulator drives, so they are tied to the pins.
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(cell_dir, "*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", match.group(0), flags=re.M | re.S)
            body = re.sub(r"^(\s*wire\s+(delayed_[^;]*);)", lambda wires: wires.group(1) + "".join(
                f"\n\tassign {name.strip()} = {name.strip()[8:]};" for name in wires.group(2).split(",")),
                body, count=1, flags=re.M)
            modules[match.group(1)] = body
    if not modules:
        raise SystemExit(f"kit_models: no cell models in {cell_dir}")
    with open(out_path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for cell in sorted(cells):
            base, flavor = cell.rsplit("_ASAP7_75t_", 1)
            if base in modules and flavor in FLAVORS:
                handle.write(modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n")
            elif PHYSICAL.match(base):
                handle.write(f"module {cell}();\nendmodule\n")
            else:
                raise SystemExit(f"kit_models: no model for {cell}")
