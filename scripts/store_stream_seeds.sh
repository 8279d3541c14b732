#!/bin/bash
# Cycles of the testbench's store_streams run over many seeds, for each store
# buffer size, on copies of the RTL: the lowest and highest count of each
# stream, with the seeds that gave them. Every run must end in BENCH PASS
# and print every stream's figure, or the script fails.
#
#   scripts/store_stream_seeds.sh [OUT]     SB_SIZES="7 8" SEEDS=100 JOBS=4
set -euo pipefail

out=${1:-build/store_stream_seeds}
sizes=${SB_SIZES:-7}
seeds=${SEEDS:-100}
jobs=${JOBS:-4}
test=${STREAM_TEST:-store_streams}
streams="two_lines_by_line four_lines_random three_lines_half0_random two_lines_by_half two_lines_random
 two_lines_half0 every_row four_lines_mixed_random"
mkdir -p "$out"

source scripts/bench_copy.sh

status=0
for entries in $sizes; do
  dir=$out/sb$entries
  bench_copy_build "$out" "$entries" "$jobs" || { status=1; continue; }
  seq 1 "$seeds" | xargs -P "$jobs" -I{} sh -c \
    "'$dir/obj/bench' +test=$test +seed={} +period_ns=1.176 > '$dir/logs/seed{}.log' 2>&1" || true

  echo "SB_ENTRIES = $entries, seeds 1 to $seeds"
  for seed in $(seq 1 "$seeds"); do
    log=$dir/logs/seed$seed.log
    if ! tail -n 20 "$log" | grep -q "BENCH PASS"; then
      echo "  seed $seed: no BENCH PASS in $log" >&2
      status=1
    fi
  done
  for stream in $streams; do
    rows=$(for seed in $(seq 1 "$seeds"); do
      cycles=$(grep -h "^FIGURE store_stream_${stream}_cycles " "$dir/logs/seed$seed.log" | awk '{print $3}')
      if [ -z "$cycles" ]; then
        echo "missing $seed"
      else
        echo "$cycles $seed"
      fi
    done)
    if echo "$rows" | grep -q "^missing"; then
      echo "  $stream: no figure for seeds $(echo "$rows" | awk '/^missing/ {printf "%s ", $2}')" >&2
      status=1
      continue
    fi
    # the rate is 1,000 requests of 32 bytes over the cycles, as the bench counts it
    echo "$rows" | sort -n | awk -v name="$stream" '
      NR == 1 {lo = $1; lo_seed = $2}
      {hi = $1; hi_seed = $2}
      END {printf "  %-26s %5d to %5d cycles (seeds %d and %d), %.3f to %.3f requests a cycle, %.2f to %.2f GB/s\n",
                  name, lo, hi, lo_seed, hi_seed, 1000 / hi, 1000 / lo, 32000 / (hi * 1.176), 32000 / (lo * 1.176)}'
  done
done
exit $status
