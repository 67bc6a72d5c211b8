#!/usr/bin/env bash
# Build the top-level testbench once and run every run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BENCH_BUILD:-$root/build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# list the runs and their plusargs; resets starts from a random state
declare -A plusargs=(
  [workload]="+test=workload"
  [framing]="+test=framing"
  [hdlc]="+test=hdlc +seed=3"
  [switch]="+test=switch +seed=4"
  [leak]="+test=leak +seed=5"
  [txpool]="+test=txpool +seed=6"
  [resets]="+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
  [regs]="+test=regs +seed=8"
  [tap_bist]="+test=tap_bist +seed=9"
  [dcc]="+test=dcc +seed=10"
  [flood]="+test=flood +seed=11"
  [dcc_long]="+test=dcc_long +seed=12"
  [host_cells]="+test=host_cells +seed=13"
  [bist_reset]="+test=bist_reset +seed=14"
  [host_ingress]="+test=host_ingress +seed=15"
  [calendar_cut]="+test=calendar_cut +seed=16 +cuts=12 +watchdog_cycles=1000000"
  [dcc_seed1]="+test=dcc +seed=1"
  [dcc_seed5]="+test=dcc +seed=5"
  [dcc_seed7]="+test=dcc +seed=7"
  [dcc_seed11]="+test=dcc +seed=11"
)
order=(workload framing hdlc switch leak txpool resets regs tap_bist dcc flood dcc_long host_cells bist_reset host_ingress
       calendar_cut dcc_seed1 dcc_seed5 dcc_seed7 dcc_seed11)
# run only the named runs when given
if [ $# -gt 0 ]; then
  order=("$@")
fi

# list the sources
files=(
  "$rtl/osc_pkg.sv"
  "$rtl"/lib/*.sv
  "$rtl"/degree/*.sv
  "$rtl"/top/*.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/sram_models.sv"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$root/model/hdlc_model_pkg.sv"
  "$root/model/line_model_pkg.sv"
  "$root/model/switch_model_pkg.sv"
  "$root/tb/osc_bench_pkg.sv"
  "$root/tb/pointsman_osc_tb.sv"
  "$root/tb/tx_queue_check.sv"
)
flags=(--binary --timing -j 4 -O2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD --x-initial unique)

# check the reference model first
echo "bench: building the model self-test"
verilator "${flags[@]}" --top-module model_selftest -Mdir "$build/selftest" \
  "$root/model/hdlc_model_pkg.sv" "$root/model/line_model_pkg.sv" "$root/model/switch_model_pkg.sv" \
  "$root/tb/model_selftest.sv" > "$build/selftest.log" 2>&1 || { tail -30 "$build/selftest.log"; exit 1; }
"$build/selftest/Vmodel_selftest" | tee "$build/selftest.run" | grep -E "MODEL|FCS"
grep -q "MODEL PASS" "$build/selftest.run"

# build the bench
echo "bench: building pointsman_osc_tb"
start=$(date +%s)
verilator "${flags[@]}" --top-module pointsman_osc_tb -Mdir "$build/obj" "${files[@]}" \
  > "$build/build.log" 2>&1 || { grep -E "%Error" "$build/build.log" | head -40; exit 1; }
echo "bench: built in $(( $(date +%s) - start )) s"

# run each run from the project's root
failed=0
total_start=$(date +%s.%N)
cd "$root"
for name in "${order[@]}"; do
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  "$build/obj/Vpointsman_osc_tb" ${plusargs[$name]} +period_ns=6.25 > "$log" 2>&1
  set -e
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  last=$(tail -1 "$log")
  [ -z "$verdict" ] && verdict="BENCH FAIL (no verdict)"
  if [ "$last" != "BENCH PASS" ] && ! grep -q "^BENCH PASS" <(grep -v "^- " "$log" | tail -1); then
    failed=$((failed + 1))
    verdict="BENCH FAIL"
  fi
  printf "%-10s %-12s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -h FIGURE "$log" | tr '\n' ' ')"
  grep -E "^ERROR" "$log" | head -5 | sed "s/^/    /" || true
done
printf "bench: %d runs, %d failed, %.1f s in all\n" "${#order[@]}" "$failed" \
  "$(echo "$(date +%s.%N) - $total_start" | bc)"
[ "$failed" -eq 0 ]
