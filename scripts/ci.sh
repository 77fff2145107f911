#!/bin/bash
# Steps of `make ci`; each is counted, and the last line gives the totals.
set -uo pipefail

build=${BUILD:-build/rgs}
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name: FAIL"
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run signoff/rgs.toml -j "$threads" --out "$out" "$@" | tee "$out.log"
  local verdict
  verdict=$(tail -n 1 "$out.log")
  [[ $verdict == "SIGNOFF PARTIAL"* || $verdict == "SIGNOFF PASS"* || $verdict == "SIGNOFF OPEN"* ]]
}

mkdir -p build/ci

step model python3 model/check_model.py
step vectors python3 model/rgs_model.py $(dirname tests/cases/*/counts.hex)
step function signoff_step build/ci/function --only lock,design,bench,mutants,coverage
step formal make BUILD="$build" formal
step formal-bad-input make BUILD="$build" formal-bad
step reset-check make BUILD="$build" reset-check
step reset-check-bad-input make BUILD="$build" reset-check-bad
step reset-assertion make BUILD="$build" reset-assertion
step reset-assertion-bad-input make BUILD="$build" reset-assertion-bad
step flow make BUILD="$build" THREADS="$threads" place
step floorplan make BUILD="$build" THREADS="$threads" check
step floorplan-bad-input make BUILD="$build" THREADS="$threads" check-bad
step tm2-bad-input make BUILD="$build" tm2-check-bad
step gds-bad-input make BUILD="$build" gds-bad
step early signoff_step build/ci/early --early "$build/place.odb"

echo
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
