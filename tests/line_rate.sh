#!/usr/bin/env bash
# Line rate by frame length in both directions
# Usage: tests/line_rate.sh short|sweep|host|bad|build [PAYLOAD_CHANNELS values]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RATE_WORK:-$root/build/rate}
jobs=${RATE_JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mode=${1:-short}
shift || true
flags=(--binary --timing -j 2 -O2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
       -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD --x-initial unique)
built=$(sed -n 's/.*localparam int PAYLOAD_CHANNELS = \([0-9]*\);.*/\1/p' "$root/rtl/osc_pkg.sv")
if [ -z "$built" ]; then
  echo "line_rate: no PAYLOAD_CHANNELS line in rtl/osc_pkg.sv"
  exit 1
fi

case $mode in
  short|host|bad) values=("${@:-$built}") ;;
  sweep|build) values=("${@:-1 2 3 4 5}") ;;
  *) echo "line_rate: unknown mode $mode"; exit 1 ;;
esac
read -r -a values <<< "${values[*]}"
mkdir -p "$work"

# build the top-level testbench on rtl/ at the built value, else on a copy with the value set
build_bench() {
  local value=$1
  local rtl=$root/rtl
  local folder=$work/channels$value
  mkdir -p "$folder"
  if [ "$value" != "$built" ]; then
    # replace the copy only when rtl/ has changed, so that its bench stays up to date
    echo "line_rate: copying rtl/ to $folder with PAYLOAD_CHANNELS = $value"
    rm -rf "$folder/rtl.new"
    cp -r "$root/rtl" "$folder/rtl.new"
    sed -i "s/localparam int PAYLOAD_CHANNELS = [0-9]*;/localparam int PAYLOAD_CHANNELS = $value;/" "$folder/rtl.new/osc_pkg.sv"
    grep -q "PAYLOAD_CHANNELS = $value;" "$folder/rtl.new/osc_pkg.sv"
    if diff -rq "$folder/rtl.new" "$folder/rtl" > /dev/null 2>&1; then
      rm -rf "$folder/rtl.new"
    else
      rm -rf "$folder/rtl"
      mv "$folder/rtl.new" "$folder/rtl"
    fi
    rtl=$folder/rtl
  fi
  # keep a bench that is newer than every source
  local binary=$folder/obj/Vpointsman_osc_tb
  if [ -x "$binary" ] && [ -z "$(find "$rtl" "$root/tb" "$root/model" -name '*.sv' -newer "$binary" | head -1)" ]; then
    echo "line_rate: bench at PAYLOAD_CHANNELS = $value is up to date"
    return 0
  fi
  echo "line_rate: building pointsman_osc_tb at PAYLOAD_CHANNELS = $value"
  local start
  start=$(date +%s)
  verilator "${flags[@]}" --top-module pointsman_osc_tb -Mdir "$folder/obj" \
    "$rtl/osc_pkg.sv" "$rtl"/lib/*.sv "$rtl"/degree/*.sv "$rtl"/top/*.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/tb/sram_models.sv" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$root/model/hdlc_model_pkg.sv" "$root/model/line_model_pkg.sv" "$root/model/switch_model_pkg.sv" \
    "$root/tb/osc_bench_pkg.sv" "$root/tb/pointsman_osc_tb.sv" \
    "$root/tb/switch_probe.sv" "$root/tb/tx_queue_check.sv" \
    > "$folder/build.log" 2>&1 || { grep -E "%Error" "$folder/build.log" | head -40; return 1; }
  echo "line_rate: built in $(( $(date +%s) - start )) s"
}

# list the runs: value, calendar, data, lengths, extra plusargs and log name
runs=()
add_run() {
  runs+=("$1|$2|$3|$4|$5|$work/channels$1/$6.log")
}

for value in "${values[@]}"; do
  case $mode in
    short)
      add_run "$value" single ones "4:9" "" short_single_ones_4-9
      add_run "$value" single random "4:6,65:70" "" short_single_random_4-70
      add_run "$value" equal random "100,128" "" short_equal_random_100-128
      ;;
    host)
      # the host loops frames of each length at its input rate beside the lines
      for data in ones random; do
        for range in 4:35 36:66 67:97 98:128; do
          add_run "$value" single "$data" "$range" "+host_follow" "host_${data}_${range/:/-}"
        done
      done
      ;;
    bad)
      # each check must fail: a rate no line can carry, a frame that is never sent, queue limits
      # below the frames that wait, a host output that is not always ready, and transmit
      # calendars that change a line frame after the receive calendars
      add_run "$value" single ones "64" "+required=1.01" bad_required
      add_run "$value" single ones "64" "+phantom" bad_phantom
      add_run "$value" single ones "64" "+queue_limit=2" bad_queue_limit
      add_run "$value" single ones "64" "+host_follow +host_out_ready=60" bad_host_out_ready
      add_run "$value" change ones "64" "+late_tx_commit" bad_late_commit
      ;;
    sweep)
      calendars=(single equal change)
      if [ "$value" -ge 2 ]; then
        calendars+=(split48 split32 split31)
      fi
      for calendar in "${calendars[@]}"; do
        for data in ones random; do
          for range in 4:35 36:66 67:97 98:128; do
            add_run "$value" "$calendar" "$data" "$range" "" "${calendar}_${data}_${range/:/-}"
          done
        done
      done
      ;;
  esac
done

# build the benches side by side, two compiler threads each
export -f build_bench
export root work built sram cells
export flags_text="${flags[*]}"
printf '%s\n' "${values[@]}" | xargs -P "$jobs" -I{} bash -c 'read -r -a flags <<< "$flags_text"; build_bench "$@"' _ {}
for value in "${values[@]}"; do
  if [ ! -x "$work/channels$value/obj/Vpointsman_osc_tb" ]; then
    echo "line_rate: no bench at PAYLOAD_CHANNELS = $value"
    exit 1
  fi
done
if [ "$mode" = build ]; then
  exit 0
fi

# run every simulation, at most $jobs at a time
run_one() {
  local value calendar data lengths extra log seed
  IFS='|' read -r value calendar data lengths extra log <<< "$1"
  seed=$(( $(echo "$calendar$data$lengths" | cksum | cut -d' ' -f1) % 1000 + 1 ))
  local start
  start=$(date +%s)
  cd "$root"
  # shellcheck disable=SC2086
  "$work/channels$value/obj/Vpointsman_osc_tb" +test=throughput +calendar="$calendar" +data="$data" \
    +lengths="$lengths" +seed=$seed +period_ns=6.25 $extra > "$log" 2>&1 || true
  printf "line_rate: PAYLOAD_CHANNELS %s, %s, %s, lengths %s %s: %s in %d s\n" "$value" "$calendar" "$data" \
    "$lengths" "$extra" "$(grep -v '^- ' "$log" | tail -1)" "$(( $(date +%s) - start ))"
}
export -f run_one
export root work
echo "line_rate: ${#runs[@]} simulations, $jobs at a time"
printf '%s\n' "${runs[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {}

# one table of every length; a missing point fails
logs=()
for run in "${runs[@]}"; do
  logs+=("${run##*|}")
done
if [ "$mode" = bad ]; then
  failed=0
  for check in "bad_required:transmit 1.0000 below 1.0100" "bad_phantom:1 frames not delivered" \
               "bad_queue_limit:DROP_QUEUE_LIMIT" "bad_host_out_ready:host: " \
               "bad_late_commit:calendar changes of a flow"; do
    log=$work/channels${values[0]}/${check%%:*}.log
    if grep -q "^RATE_STEP .* FAIL .*${check#*:}" "$log" && grep -v "^- " "$log" | tail -1 | grep -qx "BENCH FAIL"; then
      echo "line_rate: ${check%%:*} failed as it must ($(grep -m1 '^RATE_STEP' "$log"))"
    else
      echo "line_rate: ${check%%:*} did not fail on ${check#*:}"
      failed=$((failed + 1))
    fi
  done
  [ "$failed" -eq 0 ]
else
  expected=()
  for run in "${runs[@]}"; do
    IFS='|' read -r value calendar data lengths _ _ <<< "$run"
    expected+=(--expect "$value:$calendar:$data:$lengths")
  done
  judge=()
  if [ "$mode" = host ]; then
    judge=(--judge host_loop-lengths)
  fi
  python3 "$root/tests/rate_table.py" "${expected[@]}" "${judge[@]}" --pending "$root/signoff/pending" \
    --output "$work/$mode.txt" "${logs[@]}"
fi
