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

# the kit's clock gate, which the bench otherwise gets from the sign-off's cell models
cat > "$out/clock_gate_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

build() {
  local entries=$1
  local dir=$out/sb$entries
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/logs"
  cp rtl/*.sv "$dir/rtl/"
  sed -i "s/parameter int SB_ENTRIES = [0-9]*/parameter int SB_ENTRIES = $entries/" "$dir/rtl/l1d.sv"
  if ! grep -q "parameter int SB_ENTRIES = $entries\b" "$dir/rtl/l1d.sv"; then
    echo "rtl/l1d.sv has no SB_ENTRIES parameter to set" >&2
    return 1
  fi
  local sources=("$dir/rtl/l1d_pkg.sv" "$dir/rtl/l1d_core_pkg.sv" tb/l1d_fault_pkg.sv tb/models/*.sv "$out/clock_gate_model.sv")
  for file in "$dir"/rtl/*.sv; do
    case $file in *_pkg.sv) ;; *) sources+=("$file") ;; esac
  done
  sources+=(tb/l1d_tb.sv)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module l1d_tb -o bench --Mdir "$dir/obj" -j "$jobs" "${sources[@]}" \
    > "$dir/build.log" 2>&1 || { echo "SB_ENTRIES = $entries: the bench did not build, see $dir/build.log" >&2; return 1; }
}

status=0
for entries in $sizes; do
  dir=$out/sb$entries
  build "$entries" || { status=1; continue; }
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
