#!/usr/bin/env python3
# Worst setup, hold and transition excerpt of a sign-off run for runs/:
# scripts/paths_excerpt.py SIGNOFF_DIR COMMIT RUN_NAME OUT
import re, sys
root, commit, run, out = sys.argv[1:5]
def blocks(path):
    text = open(path).read()
    parts = re.split(r'(?m)^(?=Startpoint:)', text)
    res = []
    for p in parts:
        m = re.search(r'(-?\d+\.\d+)\s+slack', p)
        if p.startswith('Startpoint') and m:
            res.append((float(m.group(1)), p.rstrip() + "\n"))
    if not res:
        raise SystemExit(f"no path in {path}")
    return min(res)
def slew(path):
    text = open(path).read()
    m = re.search(r'(?ms)^Pin\s+Limit.*?\n\n', text)
    if not m:
        raise SystemExit(f"no slew table in {path}")
    return m.group(0)
with open(out, 'w') as f:
    f.write(f"Worst paths of the sign-off of the run at {commit} in runs/{run}, mode func, as its timing reports give them (times in ns).\n"
            "Each is the path of least slack in the report. Written by scripts/paths_excerpt.py from the run's timing reports.\n\n")
    s, b = blocks(f"{root}/timing/func/SS/setup.rpt"); f.write("Setup at SS, worst endpoint\n\n" + b + "\n")
    s, b = blocks(f"{root}/timing/func/FF/hold.rpt"); f.write("Hold at FF, worst endpoint\n\n" + b + "\n")
    f.write("Data transition at SS, pins over the limit\n\n" + slew(f"{root}/timing/func/SS/max_slew.rpt"))
