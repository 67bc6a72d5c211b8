#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
listed=0

# run one step, keep its log and count its verdict and the listed misses that it shows
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    misses=$(grep -c "(listed miss)" "$out/$name.log")
    if [ "$misses" -gt 0 ]; then
      echo "ci: $name passed with $misses listed misses from signoff/pending:"
      grep -h "(listed miss)" "$out/$name.log"
      listed=$((listed + misses))
    else
      echo "ci: $name passed"
    fi
  else
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# run the sign-off command into its own folder and show its verdict
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/$name"
  grep -h "^SIGNOFF" "$out/$name.log" | tail -1
}

# lock, design and testbench of both levels
signoff_step bench-osc_degree signoff/osc_degree.toml --only lock,design,bench
signoff_step bench-pointsman_osc signoff/pointsman_osc.toml --only lock,design,bench

# coverage and mutants over the testbench's runs
signoff_step coverage-mutants signoff/pointsman_osc.toml --only coverage,mutants

# layout of both levels through detailed routing, the partition's views first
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

echo "ci: $passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
