#!/bin/bash
# Build and run the receive-path unit testbenches in Verilator.
# Usage: tb/unit/run_rx.sh [test ...] [-- plusargs]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RX_WORK:-$root/build/rx}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

tests=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  tests+=("$1")
  shift
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(hdlc_destuffer_tb rx_path_tb)
fi

rtl=(
  "$root/rtl/osc_pkg.sv"
  "$root/rtl/lib/sram_256x32.sv"
  "$root/rtl/degree/hdlc_destuffer.sv"
  "$root/rtl/degree/hdlc_rx.sv"
  "$root/rtl/degree/rx_framer.sv"
  "$root/rtl/degree/rx_overhead.sv"
  "$root/rtl/degree/rx_buffer.sv"
)
models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

total_failed=0
for test in "${tests[@]}"; do
  echo "== $test: building"
  build="$work/$test"
  case $test in
    hdlc_destuffer_tb) sources=("$root/rtl/osc_pkg.sv" "$root/rtl/degree/hdlc_destuffer.sv" "$root/rtl/degree/hdlc_rx.sv") ;;
    *) sources=("${models[@]}" "${rtl[@]}") ;;
  esac
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-MULTIDRIVEN -Wno-INITIALDLY -DFUNCTIONAL --top-module "$test" \
       -Mdir "$build" -o "$test" "${sources[@]}" "$root/tb/unit/$test.sv" > "$build.log" 2>&1; then
    tail -20 "$build.log"
    echo "== $test: build failed"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "== $test: running"
  "$build/$test" "${plusargs[@]}" | tee "$build.run.log"
  if ! grep -Eq "^[0-9]+ passed, 0 failed$" "$build.run.log"; then
    echo "== $test: failed"
    total_failed=$((total_failed + 1))
  fi
done

if [ $total_failed -ne 0 ]; then
  echo "$total_failed testbench(es) failed"
  exit 1
fi
echo "all receive testbenches passed"
