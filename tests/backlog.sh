#!/usr/bin/env bash
# Transmit rate with full switch queues
# Usage: RTL_ROOT=rtl BACKLOG_WORK=build/backlog BACKLOG_SEEDS="1 2 3" tests/backlog.sh [PAYLOAD_CHANNELS values, default 5 2 3]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$(cd "${RTL_ROOT:-$root/rtl}" && pwd)
work=${BACKLOG_WORK:-$root/build/backlog}
read -r -a seeds <<< "${BACKLOG_SEEDS:-1 2 3}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
values=("${@:-5 2 3}")
read -r -a values <<< "${values[*]}"
flags=(--binary --timing -j 4 -O2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD --x-initial unique)
weighted=3363333444444444444444244444444443444444444444444444442522244444
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "backlog: RTL from $rtl_root, work folder $work, seeds ${seeds[*]}"

# copy the RTL with the sizing parameter set, and build the bench unless it is newer than every source
build_bench() {
  local value=$1
  local folder=$work/channels$value
  local binary=$folder/obj/Vpointsman_osc_tb
  local start
  mkdir -p "$folder"
  rm -rf "$folder/rtl.new"
  cp -r "$rtl_root" "$folder/rtl.new"
  sed -i "s/localparam int PAYLOAD_CHANNELS = [0-9]*;/localparam int PAYLOAD_CHANNELS = $value;/" "$folder/rtl.new/osc_pkg.sv"
  if ! grep -q "localparam int PAYLOAD_CHANNELS = $value;" "$folder/rtl.new/osc_pkg.sv"; then
    echo "backlog: no PAYLOAD_CHANNELS line in $rtl_root/osc_pkg.sv"
    return 1
  fi
  if diff -rq "$folder/rtl.new" "$folder/rtl" > /dev/null 2>&1; then
    rm -rf "$folder/rtl.new"
  else
    rm -rf "$folder/rtl" "$binary"
    mv "$folder/rtl.new" "$folder/rtl"
  fi
  if [ -x "$binary" ] && [ -z "$(find "$root/tb" "$root/model" -name '*.sv' -newer "$binary" | head -1)" ]; then
    echo "backlog: bench at PAYLOAD_CHANNELS = $value is up to date"
    return 0
  fi
  echo "backlog: building pointsman_osc_tb at PAYLOAD_CHANNELS = $value"
  start=$(date +%s)
  verilator "${flags[@]}" --top-module pointsman_osc_tb -Mdir "$folder/obj" \
    "$folder/rtl/osc_pkg.sv" "$folder"/rtl/lib/*.sv "$folder"/rtl/degree/*.sv "$folder"/rtl/top/*.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tb/sram_models.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$root/model/hdlc_model_pkg.sv" "$root/model/line_model_pkg.sv" "$root/model/switch_model_pkg.sv" \
    "$root/tb/osc_bench_pkg.sv" "$root/tb/pointsman_osc_tb.sv" \
    "$root/tb/switch_probe.sv" "$root/tb/tx_queue_check.sv" \
    > "$folder/build.log" 2>&1 || { grep -E "%Error" "$folder/build.log" | head -40; return 1; }
  echo "backlog: built in $(( $(date +%s) - start )) s"
}

# run one case and print its line
run_case() {
  local value flows calendar bytes seed log start
  IFS='|' read -r value flows calendar bytes seed log <<< "$1"
  start=$(date +%s)
  cd "$root"
  "$work/channels$value/obj/Vpointsman_osc_tb" +test=backlog +flows="$flows" +calendar="$calendar" \
    +frame_bytes="$bytes" +seed="$seed" +period_ns=6.25 +watchdog_cycles=400000 > "$log" 2>&1 || true
  echo "$(( $(date +%s) - start ))" > "$log.seconds"
  printf "backlog: PAYLOAD_CHANNELS %s, flows %s, %s-byte frames, seed %s: %s in %d s\n" "$value" "$flows" "$bytes" \
    "$seed" "$(grep -v '^- ' "$log" | tail -1)" "$(( $(date +%s) - start ))"
}
export -f run_case
export root work

failed=0
rows=()
for value in "${values[@]}"; do
  if ! build_bench "$value"; then
    echo "backlog: no bench at PAYLOAD_CHANNELS = $value"
    rows+=("$(printf "%-3s %-7s %-9s %-4s %-4s %-7s %-5s %s" "$value" - - - - - FAIL "no bench")")
    failed=$((failed + 1))
    continue
  fi

  # Input A at every value, with the spread calendar at 5 and long contiguous runs below, and
  # input B at 5
  cases=()
  if [ "$value" -eq 5 ]; then
    for bytes in 73 77 83 88; do
      for seed in "${seeds[@]}"; do cases+=("$value|pairs|spread|$bytes|$seed"); done
    done
    for bytes in 21 27 88 111; do
      for seed in "${seeds[@]}"; do cases+=("$value|shared|$weighted|$bytes|$seed"); done
    done
  else
    for bytes in 73 77 83 88; do
      for seed in "${seeds[@]}"; do cases+=("$value|pairs|runs|$bytes|$seed"); done
    done
  fi
  runs=()
  for case in "${cases[@]}"; do
    IFS='|' read -r _ flows calendar bytes seed <<< "$case"
    name=$calendar
    [ "$calendar" = "$weighted" ] && name=weighted
    runs+=("$case|$work/channels$value/${flows}_${name}_${bytes}_seed$seed.log")
  done
  rm -f "$work/channels$value"/*.log "$work/channels$value"/*.log.seconds
  echo "backlog: ${#runs[@]} simulations at PAYLOAD_CHANNELS = $value, two at a time"
  printf '%s\n' "${runs[@]}" | xargs -d '\n' -P 2 -I{} bash -c 'run_case "$@"' _ {}

  # one row per case; a case without its result line fails
  for run in "${runs[@]}"; do
    IFS='|' read -r _ flows calendar bytes seed log <<< "$run"
    name=$calendar
    [ "$calendar" = "$weighted" ] && name=weighted
    step=$(grep -h "^BACKLOG_STEP " "$log" 2>/dev/null | tail -1 || true)
    worst=$(echo "$step" | awk '{print $8}')
    channels=$(grep -h "^BACKLOG " "$log" 2>/dev/null | awk '{printf "%s.%s %s ", $5, $6, $7}' || true)
    seconds=$(cat "$log.seconds" 2>/dev/null || echo "-")
    if [ -n "$step" ] && echo "$step" | grep -q " PASS$" && grep -v "^- " "$log" | tail -1 | grep -qx "BENCH PASS"; then
      verdict=PASS
    else
      verdict=FAIL
      failed=$((failed + 1))
      [ -z "$step" ] && channels="no result: $(grep -v '^- ' "$log" 2>/dev/null | grep -m1 -E '^ERROR|^%' || echo 'no log')"
    fi
    rows+=("$(printf "%-3s %-7s %-9s %-4s %-4s %-7s %-5s %5s s  %s" "$value" "$flows" "$name" "$bytes" "$seed" \
      "${worst:--}" "$verdict" "$seconds" "$channels")")
  done
done

# summary
echo "backlog: PAYLOAD_CHANNELS, flows, calendar, bytes, seed, worst channel, verdict, time, data words per slot by channel"
printf "  %s\n" "${rows[@]}" | tee "$work/table.txt"
echo "backlog: ${#rows[@]} cases, $failed failed"
[ "$failed" -eq 0 ]
