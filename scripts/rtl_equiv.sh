#!/bin/bash
# Proves the work tree's RTL equal to a commit's, register for register
set -euo pipefail
revision=${1:?usage: scripts/rtl_equiv.sh COMMIT}
work=$(mktemp -d /tmp/rtl_equiv.XXXXXX)
trap 'rm -rf "$work"' EXIT
git archive "$revision" rtl design.json | tar -x -C "$work"

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
libs="$platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $platform/fakeram7_256x256.lib $platform/fakeram7_128x64.lib $platform/fakeregfile_64x64.lib"

rtl_files() {
  (cd "$1" && python3 -c 'import glob, json; files = []; [files.append(f) for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p)) if f not in files]; print(" ".join(files))' | tr ' ' '\n' | sed "s|^|$1/|" | tr '\n' ' ')
}

cat > "$work/equiv.tcl" <<EOF
yosys -import
proc read_design {name files} {
  foreach lib {$libs} {
    read_liberty -lib \$lib
  }
  read_slang -D SYNTHESIS --top l1d --ignore-assertions {*}\$files
  hierarchy -check -top l1d
  yosys proc
  flatten
  memory_collect
  memory_map
  async2sync
  opt_clean
  yosys rename l1d \$name
  design -stash \$name
}
read_design gold {$(rtl_files "$work")}
read_design gate {$(rtl_files "$PWD")}
foreach lib {$libs} {
  read_liberty -lib \$lib
}
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status -assert
EOF

if yosys -q -l "$work/equiv.log" -c "$work/equiv.tcl" > /dev/null 2>&1; then
  grep -E "Found [0-9]+ \\\$equiv cells|proven" "$work/equiv.log" | tail -3
  echo "RTL EQUIVALENT to $revision"
else
  grep -E "Unproven|unproven|ERROR|Error" "$work/equiv.log" | head -40
  echo "RTL NOT PROVEN EQUIVALENT to $revision"
  exit 1
fi
