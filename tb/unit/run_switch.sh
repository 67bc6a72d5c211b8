#!/usr/bin/env bash
# Build and run the switch unit testbench in Verilator.
# Usage: tb/unit/run_switch.sh [--break N] [--seed N]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${SWITCH_BUILD:-$root/build/switch_tb}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
plusargs=()
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --break) plusargs+=("+break=$2"); shift 2 ;;
    --seed)  seed="$2"; shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

mkdir -p "$build"

echo "building switch_tb in $build"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module switch_tb -Mdir "$build" -o switch_tb \
  "$root/rtl/osc_pkg.sv" \
  "$root/rtl/lib/sram_256x64.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root"/rtl/top/switch_*.sv \
  "$root/rtl/top/queue_manager.sv" \
  "$root/rtl/top/host_in_port.sv" \
  "$root/rtl/top/host_out_port.sv" \
  "$root/rtl/top/osc_switch.sv" \
  "$root/tb/unit/switch_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

echo "running switch_tb (seed $seed)"
stdbuf -oL "$build/switch_tb" +verilator+quiet +verilator+seed+"$seed" "${plusargs[@]}" 2>&1 \
  | tee "$build/run.log" | grep --line-buffered -v -E 'passed, [0-9]+ failed$|Verilog [$]finish' || true
summary="$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)"
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ "$summary" == *" 0 failed" ]]
