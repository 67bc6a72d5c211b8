#!/usr/bin/env bash
# Receive bad-frame counts of the partition at several payload channel counts
# Usage: tests/rx_bad.sh [VALUES] [TESTS], for example tests/rx_bad.sh 1 rx_cut_short
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RX_BAD_WORK:-$root/build/rx_bad}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# split the arguments into channel counts and test names
values=()
tests=()
for arg in "$@"; do
  if [[ $arg =~ ^[0-9]+$ ]]; then
    values+=("$arg")
  else
    tests+=("$arg")
  fi
done
[ ${#values[@]} -eq 0 ] && values=(1 5)
[ ${#tests[@]} -eq 0 ] && tests=(rx_bad_run rx_cut_short)

# runs of each test; the bad-frame runs are short, so three seeds draw their lengths
declare -A seeds=(
  [rx_bad_run]="21 22 23"
  [rx_cut_short]="24"
)

failed=0
results=()
for value in "${values[@]}"; do
  copy=$work/channels$value

  # copy the RTL and set the sizing parameter
  echo "rx_bad: copying rtl/ to $copy with PAYLOAD_CHANNELS = $value"
  rm -rf "$copy/rtl"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i "s/localparam int PAYLOAD_CHANNELS = [0-9]*;/localparam int PAYLOAD_CHANNELS = $value;/" "$copy/rtl/osc_pkg.sv"
  if ! grep -q "PAYLOAD_CHANNELS = $value;" "$copy/rtl/osc_pkg.sv"; then
    echo "rx_bad: the package has no PAYLOAD_CHANNELS line to set"
    exit 1
  fi

  # build the partition testbench
  echo "rx_bad: building osc_degree_rxhold_tb at $value"
  start=$(date +%s)
  if ! verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint \
       -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD \
       --top-module osc_degree_rxhold_tb -Mdir "$copy/obj" \
       "$copy/rtl/osc_pkg.sv" "$copy"/rtl/lib/*.sv "$copy"/rtl/degree/*.sv \
       "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
       "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
       "$root/model/hdlc_model_pkg.sv" "$root/model/line_model_pkg.sv" \
       "$root/tb/osc_bench_pkg.sv" "$root/tb/osc_degree_rxhold_tb.sv" > "$copy/build.log" 2>&1; then
    grep -E "%Error" "$copy/build.log" | head -40
    echo "rx_bad: build failed at $value"
    exit 1
  fi
  echo "rx_bad: built in $(( $(date +%s) - start )) s"

  # run each test, showing its progress
  cd "$root"
  for name in "${tests[@]}"; do
    for seed in ${seeds[$name]:-1}; do
      log=$copy/$name.$seed.log
      echo "rx_bad: running +test=$name +seed=$seed at $value"
      run_start=$(date +%s.%N)
      "$copy/obj/Vosc_degree_rxhold_tb" +test="$name" +seed="$seed" | tee "$log" | grep -v "^- " | sed "s/^/    /"
      seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
      if grep -v "^- " "$log" | tail -1 | grep -qx "BENCH PASS"; then
        verdict=PASS
      else
        verdict=FAIL
        failed=$((failed + 1))
      fi
      results+=("$(printf "%-3s %-14s %-4s %-5s %6.1f s" "$value" "$name" "$seed" "$verdict" "$seconds")")
    done
  done
done

# summary
echo "rx_bad: PAYLOAD_CHANNELS, test, seed, verdict, time"
printf "  %s\n" "${results[@]}"
echo "rx_bad: ${#results[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
