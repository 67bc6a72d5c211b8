#!/usr/bin/env bash
# Top-level unit testbenches

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
lib="$root/rtl/lib"
top="$root/rtl/top"

# bench name and its sources
declare -A sources
sources[top_clock_tb]="$lib/sync_2ff.sv $lib/clock_divider.sv $lib/clock_mux.sv $top/reset_ctrl.sv $top/axil_slave.sv $top/reg_bus.sv $top/top_regs.sv $here/top_harness.sv $here/top_target_model.sv $here/top_clock_tb.sv"
sources[top_reset_tb]="$lib/sync_2ff.sv $lib/clock_divider.sv $lib/clock_mux.sv $top/reset_ctrl.sv $here/top_reset_tb.sv"
sources[top_axil_tb]="$lib/sync_2ff.sv $lib/clock_divider.sv $lib/clock_mux.sv $top/reset_ctrl.sv $top/axil_slave.sv $top/reg_bus.sv $top/top_regs.sv $here/top_harness.sv $here/top_target_model.sv $here/top_axil_tb.sv"
sources[top_mbist_tb]="$lib/sync_2ff.sv $lib/sram_256x32.sv $lib/sram_256x64.sv $top/jtag_tap.sv $top/mbist_ctrl.sv $here/top_mbist_tb.sv"
sources[top_tap_tb]="$lib/sync_2ff.sv $top/jtag_tap.sv $top/mbist_ctrl.sv $here/top_tap_tb.sv"

benches=${*:-top_clock_tb top_reset_tb top_axil_tb top_mbist_tb top_tap_tb}
total_passed=0
total_failed=0
mkdir -p "$build"

for bench in $benches; do
  echo "== $bench: building"
  dir="$build/$bench"
  rm -rf "$dir"
  mkdir -p "$dir"

  # build with the kit's cell and memory models
  if ! verilator --binary --timing -j 4 --top-module "$bench" -Mdir "$dir" \
      -DFUNCTIONAL --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      -I"$here" $cells $srams ${sources[$bench]} > "$dir/build.log" 2>&1; then
    echo "== $bench: build failed (see $dir/build.log)"
    tail -20 "$dir/build.log"
    total_failed=$((total_failed + 1))
    continue
  fi

  # run and take the bench's own count
  echo "== $bench: running, seed $seed"
  "$dir/V$bench" +seed="$seed" | tee "$dir/run.log"
  status=${PIPESTATUS[0]}
  line=$(grep -E "^$bench: [0-9]+ passed, [0-9]+ failed" "$dir/run.log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$line" ]; then
    echo "== $bench: ended without a result (exit $status)"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=$(echo "$line" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1/')
  failed=$(echo "$line" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\2/')
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
