#!/usr/bin/env bash
# Trial (runs/trunk_share): the clock tree stage with group buffers of another cell, its first global
# route and the trunk pass, on the placement of a run; prints the trunk check of the trunk pass.
# runs/trials/trunk_group_buffer.sh BUFx8 <run>/results/3_place.odb <trial folder with lib/>
set -euo pipefail
cell=$1 placed=$2 folder=$3
mkdir -p "$folder/results"
sed 's/odb::dbInst_create \$block \$leaf_master clkbuf_group_/odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRIAL_GROUP_BUFFER)] clkbuf_group_/' \
  flow/cts.tcl > "$folder/cts_group.tcl"
grep -q TRIAL_GROUP_BUFFER "$folder/cts_group.tcl"
make openroad-script SCRIPT="$folder/cts_group.tcl" STAGE_INPUT="$placed" TRIAL_GROUP_BUFFER="${cell}_ASAP7_75t_L" THREADS=3 FLOW_DIR="$folder"
make openroad-script SCRIPT=flow/global_route.tcl STAGE_INPUT="$folder/results/4_1_cts.odb" THREADS=3 FLOW_DIR="$folder"
make openroad-script SCRIPT=flow/trunk_route.tcl STAGE_INPUT="$folder/results/5_0_grt.odb" TRUNK_OUTPUT="$folder/results/trunk.odb" THREADS=3 FLOW_DIR="$folder"
python3 scripts/check_trunk.py "$folder/results/trunk.odb" --list "$folder/trunk.txt" | tail -1
