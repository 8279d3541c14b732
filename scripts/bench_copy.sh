# Bench builds on a copy of the RTL with another store buffer size, sourced by
# the sweep scripts: bench_copy_build OUT ENTRIES JOBS builds OUT/sbENTRIES/obj/bench.

# the kit's clock gate, which the bench otherwise gets from the sign-off's cell models
bench_copy_model() {
  cat > "$1/clock_gate_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
}

bench_copy_build() {
  local out=$1 entries=$2 jobs=$3
  local dir=$out/sb$entries
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/logs"
  [ -f "$out/clock_gate_model.sv" ] || bench_copy_model "$out"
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
