#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

# run one step, keep its log and count its verdict
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed"
    passed=$((passed + 1))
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

# layout of the partition to its views, then the top through placement
step layout-osc_degree make LEVEL=osc_degree place views check-floorplan check-layout
step layout-pointsman_osc make LEVEL=pointsman_osc place check-floorplan check-layout

# constraints and taps of each placed level
signoff_step early-osc_degree signoff/osc_degree.toml --early build/osc_degree/place.def
signoff_step early-pointsman_osc signoff/pointsman_osc.toml --early build/pointsman_osc/place.def

# placed setup slack against the pending list
step slack make check-slack

# each own check must fail on its bad input
step floorplan-bad make check-floorplan-bad
step layout-bad make check-layout-bad
step slack-bad make check-slack-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
