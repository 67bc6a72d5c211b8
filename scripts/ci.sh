#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# run one step, keep its log, and write its verdict and listed misses to the results file
step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    misses=$(grep -c "(listed miss)" "$out/$name.log")
    echo "pass $name $misses" >> "$out/results"
    if [ "$misses" -gt 0 ]; then
      echo "ci: $name passed in $((SECONDS - begin)) s with $misses listed misses from signoff/pending:"
      grep -h "(listed miss)" "$out/$name.log"
    else
      echo "ci: $name passed in $((SECONDS - begin)) s"
    fi
  else
    echo "fail $name 0" >> "$out/results"
    echo "ci: $name FAILED in $((SECONDS - begin)) s, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# run the sign-off command into its own folder and show its verdict
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/$name"
  grep -h "^SIGNOFF" "$out/$name.log" | tail -1
}

# lock, design and testbench of each level
bench_lane() {
  signoff_step bench-osc_degree signoff/osc_degree.toml --only lock,design,bench
}

bench_top_lane() {
  signoff_step bench-pointsman_osc signoff/pointsman_osc.toml --only lock,design,bench
}

# coverage and mutants over the testbench's runs
mutants_lane() {
  signoff_step coverage-mutants signoff/pointsman_osc.toml --only coverage,mutants
}

# unit benches of the partition's transmit and receive paths, the top-level runs beyond the
# twelve that the sign-off bench takes, and the partition's bad-frame count runs
unit_lane() {
  step unit-transmit bash tb/unit/run_tx.sh
  step unit-receive bash tb/unit/run_rx.sh
  step bench-more bash tb/run_bench.sh host_cells bist_reset host_ingress calendar_cut dcc_seed1 dcc_seed5 \
    dcc_seed7 dcc_seed11
  step rx-bad bash tests/rx_bad.sh
}

# line rate by frame length in both directions at the built PAYLOAD_CHANNELS, and each of its
# checks on a bad input
rate_lane() {
  step rate-short make rate-short
  step rate-bad make rate-bad
}

# both levels through detailed routing, then the checks that read the layouts
layout_lane() {
  step layout-osc_degree make LEVEL=osc_degree final gds views check-floorplan check-layout
  step layout-pointsman_osc make LEVEL=pointsman_osc final gds check-floorplan check-layout

  # constraints and taps of each placed level
  signoff_step early-osc_degree signoff/osc_degree.toml --early build/osc_degree/place.def
  signoff_step early-pointsman_osc signoff/pointsman_osc.toml --early build/pointsman_osc/place.def

  # placed and routed slack and router violations against the pending list, and the top's taps
  step slack make check-slack
  step routed make check-routed
  step power-sources make check-power-sources

  # equivalence of each level's synthesized and routed netlists with its RTL
  step equiv-osc_degree make LEVEL=osc_degree equiv
  step equiv-pointsman_osc make LEVEL=pointsman_osc equiv

  # each own check must fail on its bad input
  step floorplan-bad make check-floorplan-bad
  step layout-bad make check-layout-bad
  step slack-bad make check-slack-bad
  step routed-bad make check-routed-bad
  step equiv-bad make LEVEL=osc_degree equiv-bad
}

# Run the lanes side by side. The benches, the rate runs and the layouts share no files, and each
# sign-off step has a folder of its own. With three lanes, the one that ran the partition's bench
# and then coverage and mutants set CI's time (70 minutes, beside a whole sign-off run).
bench_lane &
bench_top_lane &
mutants_lane &
rate_lane &
unit_lane &
layout_lane &
wait

passed=$(grep -c "^pass " "$out/results")
failed=$(grep -c "^fail " "$out/results")
listed=$(awk '{sum += $3} END {print sum + 0}' "$out/results")
echo "ci: $passed passed, $failed failed, $listed listed misses, in $SECONDS s"
grep "^fail " "$out/results" | sed "s/^fail \([^ ]*\).*/ci: failed: \1/"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
