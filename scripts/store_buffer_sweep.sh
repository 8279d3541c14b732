#!/bin/bash
# Workload-run hit rates of the bench for each store buffer size, on copies of the RTL
set -euo pipefail

out=${1:-build/store_buffer_sweep}
sizes=${SB_SIZES:-5 6 7 8}
mkdir -p "$out"

# the kit's clock gate, which the bench otherwise gets from the sign-off's cell models
cat > "$out/clock_gate_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

build_and_run() {
  local entries=$1
  local dir=$out/sb$entries
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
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
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module l1d_tb -o bench --Mdir "$dir/obj" -j 3 "${sources[@]}" \
    > "$dir/build.log" 2>&1
  "$dir/obj/bench" +test=workload +period_ns=1.176 > "$dir/workload.log" 2>&1
}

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
