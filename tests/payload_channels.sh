#!/usr/bin/env bash
# Transmit and receive rate at other PAYLOAD_CHANNELS values
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${PAYLOAD_WORK:-$root/build/payload_channels}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
values=("${@:-2 5}")
read -r -a values <<< "${values[*]}"
calendars=(single spread)
flags=(--binary --timing -j 4 -O2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD --x-initial unique)

failed=0
results=()
for value in "${values[@]}"; do
  copy=$work/channels$value

  # copy the RTL and set the sizing parameter
  echo "payload_channels: copying rtl/ to $copy with PAYLOAD_CHANNELS = $value"
  rm -rf "$copy/rtl"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i "s/localparam int PAYLOAD_CHANNELS = [0-9]*;/localparam int PAYLOAD_CHANNELS = $value;/" "$copy/rtl/osc_pkg.sv"
  grep -q "PAYLOAD_CHANNELS = $value;" "$copy/rtl/osc_pkg.sv"

  # build the top-level testbench on the copy
  echo "payload_channels: building pointsman_osc_tb at $value"
  start=$(date +%s)
  verilator "${flags[@]}" --top-module pointsman_osc_tb -Mdir "$copy/obj" \
    "$copy/rtl/osc_pkg.sv" "$copy"/rtl/lib/*.sv "$copy"/rtl/degree/*.sv "$copy"/rtl/top/*.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tb/sram_models.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$root/model/hdlc_model_pkg.sv" "$root/model/line_model_pkg.sv" "$root/model/switch_model_pkg.sv" \
    "$root/tb/osc_bench_pkg.sv" "$root/tb/pointsman_osc_tb.sv" "$root/tb/tx_queue_check.sv" \
    > "$copy/build.log" 2>&1 || { grep -E "%Error" "$copy/build.log" | head -40; exit 1; }
  echo "payload_channels: built in $(( $(date +%s) - start )) s"

  # one channel owning the calendar, then equal shares
  cd "$root"
  for calendar in "${calendars[@]}"; do
    log=$copy/rate_$calendar.log
    echo "payload_channels: running +test=rate +calendar=$calendar at $value"
    run_start=$(date +%s.%N)
    set +e
    "$copy/obj/Vpointsman_osc_tb" +test=rate +calendar="$calendar" +seed=12 +period_ns=6.25 > "$log" 2>&1
    set -e
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    grep -E "degree [0-9]: .* words per cycle" "$log" | sed "s/^/    /" || true
    grep -E "^ERROR" "$log" | head -5 | sed "s/^/    /" || true
    figure=$(grep -h "^FIGURE line_words_per_cycle" "$log" | awk '{print $3}' | tail -1)
    [ -z "$figure" ] && figure="none"
    if grep -v "^- " "$log" | tail -1 | grep -qx "BENCH PASS"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    results+=("$(printf "%-3s %-7s %-5s line_words_per_cycle %-7s %6.1f s" "$value" "$calendar" "$verdict" "$figure" "$seconds")")
  done
done

# summary
echo "payload_channels: PAYLOAD_CHANNELS, calendar, verdict, figure, time"
printf "  %s\n" "${results[@]}"
echo "payload_channels: ${#results[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
