#!/usr/bin/env bash
# Whole sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-logs
mkdir -p "$out"
passed=0
failed=0
listed=0

# run one step, keep its log and count its verdict and the listed misses that it shows
step() {
  local name=$1
  shift
  echo "signoff: $name, started $(date +%T)"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    misses=$(grep -c "(listed miss)" "$out/$name.log")
    if [ "$misses" -gt 0 ]; then
      echo "signoff: $name passed with $misses listed misses from signoff/pending:"
      grep -h "(listed miss)" "$out/$name.log"
      listed=$((listed + misses))
    else
      echo "signoff: $name passed"
    fi
  else
    echo "signoff: $name FAILED, last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# Build both levels to GDS, the partition's views first
step layout-osc_degree make LEVEL=osc_degree final gds views final-picture
step layout-pointsman_osc make LEVEL=pointsman_osc final gds final-picture

# Run the sign-off command on each level, one at a time, with the flags that SIGNOFF_FLAGS gives
# (--release for a release, --record to renew the recorded figures)
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
for level in osc_degree pointsman_osc; do
  step "signoff-$level" signoff run "signoff/$level.toml" --out "build/signoff/$level" "${flags[@]}"
  grep -h "^SIGNOFF" "$out/signoff-$level.log" | tail -1
done

# Run the own checks of the finished levels
step routed make check-routed
step power-sources make check-power-sources
step scan-shift-osc_degree make LEVEL=osc_degree scan-shift
step scan-shift-pointsman_osc make LEVEL=pointsman_osc scan-shift
step reset-x-netlist make reset-x-netlist
step layout-report-osc_degree make LEVEL=osc_degree check-layout-report
step layout-report-pointsman_osc make LEVEL=pointsman_osc check-layout-report
step flat-timing make flat-timing
step electromigration make check-em SIGNOFF_OUT=build/signoff
step topmetal2 make check-tm2
step bist-netlist make bist-netlist
step handoff-osc_degree make LEVEL=osc_degree handoff
step handoff-pointsman_osc make LEVEL=pointsman_osc handoff

# Each own check must fail on its bad input
step routed-bad make check-routed-bad
step scan-shift-bad make scan-shift-bad
step layout-report-bad make LEVEL=pointsman_osc check-layout-report-bad
step flat-timing-bad make check-flat-timing-bad
step electromigration-bad make check-em-bad SIGNOFF_OUT=build/signoff
step topmetal2-bad make check-tm2-bad
step flat-clock-bad make check-flat-clock-bad
step handoff-bad make LEVEL=pointsman_osc check-handoff-bad

echo "signoff: $passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
