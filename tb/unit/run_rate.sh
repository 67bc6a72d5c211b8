#!/bin/bash
# Transmit rate at several payload channel counts
# Usage: tb/unit/run_rate.sh [channels ...] [-- plusargs]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${TX_WORK:-$root/build/tx}/rate
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

counts=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  counts+=("$1")
  shift
done
if [ ${#counts[@]} -eq 0 ]; then
  counts=(1 2 5)
fi

failed=0
summary=()
for count in "${counts[@]}"; do
  build="$work/channels$count"

  # copy the RTL with this channel count
  echo "== channels $count: copying rtl/ to $build"
  rm -rf "$build"
  mkdir -p "$build"
  cp -r "$root/rtl" "$build/rtl"
  sed -i "s/localparam int PAYLOAD_CHANNELS = [0-9]*;/localparam int PAYLOAD_CHANNELS = $count;/" "$build/rtl/osc_pkg.sv"
  if ! grep -q "PAYLOAD_CHANNELS = $count;" "$build/rtl/osc_pkg.sv"; then
    echo "== channels $count: the package has no PAYLOAD_CHANNELS line to set"
    failed=$((failed + 1))
    continue
  fi

  # build the rate testbench
  echo "== channels $count: building"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-MULTIDRIVEN -Wno-INITIALDLY -DFUNCTIONAL --top-module tx_rate_tb \
       -Mdir "$build/obj" -o tx_rate_tb \
       "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       "$build/rtl/osc_pkg.sv" "$build/rtl/lib/sram_256x32.sv" "$build/rtl/degree/hdlc_tx.sv" \
       "$build/rtl/degree/tx_buffer.sv" "$build/rtl/degree/tx_framer.sv" \
       "$build/rtl/top/switch_egress.sv" "$build/rtl/top/switch_bank_scheduler.sv" \
       "$root/tb/unit/tx_rate_tb.sv" "$root/tb/tx_queue_check.sv" > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "== channels $count: build failed"
    failed=$((failed + 1))
    continue
  fi

  # run each calendar with all-ones and random data, then two-cell frames and calendar changes
  runs=("single-ones:+calendar=single +data=ones"
        "single-random:+calendar=single +data=random"
        "equal-ones:+calendar=equal +data=ones"
        "equal-random:+calendar=equal +data=random"
        "single-random-128:+calendar=single +data=random +bytes=128"
        "equal-random-128:+calendar=equal +data=random +bytes=128"
        "single-random-75:+calendar=single +data=random +bytes=75"
        "single-ones-66:+calendar=single +data=ones +bytes=66"
        "dcc-random-128:+calendar=dcc +data=random +bytes=128")

  # the lengths of the specification's table of transmit cells by calendar, from one-beat cells to
  # the transmit port's busiest length
  for calendar in single equal; do
    runs+=("$calendar-ones-4:+calendar=$calendar +data=ones +bytes=4"
           "$calendar-random-5:+calendar=$calendar +data=random +bytes=5"
           "$calendar-random-9:+calendar=$calendar +data=random +bytes=9"
           "$calendar-random-17:+calendar=$calendar +data=random +bytes=17"
           "$calendar-ones-65:+calendar=$calendar +data=ones +bytes=65"
           "$calendar-random-125:+calendar=$calendar +data=random +bytes=125")
  done
  runs+=("single-random-4:+calendar=single +data=random +bytes=4")
  if [ "$count" -ge 2 ]; then
    runs+=("split32-random-128:+calendar=split +split=32 +data=random +bytes=128"
           "split31-random-128:+calendar=split +split=31 +data=random +bytes=128"
           "split48-random-128:+calendar=split +split=48 +data=random +bytes=128"
           "move-random:+calendar=move +data=random"
           "move-random-128:+calendar=move +data=random +bytes=128"
           "regain-random-128:+calendar=regain +data=random +bytes=128"
           "block61-random-128:+calendar=block +blocks=61,3 +data=random +bytes=128"
           "block59-random-128:+calendar=block +blocks=59,5 +data=random +bytes=128"
           "block59-ones-64:+calendar=block +blocks=59,5 +data=ones +bytes=64"
           "block-seed1-random-128:+calendar=block +blocks=random +seed=1 +data=random +bytes=128"
           "block-seed2-random-128:+calendar=block +blocks=random +seed=2 +data=random +bytes=128"
           "block-seed3-random-64:+calendar=block +blocks=random +seed=3 +data=random +bytes=64"
           "drop-random:+calendar=drop +data=random"
           "reopen-random-128:+calendar=reopen +data=random +bytes=128"
           "shrink-random-128:+calendar=shrink +data=random +bytes=128"
           "shrink-idle-dcc-random-128:+calendar=shrink +data=random +bytes=128 +no_dcc"
           "split48-ones-4:+calendar=split +split=48 +data=ones +bytes=4"
           "split32-ones-4:+calendar=split +split=32 +data=ones +bytes=4"
           "split31-ones-4:+calendar=split +split=31 +data=ones +bytes=4"
           "block61-ones-4:+calendar=block +blocks=61,3 +data=ones +bytes=4"
           "block59-ones-4:+calendar=block +blocks=59,5 +data=ones +bytes=4")
  fi
  if [ "$count" -ge 5 ]; then
    runs+=("block5-random-128:+calendar=block +blocks=3,17,26,9,9 +data=random +bytes=128"
           "block5-random-64:+calendar=block +blocks=3,17,26,9,9 +data=random +bytes=64"
           "block5-ones-4:+calendar=block +blocks=3,17,26,9,9 +data=ones +bytes=4"
           "block5-ones-65:+calendar=block +blocks=3,17,26,9,9 +data=ones +bytes=65"
           "block44-random-84:+calendar=block +blocks=5,5,5,5,44 +data=random +bytes=84 +seed=4 +frames=800")
  fi
  for run in "${runs[@]}"; do
    name=${run%%:*}
    read -r -a args <<< "${run#*:}"
    echo "== channels $count: $name"
    "$build/obj/tx_rate_tb" "${args[@]}" "${plusargs[@]}" > "$build/$name.log" 2>&1
    grep -v "^- " "$build/$name.log"
    figure=$(sed -n 's/^FIGURE data_words_per_slot //p' "$build/$name.log")
    summary+=("channels $count, $name: ${figure:-none}")
    if ! grep -Eq "^1 passed, 0 failed$" "$build/$name.log"; then
      echo "== channels $count: $name failed"
      failed=$((failed + 1))
    fi
  done
done

echo "== data words per payload slot"
for line in "${summary[@]}"; do
  echo "   $line"
done
if [ $failed -ne 0 ]; then
  echo "$failed rate run(s) failed"
  exit 1
fi
echo "all rate runs passed"
