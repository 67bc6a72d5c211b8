#!/usr/bin/env bash
# Receive rings at five payload channels with the switch holding off
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/channels5
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# copy the RTL and set the sizing parameter
echo "channels5: copying rtl/ to $work"
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
sed -i 's/localparam int PAYLOAD_CHANNELS = [0-9]*;/localparam int PAYLOAD_CHANNELS = 5;/' "$work/rtl/osc_pkg.sv"
grep -q "PAYLOAD_CHANNELS = 5;" "$work/rtl/osc_pkg.sv"

# build the partition testbench
echo "channels5: building osc_degree_rxhold_tb"
verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SYMRSVDWORD \
  --top-module osc_degree_rxhold_tb -Mdir "$work/obj" \
  "$work/rtl/osc_pkg.sv" "$work"/rtl/lib/*.sv "$work"/rtl/degree/*.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$root/model/hdlc_model_pkg.sv" "$root/model/line_model_pkg.sv" \
  "$root/tb/osc_bench_pkg.sv" "$root/tb/osc_degree_rxhold_tb.sv" \
  > "$work/build.log" 2>&1 || { grep -E "%Error" "$work/build.log" | head -40; exit 1; }

# run with rxq_ready held low, then released
echo "channels5: running +test=rxhold"
cd "$root"
"$work/obj/Vosc_degree_rxhold_tb" +test=rxhold | tee "$work/rxhold.log" | grep -v "^- "
grep -v "^- " "$work/rxhold.log" | tail -1 | grep -qx "BENCH PASS"
