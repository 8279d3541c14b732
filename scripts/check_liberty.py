#!/usr/bin/env python3
# Liberty view against the block's own timing at its corner
import argparse
import os
import re
import subprocess
import sys

LOAD_FF = 4.0


def lib_pins(path):
    # pin name -> list of arcs {related, type, tables: {name: (index, values)}}
    pins = {}
    pin = None
    arc = None
    table = None
    index = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = pins.setdefault(match.group(1), [])
                continue
            if re.match(r"\s*timing\(\)", line):
                arc = {"related": None, "type": None, "tables": {}}
                pin.append(arc)
                continue
            match = re.search(r'related_pin : "([^"]+)"', line)
            if match:
                arc["related"] = match.group(1)
                continue
            match = re.search(r"timing_type : (\w+)", line)
            if match:
                arc["type"] = match.group(1)
                continue
            match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", line)
            if match:
                table = match.group(1)
                index = None
                continue
            match = re.search(r'index_1\("([^"]+)"\)', line)
            if match:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.search(r'values\("([^"]+)"\)', line)
            if match and table:
                arc["tables"][table] = (index, [float(value) for value in match.group(1).split(",")])
                table = None
    return pins


def lookup(index, values, load):
    if index is None:
        return values[0]
    position = 1
    while position < len(index) - 1 and index[position] < load:
        position += 1
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_value(pins, port, timing_type, clock, pick, load):
    arcs = [arc for arc in pins.get(port, []) if arc["type"] == timing_type and arc["related"] == clock]
    if len(arcs) != 1:
        raise ValueError(f"{len(arcs)} {timing_type} arcs of {port} to {clock} in the view")
    values = [lookup(*table, load) for table in arcs[0]["tables"].values()]
    if not values:
        raise ValueError(f"no table in the {timing_type} arc of {port}")
    return pick(values)


def parse_report(text):
    # times of one report_checks path: arrival, port point, required, uncertainty, capture edge and clock
    if "No paths found" in text:
        raise ValueError("no path")
    figures = {}
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
    required = re.search(r"^\s*(-?[\d.]+)\s+data required time", text, re.M)
    if not arrival or not required:
        raise ValueError("no arrival or required time")
    figures["arrival"] = float(arrival.group(1))
    figures["required"] = float(required.group(1))
    # the required half starts at the second clock edge line
    edges = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", text, re.M)
    if len(edges) < 2:
        raise ValueError("no capture edge")
    figures["edge"] = float(edges[1][1])
    figures["clock"] = edges[1][2]
    uncertainty = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty", text, re.M)
    figures["uncertainty"] = float(uncertainty.group(1)) if uncertainty else 0.0
    return figures


def port_time(text, port):
    match = re.search(rf"^.*?(-?[\d.]+)\s+[\^v]\s+{re.escape(port)} \(in\)", text, re.M)
    if not match:
        raise ValueError(f"no point at {port}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--inputs", nargs="+", default=["req_valid", "apb_psel", "axi_rvalid"])
    parser.add_argument("--outputs", nargs="+", default=["rsp_valid", "axi_arvalid"])
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    for path in [args.lib, args.database, args.spef]:
        if not os.path.isfile(path):
            print(f"FAIL cannot run: no file {path}")
            sys.exit(2)
    pins = lib_pins(args.lib)

    environment = dict(os.environ, STAGE_INPUT=args.database, CORNERS=args.corner, LIBERTY_SPEF=args.spef,
                       LIBERTY_INPUTS=" ".join(args.inputs), LIBERTY_OUTPUTS=" ".join(args.outputs))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_liberty.tcl"],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "REPORT end" not in result.stdout:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print(f"FAIL cannot run: timing session ended with status {result.returncode}")
        sys.exit(2)
    reports = {}
    for block in result.stdout.split("REPORT ")[1:]:
        head, _, body = block.partition("\n")
        reports[tuple(head.split())] = body

    # Clock-to-output at the corner's side: late at slow and typical, early at fast.
    output_side = "min" if args.corner == "fast" else "max"
    rows = []
    try:
        for port in args.inputs:
            setup = parse_report(reports[("input", port, "max")])
            data = setup["arrival"] - port_time(reports[("input", port, "max")], port)
            reference = setup["edge"] - (setup["required"] - setup["uncertainty"]) + data
            model = model_value(pins, port, "setup_rising", setup["clock"], max, LOAD_FF)
            rows.append((f"{port} setup to {setup['clock']}", model, reference))

            hold = parse_report(reports[("input", port, "min")])
            data = hold["arrival"] - port_time(reports[("input", port, "min")], port)
            reference = (hold["required"] - hold["uncertainty"]) - hold["edge"] - data
            model = model_value(pins, port, "hold_rising", hold["clock"], max, LOAD_FF)
            rows.append((f"{port} hold to {hold['clock']}", model, reference))
        for port in args.outputs:
            path = parse_report(reports[("output", port, output_side)])
            pick = min if output_side == "min" else max
            model = model_value(pins, port, "rising_edge", path["clock"], pick, LOAD_FF)
            rows.append((f"{port} {'early' if output_side == 'min' else 'late'} clock-to-output from {path['clock']}",
                         model, path["arrival"]))
    except (KeyError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(2)

    failures = []
    print(f"{os.path.basename(args.lib)} at {args.corner}, within {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%")
    print(f"{'arc':<52} {'view ps':>9} {'timing ps':>10} {'diff ps':>8}")
    for name, model, reference in rows:
        difference = model - reference
        over = abs(difference) > max(args.tolerance_ps, abs(reference) * args.tolerance_pct / 100.0)
        if over:
            failures.append(f"FAIL {name}: view {model:.1f} ps, timing {reference:.1f} ps")
        print(f"{name:<52} {model:>9.1f} {reference:>10.1f} {difference:>8.1f}{'  over' if over else ''}")
    print("\n".join(failures + [f"liberty check: {len(rows) - len(failures)} passed, {len(failures)} failed"]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL cannot run: {error!r}")
        sys.exit(2)
