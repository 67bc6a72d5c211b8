#!/bin/bash
# Build and run the transmit-path unit testbenches in Verilator.
# Usage: tb/unit/run_tx.sh [test ...] [-- plusargs]
# tb/unit/run_tx.sh hdlc_tx_tb -- +far_end_cut runs only the calendar cut seen by a far end that
# closes its frame at the cut.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TX_WORK:-$root/build/tx}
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
  tests=(hdlc_tx_tb tx_path_tb degree_regs_tb osc_degree_tb)
fi

models=(
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
partition_rtl=(
  "$root/rtl/osc_pkg.sv"
  "$root/rtl/lib/reset_sync.sv"
  "$root/rtl/lib/sram_256x32.sv"
  "$root"/rtl/degree/*.sv
)
tx_rtl=(
  "$root/rtl/osc_pkg.sv"
  "$root/rtl/lib/sram_256x32.sv"
  "$root/rtl/degree/hdlc_tx.sv"
  "$root/rtl/degree/tx_buffer.sv"
  "$root/rtl/degree/tx_framer.sv"
  "$root/rtl/degree/span_timer.sv"
  "$root/rtl/degree/degree_regs.sv"
)

total_failed=0
for test in "${tests[@]}"; do
  echo "== $test: building"
  build="$work/$test"
  case $test in
    hdlc_tx_tb) sources=("$root/rtl/degree/hdlc_tx.sv") ;;
    degree_regs_tb) sources=("$root/rtl/osc_pkg.sv" "$root/rtl/degree/degree_regs.sv") ;;
    osc_degree_tb) sources=("${models[@]}" "${partition_rtl[@]}" "$root/tb/tx_queue_check.sv") ;;
    *) sources=("${models[@]}" "${tx_rtl[@]}" "$root/tb/tx_queue_check.sv") ;;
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
echo "all transmit testbenches passed"
