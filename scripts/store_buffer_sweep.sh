#!/bin/bash
# Workload-run hit rates of the bench for each store buffer size, on copies of the RTL
set -euo pipefail

out=${1:-build/store_buffer_sweep}
sizes=${SB_SIZES:-5 6 7 8}
mkdir -p "$out"

source scripts/bench_copy.sh

build_and_run() {
  local entries=$1
  bench_copy_build "$out" "$entries" 3 || return 1
  "$out/sb$entries/obj/bench" +test=workload +period_ns=1.176 > "$out/sb$entries/workload.log" 2>&1
}

bench_copy_model "$out"
pids=()
for entries in $sizes; do
  build_and_run "$entries" &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# a size whose run failed its own 27.0 GB/s checks still gives its figures
for entries in $sizes; do
  log=$out/sb$entries/workload.log
  if ! grep -q "^FIGURE store_hit_gbps" "$log"; then
    echo "SB_ENTRIES = $entries: no figures in $log" >&2
    status=1
    continue
  fi
  verdict=$(tail -n 20 "$log" | grep -o "BENCH PASS\|BENCH FAIL" | tail -n 1)
  echo "SB_ENTRIES = $entries: ${verdict:-no verdict}"
  grep "^FIGURE .*\(hit\|store\).*" "$log" | sed 's/^FIGURE /  /'
done
exit $status
